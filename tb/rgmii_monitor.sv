// ============================================================================
// rgmii_monitor.sv : RGMII transmit monitor for mailbox frames
// ============================================================================
`timescale 1ps/1ps

module rgmii_monitor #(
    parameter int INDEX = 0
) (
    input wire       txc,
    input wire [3:0] txd,
    input wire       tx_ctl
);

    import tb_pkg::*;
    import tb_env_pkg::*;

    byte unsigned frame [$];
    logic [3:0]   low;
    logic         en;
    bit           err;
    int           frames = 0;
    int           log = 0;
    int           bytes_log = 0;

    // Zero-width pulses from the output cell models are filtered out.
    logic txc_clean = 0;

    always @(txc) begin
        #(10);
        txc_clean = txc;
    end

    always @(posedge txc_clean) begin
        low = txd;
        en  = tx_ctl;
    end

    always @(negedge txc_clean) begin
        if (en) begin
            if (en ^ tx_ctl) err = 1;
            frame.push_back({txd, low});
        end else if (frame.size() > 0) begin
            take_frame();
            frame.delete();
            err = 0;
        end
    end

    function automatic void take_frame();
        byte unsigned body [$];
        int start = -1;
        bit fcs_ok;
        logic [31:0] fcs;
        for (int i = 0; i < frame.size() && i < 8; i++)
            if (frame[i] == 8'hD5) begin
                start = i + 1;
                break;
            end
        if (log == 0) log = $fopen($sformatf("%s/tx%0d.log", case_dir, INDEX), "w");
        frames++;
        log_bytes();
        if (start < 0 || frame.size() - start < 5) begin
            $fdisplay(log, "TXFRAME %0d %0d 0 %0d", INDEX, frame.size(), $time);
            return;
        end
        for (int i = start; i < frame.size() - 4; i++) body.push_back(frame[i]);
        fcs = {frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]};
        fcs_ok = eth_fcs(body) == fcs && !err;
        $fdisplay(log, "TXFRAME %0d %0d %0d %0d", INDEX, body.size() + 4, fcs_ok, $time);
        $fflush(log);
    endfunction

    // Every byte between TX_CTL rising and falling, preamble and FCS included
    function automatic void log_bytes();
        string text = "";
        if (bytes_log == 0) bytes_log = $fopen($sformatf("%s/tx%0d_bytes.log", case_dir, INDEX), "w");
        foreach (frame[i]) text = {text, $sformatf("%02x", frame[i])};
        $fdisplay(bytes_log, "TXBYTES %0d %0d %0d %0d %s", INDEX, frame.size(), err, $time, text);
        $fflush(bytes_log);
    endfunction

endmodule
