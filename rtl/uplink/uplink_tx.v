// ============================================================================
// uplink_tx.v : RGMII transmit mailbox of one frame
// ============================================================================

module uplink_tx (
    input  wire        clk_core,
    input  wire        rst_core,

    // mailbox, core side
    input  wire        mb_write,
    input  wire [8:0]  mb_address,
    input  wire [31:0] mb_data,
    input  wire        mb_start,
    input  wire [10:0] mb_length,
    output reg         mb_busy,
    output reg         mb_done,
    output reg         mb_refused,

    // RGMII transmit, to the ODDRX1F cells
    input  wire        clk_tx,
    input  wire        rst_tx,
    output reg  [3:0]  tx_data_rise,
    output reg  [3:0]  tx_data_fall,
    output reg         tx_ctl_rise,
    output reg         tx_ctl_fall
);

    localparam [2:0] S_IDLE = 3'd0, S_PREAMBLE = 3'd1, S_DATA = 3'd2, S_FCS = 3'd3, S_GAP = 3'd4;

    // ------------------------------------------------------------------------
    // Mailbox RAM, written by the core and read by tx
    // ------------------------------------------------------------------------
    reg [31:0] frame_ram [0:511];
    reg [31:0] frame_ram_q;
    reg [8:0]  read_address;

    // Writes are ignored while a frame is sent, so the tx side reads held data.
    always @(posedge clk_core) begin
        if (mb_write && !mb_busy)
            frame_ram[mb_address] <= mb_data;
    end

    always @(posedge clk_tx)
        frame_ram_q <= frame_ram[read_address];

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    wire        tx_down;
    wire        send_busy;
    wire        send_done;
    wire        sent_level;
    reg         sent_seen;
    reg         sent_toggle;
    reg         start_pending;
    wire        start_take = mb_start && !mb_busy && mb_length >= 11'd60 && mb_length <= 11'd1518;
    wire        start_ok   = !tx_down && (start_pending || start_take);

    reset_sync #(.STAGES(3)) u_tx_down (.clk(clk_core), .arst(rst_tx), .rst(tx_down));

    cdc_sync #(.WIDTH(1), .STAGES(2)) u_sent_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (sent_toggle),
        .q   (sent_level)
    );

    always @(posedge clk_core) begin
        mb_done    <= 1'b0;
        mb_refused <= 1'b0;
        if (rst_core) begin
            mb_busy       <= 1'b0;
            start_pending <= 1'b0;
            sent_seen     <= sent_level;
        end else if (tx_down) begin
            // A START taken while the transmit side is still in reset waits
            // here and is sent once it is out, so no START is refused for
            // the reset synchronizer's delay.
            sent_seen <= sent_level;
            if (start_take)
                start_pending <= 1'b1;
            mb_busy <= start_pending || start_take;
            if (mb_start && !start_take)
                mb_refused <= 1'b1;
        end else begin
            start_pending <= 1'b0;
            if (start_ok)
                mb_busy <= 1'b1;
            if (mb_start && !start_take)
                mb_refused <= 1'b1;
            if (sent_level != sent_seen) begin
                sent_seen <= sent_level;
                mb_busy   <= 1'b0;
                mb_done   <= 1'b1;
            end
        end
    end

    wire        send_valid;
    wire [10:0] send_length;

    toggle_handshake #(.WIDTH(11)) u_send (
        .src_clk   (clk_core),
        .src_rst   (rst_core),
        .src_start (start_ok),
        .src_data  (mb_length),
        .src_busy  (send_busy),
        .src_done  (send_done),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_valid (send_valid),
        .dst_data  (send_length)
    );

    // ------------------------------------------------------------------------
    // Transmit domain
    // ------------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [10:0] remaining;
    reg         data_last;
    reg  [31:0] word;
    reg  [31:0] crc;
    reg  [7:0]  tx_byte;
    reg         tx_enable;

    function [31:0] crc_byte;
        input [31:0] state_in;
        input [7:0]  data;
        integer      i;
        reg   [31:0] next;
        begin
            next = state_in;
            for (i = 0; i < 8; i = i + 1)
                next = {1'b0, next[31:1]} ^ (32'hEDB88320 & {32{next[0] ^ data[i]}});
            crc_byte = next;
        end
    endfunction

    // The word shifts up a byte per data cycle and the CRC down a byte per
    // FCS cycle, so neither byte goes through a select. The end of the data
    // is flagged a cycle ahead from a down count, because the compare of an
    // up count with the length took seven levels in front of the CRC.
    wire [7:0]  data_byte = word[31:24];

    always @(posedge clk_tx) begin
        if (rst_tx) begin
            state       <= S_IDLE;
            sent_toggle <= 1'b0;
            tx_enable   <= 1'b0;
            tx_byte     <= 8'h00;
        end else begin
            tx_enable <= 1'b0;
            tx_byte   <= 8'h00;
            step      <= step + 4'd1;
            case (state)
                S_IDLE: begin
                    step         <= 4'd0;
                    read_address <= 9'd0;
                    if (send_valid) begin
                        remaining <= send_length - 11'd1;
                        data_last <= send_length == 11'd1;
                        state     <= S_PREAMBLE;
                    end
                end

                // seven 0x55 and the SFD; the first word is read meanwhile
                S_PREAMBLE: begin
                    tx_enable <= 1'b1;
                    tx_byte   <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    if (step == 4'd7) begin
                        word         <= frame_ram_q;
                        read_address <= 9'd1;
                        step         <= 4'd0;
                        crc          <= 32'hFFFFFFFF;
                        state        <= S_DATA;
                    end
                end

                S_DATA: begin
                    tx_enable <= 1'b1;
                    tx_byte   <= data_byte;
                    crc       <= crc_byte(crc, data_byte);
                    remaining <= remaining - 11'd1;
                    data_last <= remaining == 11'd1;
                    word      <= {word[23:0], 8'h00};
                    if (step[1:0] == 2'd3) begin
                        word         <= frame_ram_q;
                        read_address <= read_address + 9'd1;
                    end
                    if (data_last) begin
                        step  <= 4'd0;
                        state <= S_FCS;
                    end
                end

                S_FCS: begin
                    tx_enable <= 1'b1;
                    tx_byte   <= ~crc[7:0];
                    crc       <= {8'h00, crc[31:8]};
                    if (step == 4'd3) begin
                        step  <= 4'd0;
                        state <= S_GAP;
                    end
                end

                default: begin
                    if (step == 4'd11) begin
                        sent_toggle <= !sent_toggle;
                        state       <= S_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_tx) begin
        tx_data_rise <= tx_byte[3:0];
        tx_data_fall <= tx_byte[7:4];
        tx_ctl_rise  <= tx_enable;
        tx_ctl_fall  <= tx_enable;
    end

    wire unused = &{1'b0, send_busy, send_done};

endmodule
