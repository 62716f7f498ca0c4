// ============================================================================
// tb_sram_bus.sv : SRAM I/O cells and device models, read latency
// ============================================================================
`timescale 1ps/1ps

module tb_sram_bus;

    import tb_env_pkg::*;

    // Read latency from sram_addr to sram_dq_in, free cycles at a change of
    // direction, and a planted fault (unwritten)
    int    latency    = 4;
    int    turnaround = 1;
    string fault      = "";

    initial begin
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("turnaround=%d", turnaround));
        void'($value$plusargs("fault=%s", fault));
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk_sram   = 0;
    logic clk_sram90 = 0;
    logic rst_sram   = 1;

    always #3333 clk_sram = ~clk_sram;
    initial begin
        #3056;
        forever #3333 clk_sram90 = ~clk_sram90;
    end

    // ------------------------------------------------------------------------
    // I/O cells and devices
    // ------------------------------------------------------------------------
    logic [18:0] sram_addr   = 0;
    logic        sram_ce_n   = 1;
    logic        sram_we_n   = 1;
    logic [71:0] sram_dq_out = 0;
    logic [7:0]  sram_dq_oe  = 0;
    wire  [71:0] sram_dq_in;

    wire  [1:0]  pad_clk;
    wire  [18:0] pad_addr;
    wire         pad_ce_n, pad_we_n, pad_adv_ld_n, pad_oe_n;
    wire  [7:0]  pad_bw_n;
    wire  [71:0] pad_dq;

    top_sram_io u_io (
        .clk_sram (clk_sram), .rst_sram (rst_sram), .clk_sram90 (clk_sram90),
        .sram_addr (sram_addr), .sram_ce_n (sram_ce_n), .sram_we_n (sram_we_n),
        .sram_adv_ld_n (1'b0), .sram_oe_n (1'b0), .sram_bw_n (8'h00),
        .sram_dq_out (sram_dq_out), .sram_dq_oe (sram_dq_oe), .sram_dq_in (sram_dq_in),
        .pad_clk (pad_clk), .pad_addr (pad_addr), .pad_ce_n (pad_ce_n), .pad_we_n (pad_we_n),
        .pad_adv_ld_n (pad_adv_ld_n), .pad_oe_n (pad_oe_n), .pad_bw_n (pad_bw_n), .pad_dq (pad_dq)
    );

    sram_model #(.INDEX(0)) u_dev0 (
        .clk (pad_clk[0]), .addr (pad_addr), .ce_n (pad_ce_n), .we_n (pad_we_n),
        .adv_ld_n (pad_adv_ld_n), .bw_n (pad_bw_n[3:0]), .oe_n (pad_oe_n), .dq (pad_dq[35:0])
    );
    sram_model #(.INDEX(1)) u_dev1 (
        .clk (pad_clk[1]), .addr (pad_addr), .ce_n (pad_ce_n), .we_n (pad_we_n),
        .adv_ld_n (pad_adv_ld_n), .bw_n (pad_bw_n[7:4]), .oe_n (pad_oe_n), .dq (pad_dq[71:36])
    );

    // ------------------------------------------------------------------------
    // Controller timing at the fabric side
    // ------------------------------------------------------------------------
    // A command is on sram_addr for one cycle, its write data and lane
    // enables two cycles later, and its read data on sram_dq_in latency
    // cycles later.
    localparam int SLOTS = 8;

    logic [SLOTS-1:0] cmd_write = 0;
    logic [SLOTS-1:0] cmd_read  = 0;
    logic [18:0]      cmd_addr [SLOTS];
    int               compared = 0;

    function automatic logic [71:0] word_of(input logic [18:0] address);
        return {address[7:0], 64'h0} ^ {8'h00, {4{address[15:0] ^ 16'h5A3C}}} ^ 72'h96_0F1E_2D3C_4B5A_6978;
    endfunction

    always @(posedge clk_sram) begin
        if (cmd_write[0]) begin
            sram_dq_out <= word_of(cmd_addr[0]);
            sram_dq_oe  <= 8'hFF;
        end else begin
            sram_dq_out <= 0;
            sram_dq_oe  <= 8'h00;
        end

        if (cmd_read[latency - 1]) begin
            compared++;
            if (sram_dq_in !== word_of(cmd_addr[latency - 1]))
                error($sformatf("read of %05x gave %018x, expected %018x",
                                cmd_addr[latency - 1], sram_dq_in, word_of(cmd_addr[latency - 1])));
        end

        for (int i = SLOTS - 1; i > 0; i--) cmd_addr[i] <= cmd_addr[i - 1];
        cmd_addr[0] <= sram_addr;
        cmd_write   <= {cmd_write[SLOTS-2:0], !sram_ce_n && !sram_we_n};
        cmd_read    <= {cmd_read[SLOTS-2:0], !sram_ce_n && sram_we_n};
    end

    task automatic command(input bit active, input bit write, input logic [18:0] address);
        @(posedge clk_sram);
        sram_ce_n <= !active;
        sram_we_n <= !write;
        sram_addr <= address;
    endtask

    task automatic deselect(input int cycles);
        repeat (cycles) command(0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Bursts of distinct words in both directions, single words between
    // bursts, and every change of direction with its free cycles. The
    // unwritten fault reads one address that no write reached.
    initial begin
        repeat (4) @(posedge clk_sram);
        rst_sram <= 0;
        repeat (8) @(posedge clk_sram);

        for (int round = 0; round < 4; round++) begin
            logic [18:0] base;
            base = 19'h100 * (round + 1);
            for (int i = 0; i < 16; i++) command(1, 1, base + i);
            deselect(turnaround);
            for (int i = 0; i < 16; i++) command(1, 0, base + 15 - i);
            deselect(turnaround);
            command(1, 1, base + 16);
            deselect(turnaround);
            command(1, 0, base + 16);
            command(1, 0, base + 3);
            deselect(turnaround);
        end
        if (fault == "unwritten") begin
            command(1, 0, 19'h7FFFF);
            deselect(1);
        end
        deselect(12);

        $display("sram-bus: latency %0d, turnaround %0d, %0d reads compared, %0d contentions, %0d unwritten reads",
                 latency, turnaround, compared, u_dev0.contentions + u_dev1.contentions,
                 u_dev0.unwritten_reads + u_dev1.unwritten_reads);
        $display("sram-bus: %s, %0d errors", error_count == 0 ? "PASS" : "FAIL", error_count);
        $finish;
    end

endmodule
