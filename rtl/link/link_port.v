// ============================================================================
// link_port.v : one MAC link port, core side and crossings
// ============================================================================

module link_port #(
    parameter ACQ_CYCLES  = 1024,
    parameter ACK_TIMEOUT = 18750,
    parameter FIFO_LOG2   = 9
) (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        clk_link,
    input  wire        rst_link,

    // copies from the framer
    input  wire        copy_valid,
    output wire        copy_ready,
    input  wire [63:0] copy_data,
    input  wire        copy_sop,
    input  wire        copy_eop,
    input  wire [2:0]  copy_mty,
    input  wire [7:0]  copy_tag,
    input  wire [15:0] copy_seq,
    input  wire [10:0] copy_bytes,

    // slot maps from the scheduler
    input  wire        map_valid,
    output wire        map_ready,
    input  wire [31:0] map_data,
    input  wire        map_first,
    input  wire        map_last,

    // flush request
    input  wire        flush_valid,
    output wire        flush_ready,
    input  wire [7:0]  flush_session,

    // return messages
    input  wire [31:0] core_time,
    output reg         sync_valid,
    output reg  [47:0] sync_frame,
    output reg  [31:0] sync_time,
    output reg         credit_valid,
    output reg  [15:0] credit_units,
    output reg         ack_valid,
    output reg  [7:0]  ack_session,
    output reg  [15:0] ack_credits,
    output reg         status_valid,
    output reg  [7:0]  status_byte,
    output reg         link_fault,
    output reg  [5:0]  fault_cause,
    output reg         code_error,
    output wire        link_aligned,
    output wire        link_underrun,
    output wire [1:0]  link_phase,

    // I/O cells
    output wire [11:0] lanes,
    input  wire [3:0]  return_samples
);

    // ------------------------------------------------------------------------
    // Link domain reset
    // ------------------------------------------------------------------------

    // The port synchronizes the side reset itself, and no reset net is shared
    // with the other port of the side. The synchronizer asserts at once,
    // which lets the FIFOs see it with the clock stopped. The transmit and
    // receive logic each take a registered copy, which keep holds apart in
    // synthesis.
    wire link_reset;

    reset_sync #(.STAGES(3)) u_link_reset (.clk(clk_link), .arst(rst_link), .rst(link_reset));

    reg tx_reset;
    reg rx_reset;
    initial tx_reset = 1'b1;
    initial rx_reset = 1'b1;

    (* keep *) always @(posedge clk_link)
        tx_reset <= link_reset;

    (* keep *) always @(posedge clk_link)
        rx_reset <= link_reset;

    // The synchronized core reset is used only through this registered flag.
    wire core_in_reset;
    reg  core_down;
    initial core_down = 1'b1;

    cdc_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1)) u_core_rst_sync (
        .clk (clk_link), .rst (link_reset), .d (rst_core), .q (core_in_reset)
    );

    always @(posedge clk_link)
        core_down <= core_in_reset;

    // ------------------------------------------------------------------------
    // Crossing FIFOs
    // ------------------------------------------------------------------------

    // The copy FIFO shows a segment only once all its words are in, because
    // the core side commits its words at segment ends. Maps, flush entries
    // and events are visible as they are written.
    wire        cf_wr_valid;
    wire        cf_wr_ready;
    wire [35:0] cf_wr_data;
    wire        cf_wr_commit;
    wire        cf_rd_valid;
    wire        cf_rd_ready;
    wire [35:0] cf_rd_data;

    link_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_LOG2)) u_copy_fifo (
        .wr_clk   (clk_core),    .wr_rst   (rst_core),
        .wr_valid (cf_wr_valid), .wr_ready (cf_wr_ready), .wr_data (cf_wr_data),
        .wr_commit(cf_wr_commit),
        .rd_clk   (clk_link),    .rd_rst   (link_reset),
        .rd_valid (cf_rd_valid), .rd_ready (cf_rd_ready), .rd_data (cf_rd_data)
    );

    wire        mf_wr_valid;
    wire        mf_wr_ready;
    wire [35:0] mf_wr_data;
    wire        mf_rd_valid;
    wire        mf_rd_ready;
    wire [35:0] mf_rd_data;

    link_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_LOG2)) u_map_fifo (
        .wr_clk   (clk_core),    .wr_rst   (rst_core),
        .wr_valid (mf_wr_valid), .wr_ready (mf_wr_ready), .wr_data (mf_wr_data),
        .wr_commit(1'b1),
        .rd_clk   (clk_link),    .rd_rst   (link_reset),
        .rd_valid (mf_rd_valid), .rd_ready (mf_rd_ready), .rd_data (mf_rd_data)
    );

    wire        ev_wr_valid;
    wire        ev_wr_ready;
    wire [51:0] ev_wr_data;
    wire        ev_rd_valid;
    wire [51:0] ev_rd_data;

    link_fifo #(.WIDTH(52), .DEPTH_LOG2(4)) u_event_fifo (
        .wr_clk   (clk_link),    .wr_rst   (link_reset),
        .wr_valid (ev_wr_valid), .wr_ready (ev_wr_ready), .wr_data (ev_wr_data),
        .wr_commit(1'b1),
        .rd_clk   (clk_core),    .rd_rst   (rst_core),
        .rd_valid (ev_rd_valid), .rd_ready (1'b1),        .rd_data (ev_rd_data)
    );

    // ------------------------------------------------------------------------
    // Copy beats to FIFO words
    // ------------------------------------------------------------------------

    localparam [1:0] F_NORMAL = 2'd0;
    localparam [1:0] F_MARK   = 2'd1;
    localparam [1:0] F_ENTRY  = 2'd2;

    reg  [1:0]  flush_state;
    reg  [7:0]  flush_held;
    reg         map_open;

    reg         pend_hdr;
    reg         pend_hi;
    reg         pend_lo;
    reg  [35:0] hdr_word;
    reg  [35:0] hi_word;
    reg  [35:0] lo_word;

    wire        normal   = (flush_state == F_NORMAL);
    wire        pending  = pend_hdr || pend_hi || pend_lo;
    // The FIFO's write side leaves reset a few cycles after rst_core, so a beat
    // waits for its ready and is never held in front of a FIFO in reset.
    assign copy_ready = normal && !pending && cf_wr_ready;

    wire [3:0]  beat_bytes = copy_eop ? (4'd8 - {1'b0, copy_mty}) : 4'd8;
    wire        beat_short = (beat_bytes <= 4'd4);

    assign cf_wr_valid = pend_hdr || pend_hi || pend_lo || (flush_state == F_MARK);
    assign cf_wr_data  = pend_hdr ? hdr_word
                       : pend_hi  ? hi_word
                       : pend_lo  ? lo_word
                       : 36'h800000000;

    wire beat_taken = copy_valid && copy_ready;

    // Data words are counted from the copy header. The 64th word of a
    // segment, the last word of a copy and the flush marker commit.
    reg  [5:0]  seg_word;
    wire        data_word = !pend_hdr && (pend_hi || pend_lo);
    assign cf_wr_commit = !pend_hdr && (!data_word || cf_wr_data[34] || seg_word == 6'd63);

    always @(posedge clk_core) begin
        if (rst_core)
            seg_word <= 6'd0;
        else if (cf_wr_valid && cf_wr_ready && pend_hdr)
            seg_word <= 6'd0;
        else if (cf_wr_valid && cf_wr_ready && data_word)
            seg_word <= seg_word + 6'd1;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            pend_hdr <= 1'b0;
            pend_hi  <= 1'b0;
            pend_lo  <= 1'b0;
        end else if (beat_taken) begin
            pend_hdr <= copy_sop;
            pend_hi  <= 1'b1;
            pend_lo  <= !beat_short;
        end else if (cf_wr_ready) begin
            if (pend_hdr)
                pend_hdr <= 1'b0;
            else if (pend_hi)
                pend_hi <= 1'b0;
            else
                pend_lo <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (beat_taken) begin
            hdr_word <= {1'b1, copy_bytes, copy_tag, copy_seq};
            hi_word  <= {1'b0, copy_eop && beat_short,
                         beat_short ? beat_bytes[1:0] - 2'd1 : 2'd3, copy_data[63:32]};
            lo_word  <= {1'b0, copy_eop, beat_bytes[1:0] - 2'd1, copy_data[31:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Maps and flush entries
    // ------------------------------------------------------------------------

    // A flush is taken only between maps and between copy beats, so every map
    // in the FIFO is whole and a cut copy is followed by the marker.
    assign map_ready   = normal && mf_wr_ready;
    assign flush_ready = normal && !pending && !map_open && mf_wr_ready && cf_wr_ready;

    assign mf_wr_valid = (normal && map_valid) || (flush_state == F_ENTRY);
    // The link reads only the flag and the session of a flush entry, so the
    // map fields ride along in its other bits.
    wire   flush_entry = (flush_state == F_ENTRY);
    assign mf_wr_data  = {flush_entry, map_first, map_last, 1'b0, map_data[31:8],
                          flush_entry ? flush_held : map_data[7:0]};

    always @(posedge clk_core) begin
        if (rst_core) begin
            flush_state <= F_NORMAL;
            map_open    <= 1'b0;
        end else begin
            if (map_valid && map_ready) begin
                if (map_last)
                    map_open <= 1'b0;
                else if (map_first)
                    map_open <= 1'b1;
            end
            case (flush_state)
                F_NORMAL: if (flush_valid && flush_ready) flush_state <= F_MARK;
                // a beat taken with the flush is written ahead of the marker
                F_MARK:   if (cf_wr_ready && !pending) flush_state <= F_ENTRY;
                default:  if (mf_wr_ready) flush_state <= F_NORMAL;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (flush_valid && flush_ready)
            flush_held <= flush_session;
    end

    // ------------------------------------------------------------------------
    // Return events
    // ------------------------------------------------------------------------

    wire        mark_core;
    reg         mark_seen;
    reg  [31:0] mark_time;
    reg         awaiting;
    wire [3:0]  ev_type   = ev_rd_data[51:48];
    wire        ev_sync   = ev_rd_valid && ev_type == 4'd1;
    wire        ev_credit = ev_rd_valid && ev_type == 4'd2;
    wire        ev_ack    = ev_rd_valid && ev_type == 4'd3;
    wire        ev_status = ev_rd_valid && ev_type == 4'd4;
    wire        ev_fault  = ev_rd_valid && (ev_type == 4'd0 || ev_type > 4'd4);
    wire        ack_match = awaiting && ev_rd_data[23:16] == flush_held;

    // pulses and the flush answer state
    always @(posedge clk_core) begin
        mark_seen <= mark_core;
        if (rst_core) begin
            sync_valid   <= 1'b0;
            credit_valid <= 1'b0;
            ack_valid    <= 1'b0;
            status_valid <= 1'b0;
            link_fault   <= 1'b0;
            awaiting     <= 1'b0;
        end else begin
            sync_valid   <= ev_sync;
            credit_valid <= ev_credit && !awaiting;
            ack_valid    <= ev_ack && ack_match;
            status_valid <= ev_status;
            link_fault   <= ev_fault;
            // credits counted before the matching FLUSH_ACK are void
            if (flush_valid && flush_ready)
                awaiting <= 1'b1;
            else if (ev_ack && ack_match)
                awaiting <= 1'b0;
        end
    end

    // event fields
    always @(posedge clk_core) begin
        if (mark_core != mark_seen)
            mark_time <= core_time;
        if (ev_sync) begin
            sync_frame <= ev_rd_data[47:0];
            sync_time  <= mark_time;
        end
        if (ev_credit)
            credit_units <= ev_rd_data[15:0];
        if (ev_ack) begin
            ack_session <= ev_rd_data[23:16];
            ack_credits <= ev_rd_data[15:0];
        end
        if (ev_status)
            status_byte <= ev_rd_data[7:0];
        if (ev_fault)
            fault_cause <= ev_rd_data[5:0];
    end

    // ------------------------------------------------------------------------
    // Link domain
    // ------------------------------------------------------------------------

    wire       flush_sent;
    wire [7:0] flush_sent_session;
    wire       sync_mark;
    wire       aligned;
    wire       tx_underrun;
    wire [1:0] rx_phase;
    wire       rx_code_error;

    // buffers between the block RAM outputs and the framer
    wire        cs_valid, cs_pop, ms_valid, ms_both, ms_pop;
    wire [35:0] cs_data, ms_data, ms_next;

    // The copy framer needs neither the second word nor its flag.
    /* verilator lint_off PINCONNECTEMPTY */
    link_skid u_copy_skid (
        .clk (clk_link), .rst (tx_reset),
        .in_valid (cf_rd_valid), .in_ready (cf_rd_ready), .in_data (cf_rd_data),
        .out_valid (cs_valid), .out_both (), .out_pop (cs_pop),
        .out_data (cs_data), .out_next ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    link_skid u_map_skid (
        .clk (clk_link), .rst (tx_reset),
        .in_valid (mf_rd_valid), .in_ready (mf_rd_ready), .in_data (mf_rd_data),
        .out_valid (ms_valid), .out_both (ms_both), .out_pop (ms_pop),
        .out_data (ms_data), .out_next (ms_next)
    );

    link_tx u_tx (
        .clk_link      (clk_link),
        .rst_link      (tx_reset),
        .abort         (core_down),
        .return_aligned(aligned),
        .copy_valid    (cs_valid),
        .copy_pop      (cs_pop),
        .copy_word     (cs_data),
        .map_valid     (ms_valid),
        .map_both      (ms_both),
        .map_pop       (ms_pop),
        .map_word      (ms_data),
        .map_next      (ms_next),
        .flush_sent    (flush_sent),
        .flush_session (flush_sent_session),
        .lanes         (lanes),
        .underrun      (tx_underrun)
    );

    reg underrun;
    always @(posedge clk_link) begin
        if (tx_reset)
            underrun <= 1'b0;
        else if (tx_underrun)
            underrun <= 1'b1;
    end

    link_rx #(.ACQ_CYCLES(ACQ_CYCLES), .ACK_TIMEOUT(ACK_TIMEOUT)) u_rx (
        .clk_link      (clk_link),
        .rst_link      (rx_reset),
        .samples       (return_samples),
        .flush_sent    (flush_sent),
        .flush_session (flush_sent_session),
        .tx_underrun   (tx_underrun),
        .ev_valid      (ev_wr_valid),
        .ev_data       (ev_wr_data),
        .ev_ready      (ev_wr_ready),
        .sync_mark     (sync_mark),
        .code_error    (rx_code_error),
        .aligned       (aligned),
        .phase         (rx_phase)
    );

    // ------------------------------------------------------------------------
    // Code errors into the core
    // ------------------------------------------------------------------------

    // The errors cross as a 4-bit Gray count, which moves at most once per
    // symbol (five link cycles), while the core takes one error per cycle,
    // so no more than two are ever pending. The count has no reset, so that
    // a link reset never reads as a jump, and the core drops what arrives
    // while it is in reset.
    reg  [3:0] error_count;
    reg  [3:0] error_gray;
    wire [3:0] error_gray_core;
    reg  [3:0] error_core;
    reg  [3:0] errors_taken;

    initial begin
        error_count = 4'd0;
        error_gray  = 4'd0;
    end

    always @(posedge clk_link) begin
        if (rx_code_error)
            error_count <= error_count + 4'd1;
        error_gray <= error_count ^ {1'b0, error_count[3:1]};
    end

    cdc_sync #(.WIDTH(4), .STAGES(2)) u_error_sync (
        .clk (clk_core), .rst (1'b0), .d (error_gray), .q (error_gray_core)
    );

    always @(*) begin : gray_to_binary
        integer b;
        error_core[3] = error_gray_core[3];
        for (b = 2; b >= 0; b = b - 1)
            error_core[b] = error_core[b + 1] ^ error_gray_core[b];
    end

    always @(posedge clk_core) begin
        code_error <= 1'b0;
        if (rst_core) begin
            errors_taken <= error_core;
        end else if (errors_taken != error_core) begin
            errors_taken <= errors_taken + 4'd1;
            code_error   <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Levels into the core
    // ------------------------------------------------------------------------

    // The phase is a status readout only, and a change mid-capture reads as
    // either value.
    cdc_sync #(.WIDTH(5), .STAGES(2)) u_level_sync (
        .clk (clk_core), .rst (rst_core),
        .d   ({sync_mark, aligned, underrun, rx_phase}),
        .q   ({mark_core, link_aligned, link_underrun, link_phase})
    );

endmodule
