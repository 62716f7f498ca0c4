// ============================================================================
// core_port.v : one PON port from dispatch to the link pins
// ============================================================================

module core_port (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         clk_link,
    input  wire         rst_link,
    input  wire         link_down,
    input  wire         sram_down,
    input  wire [23:0]  core_time,

    // ------------------------------------------------------------------------
    // Port scheduler
    // ------------------------------------------------------------------------
    input  wire         cp_valid,
    output wire         cp_ready,
    input  wire [10:0]  cp_slot,
    input  wire [10:0]  cp_len,
    input  wire         cp_tagged,
    input  wire [7:0]   cp_onu,
    input  wire [15:0]  cp_gem_port,
    input  wire [11:0]  cp_vid,
    input  wire [2:0]   cp_pcp,
    input  wire [47:0]  cp_frame,
    input  wire [15:0]  cp_seq,
    input  wire [10:0]  cp_bytes,
    input  wire         cp_first,
    input  wire         cp_last,

    input  wire         map_valid,
    output wire         map_ready,
    input  wire [31:0]  map_data,
    input  wire         map_first,
    input  wire         map_last,

    input  wire         flush_event,
    input  wire         flush_req_valid,
    output wire         flush_req_ready,
    input  wire [7:0]   flush_session,

    input  wire         sched_rel_valid,
    output wire         sched_rel_ready,
    input  wire [10:0]  sched_rel_slot,

    input  wire         onu_rd,
    input  wire [7:0]   onu_addr,
    output wire [15:0]  onu_gem,
    output wire [11:0]  onu_vid,
    output wire [2:0]   onu_pcp,

    input  wire         closed_valid,
    input  wire [47:0]  closed_frame,
    input  wire         common_closed_valid,
    input  wire [47:0]  common_closed_frame,
    input  wire [47:0]  dispatch_frame,
    input  wire         pend_valid,
    input  wire         flushed,
    input  wire         newest_valid,
    input  wire [47:0]  newest_frame,

    input  wire         port_sync,
    input  wire         port_run,
    input  wire [15:0]  port_credits,
    input  wire         drop_packet,
    input  wire         drop_copies,

    output wire         sync_valid,
    output wire [47:0]  sync_frame,
    output wire [23:0]  sync_time,
    output wire         link_fault,
    output wire         cr_valid,
    output wire [15:0]  cr_units,
    output wire         fa_valid,
    output wire [7:0]   fa_session,
    output wire [15:0]  fa_credits,

    // ------------------------------------------------------------------------
    // Buffer manager
    // ------------------------------------------------------------------------
    output wire         req_valid,
    input  wire         req_ready,
    output wire [10:0]  req_slot,
    output wire [10:0]  req_len,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [63:0]  rd_data,
    input  wire         rd_eop,
    output wire         rel_valid,
    input  wire         rel_ready,
    output wire [10:0]  rel_slot,

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    input  wire         key_stage_write,
    input  wire [1:0]   key_stage_word,
    input  wire [31:0]  key_stage_data,
    input  wire         key_cmd_valid,
    output wire         key_cmd_ready,
    input  wire [1:0]   key_cmd_op,
    input  wire [7:0]   key_cmd_onu,
    input  wire [47:0]  key_cmd_frame,
    output wire         key_cmd_done,
    output wire [1:0]   key_cmd_status,
    output wire         key_cmd_armed,
    output wire         key_cmd_current,
    output wire [8:0]   key_armed_count,

    input  wire         onu_host_valid,
    input  wire         onu_host_write,
    input  wire [7:0]   onu_host_onu,
    input  wire [31:0]  onu_host_wdata,
    output wire         onu_host_done,
    output wire [31:0]  onu_host_rdata,

    input  wire         link_enable,
    input  wire         link_resync,

    output wire [2:0]   sync_state,
    output wire [15:0]  period,
    output wire [47:0]  last_frame,
    output wire [1:0]   link_state,
    output wire [1:0]   link_phase,
    output wire [9:0]   link_credits,
    output wire [7:0]   link_session,
    output wire         link_acked,
    output wire [7:0]   link_mac_status,
    output wire         link_underrun,

    output wire         ev_map_sent,
    output wire         ev_late_map,
    output wire         ev_sync_loss,
    output wire         ev_no_frame,
    output wire         ev_out_of_sync,
    output wire         ev_copy_sent,
    output wire [10:0]  ev_copy_bytes,
    output wire         ev_flush_sent,
    output wire         ev_code_error,
    output wire         ev_underrun,
    output wire         ev_ks_error,
    output wire         ev_key_check_error,

    // ------------------------------------------------------------------------
    // Link pins
    // ------------------------------------------------------------------------
    output wire [11:0]  lanes,
    input  wire [3:0]   return_samples
);

    // ------------------------------------------------------------------------
    // ONU table
    // ------------------------------------------------------------------------

    /* verilator lint_off PINCONNECTEMPTY */
    onu_table u_onu_table (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .ready          (),
        .host_valid     (onu_host_valid),
        .host_write     (onu_host_write),
        .host_onu       (onu_host_onu),
        .host_wdata     (onu_host_wdata),
        .host_done      (onu_host_done),
        .host_rdata     (onu_host_rdata),
        .rd_en          (onu_rd),
        .rd_onu         (onu_addr),
        .rd_entry_valid (),
        .rd_gem_port    (onu_gem),
        .rd_vid         (onu_vid),
        .rd_pcp         (onu_pcp)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------

    wire         creq_valid;
    wire         creq_ready;
    wire [7:0]   creq_onu;
    wire [47:0]  creq_frame;
    wire [15:0]  creq_gem_port;
    wire [15:0]  creq_sequence;
    wire [10:0]  creq_length;
    wire         key_index_valid;
    wire         key_index_ready;
    wire [1:0]   key_index;
    wire         ks_valid;
    wire         ks_ready;
    wire [127:0] ks_data;
    wire         ks_last;

    wire         fr_rel_valid;
    wire         fr_rel_ready;
    wire [10:0]  fr_rel_slot;

    wire         copy_valid;
    wire         copy_ready;
    wire [63:0]  copy_data;
    wire         copy_sop;
    wire         copy_eop;
    wire [2:0]   copy_mty;
    wire [7:0]   copy_tag;
    wire [15:0]  copy_seq;
    wire [10:0]  copy_bytes;

    wire         framer_held_valid;
    wire [47:0]  framer_held_frame;
    wire         framer_ks_error;

    /* verilator lint_off PINCONNECTEMPTY */
    framer u_framer (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .flush           (flush_event),
        .cp_valid        (cp_valid),
        .cp_ready        (cp_ready),
        .cp_slot         (cp_slot),
        .cp_len          (cp_len),
        .cp_tagged       (cp_tagged),
        .cp_onu          (cp_onu),
        .cp_gem_port     (cp_gem_port),
        .cp_vid          (cp_vid),
        .cp_pcp          (cp_pcp),
        .cp_frame        (cp_frame),
        .cp_seq          (cp_seq),
        .cp_bytes        (cp_bytes),
        .cp_first        (cp_first),
        .cp_last         (cp_last),
        .rd_req_valid    (req_valid),
        .rd_req_ready    (req_ready),
        .rd_req_slot     (req_slot),
        .rd_req_len      (req_len),
        .rd_valid        (rd_valid),
        .rd_ready        (rd_ready),
        .rd_data         (rd_data),
        .rd_eop          (rd_eop),
        .rel_valid       (fr_rel_valid),
        .rel_ready       (fr_rel_ready),
        .rel_slot        (fr_rel_slot),
        .creq_valid      (creq_valid),
        .creq_ready      (creq_ready),
        .creq_onu        (creq_onu),
        .creq_frame      (creq_frame),
        .creq_gem_port   (creq_gem_port),
        .creq_sequence   (creq_sequence),
        .creq_length     (creq_length),
        .key_index_valid (key_index_valid),
        .key_index_ready (key_index_ready),
        .key_index       (key_index),
        .ks_valid        (ks_valid),
        .ks_ready        (ks_ready),
        .ks_data         (ks_data),
        .ks_last         (ks_last),
        .out_valid       (copy_valid),
        .out_ready       (copy_ready),
        .out_data        (copy_data),
        .out_sop         (copy_sop),
        .out_eop         (copy_eop),
        .out_mty         (copy_mty),
        .out_frame_tag   (copy_tag),
        .out_sequence    (copy_seq),
        .out_copy_bytes  (copy_bytes),
        .held_valid      (framer_held_valid),
        .held_frame      (framer_held_frame),
        .idle            (),
        .ks_error        (framer_ks_error)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Slot releases
    // ------------------------------------------------------------------------

    core_release_merge u_release (
        .clk_core  (clk_core),
        .rst_core  (rst_core),
        .in_valid  ({fr_rel_valid, sched_rel_valid}),
        .in_ready  ({fr_rel_ready, sched_rel_ready}),
        .in_slot   ({fr_rel_slot, sched_rel_slot}),
        .out_valid (rel_valid),
        .out_ready (rel_ready),
        .out_slot  (rel_slot)
    );

    // ------------------------------------------------------------------------
    // Key retire inputs
    // ------------------------------------------------------------------------

    // Booking's view arrives from across the die and is registered here
    // first. A newest frame one cycle old is still ahead of every copy of
    // that frame, which needs tens of cycles to reach the lane, and the
    // common closed frame never falls, so an old value only retires later.
    reg         newest_valid_q;
    reg  [47:0] newest_frame_q;
    reg         common_valid_q;
    reg  [47:0] common_frame_q;
    reg         drop_packet_q;
    reg         drop_copies_q;

    // kept, or yosys merges the four ports' copies into one
    (* keep *) always @(posedge clk_core)
        common_frame_q <= common_closed_frame;

    always @(posedge clk_core) begin
        newest_frame_q <= newest_frame;
        if (rst_core) begin
            newest_valid_q <= 1'b0;
            common_valid_q <= 1'b0;
            drop_packet_q  <= 1'b0;
            drop_copies_q  <= 1'b0;
        end else begin
            newest_valid_q <= newest_valid;
            common_valid_q <= common_closed_valid;
            drop_packet_q  <= drop_packet;
            drop_copies_q  <= drop_copies;
        end
    end

    // Copies upstream of the lane, in the scheduler's lists or the framer's
    // queue, are summed up as the oldest frame among them. Frames are
    // dispatched in order, so each holder's oldest copy is enough. The
    // register makes the view one cycle old, which only ever shows a copy
    // where it was, never loses one.
    reg         pending_valid;
    reg  [47:0] pending_frame;
    reg         retire_closed_valid;
    reg  [47:0] retire_closed_frame;

    always @(posedge clk_core) begin
        if (rst_core) begin
            pending_valid       <= 1'b0;
            pending_frame       <= 48'd0;
            retire_closed_valid <= 1'b0;
            retire_closed_frame <= 48'd0;
        end else begin
            pending_valid <= pend_valid || framer_held_valid;
            if (framer_held_valid && (!pend_valid || framer_held_frame < dispatch_frame))
                pending_frame <= framer_held_frame;
            else
                pending_frame <= dispatch_frame;

            // a port out of sync closes frames with the common cutoff
            retire_closed_valid <= flushed ? common_valid_q : closed_valid;
            retire_closed_frame <= flushed ? common_frame_q : closed_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Cipher lane
    // ------------------------------------------------------------------------

    wire lane_key_error;

    /* verilator lint_off PINCONNECTEMPTY */
    cipher_lane u_lane (
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .ready                (),
        .req_valid            (creq_valid),
        .req_ready            (creq_ready),
        .req_onu              (creq_onu),
        .req_frame            (creq_frame),
        .req_gem_port         (creq_gem_port),
        .req_sequence         (creq_sequence),
        .req_length           (creq_length),
        .key_index_valid      (key_index_valid),
        .key_index_ready      (key_index_ready),
        .key_index            (key_index),
        .ks_valid             (ks_valid),
        .ks_ready             (ks_ready),
        .ks_data              (ks_data),
        .ks_last              (ks_last),
        .flush                (flush_event),
        .newest_booked_valid  (newest_valid_q),
        .newest_booked_frame  (newest_frame_q),
        .closed_valid         (retire_closed_valid),
        .closed_frame         (retire_closed_frame),
        .flushed_since        (flushed),
        .oldest_pending_valid (pending_valid),
        .oldest_pending_frame (pending_frame),
        .stage_write          (key_stage_write),
        .stage_word           (key_stage_word),
        .stage_data           (key_stage_data),
        .cmd_valid            (key_cmd_valid),
        .cmd_ready            (key_cmd_ready),
        .cmd_op               (key_cmd_op),
        .cmd_onu              (key_cmd_onu),
        .cmd_frame            (key_cmd_frame),
        .cmd_done             (key_cmd_done),
        .cmd_status           (key_cmd_status),
        .cmd_armed            (key_cmd_armed),
        .cmd_current          (key_cmd_current),
        .cmd_switch_frame     (),
        .armed_count          (key_armed_count),
        .key_check_error      (lane_key_error)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------------

    wire [31:0] link_sync_time;
    wire        link_fault_event;
    wire [5:0]  fault_cause;
    wire        link_code_error;
    wire        link_aligned;
    wire        ack_valid;
    wire        status_valid;
    wire [7:0]  status_byte;
    wire        underrun_flag;

    /* verilator lint_off PINCONNECTEMPTY */
    link_port u_link (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .clk_link       (clk_link),
        .rst_link       (rst_link),
        .copy_valid     (copy_valid),
        .copy_ready     (copy_ready),
        .copy_data      (copy_data),
        .copy_sop       (copy_sop),
        .copy_eop       (copy_eop),
        .copy_mty       (copy_mty),
        .copy_tag       (copy_tag),
        .copy_seq       (copy_seq),
        .copy_bytes     (copy_bytes),
        .map_valid      (map_valid),
        .map_ready      (map_ready),
        .map_data       (map_data),
        .map_first      (map_first),
        .map_last       (map_last),
        .flush_valid    (flush_req_valid),
        .flush_ready    (flush_req_ready),
        .flush_session  (flush_session),
        .core_time      ({8'd0, core_time}),
        .sync_valid     (sync_valid),
        .sync_frame     (sync_frame),
        .sync_time      (link_sync_time),
        .credit_valid   (cr_valid),
        .credit_units   (cr_units),
        .ack_valid      (ack_valid),
        .ack_session    (fa_session),
        .ack_credits    (fa_credits),
        .status_valid   (status_valid),
        .status_byte    (status_byte),
        .link_fault     (link_fault_event),
        .fault_cause    (fault_cause),
        .code_error     (link_code_error),
        .link_aligned   (link_aligned),
        .link_underrun  (underrun_flag),
        .link_phase     (link_phase),
        .lanes          (lanes),
        .return_samples (return_samples)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign sync_time = link_sync_time[23:0];
    assign fa_valid  = ack_valid;

    wire unused = &{1'b0, link_sync_time[31:24], fault_cause[4:0]};

    // ------------------------------------------------------------------------
    // Status and events
    // ------------------------------------------------------------------------

    /* verilator lint_off PINCONNECTEMPTY */
    core_port_status u_status (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .enable         (link_enable),
        .resync         (link_resync),
        .link_down      (link_down),
        .sram_down      (sram_down),
        .port_sync      (port_sync),
        .port_run       (port_run),
        .flushed        (flushed),
        .port_credits   (port_credits),
        .drop_packet    (drop_packet_q),
        .drop_copies    (drop_copies_q),
        .link_fault_in  (link_fault_event),
        .code_error     (link_code_error),
        .fault_underrun (fault_cause[5]),
        .underrun_flag  (underrun_flag),
        .status_valid   (status_valid),
        .status_byte    (status_byte),
        .ks_error       (framer_ks_error),
        .key_error      (lane_key_error),
        .link_aligned   (link_aligned),
        .sync_valid     (sync_valid),
        .sync_frame     (sync_frame),
        .sync_time      (sync_time),
        .flush_taken    (flush_req_valid && flush_req_ready),
        .flush_session  (flush_session),
        .ack_valid      (ack_valid),
        .ack_session    (fa_session),
        .map_taken      (map_valid && map_ready),
        .map_data       (map_data),
        .map_first      (map_first),
        .map_last       (map_last),
        .copy_taken     (copy_valid && copy_ready),
        .copy_eop       (copy_eop),
        .copy_bytes     (copy_bytes),
        .link_fault     (link_fault),
        .sync_state     (sync_state),
        .period         (period),
        .last_frame     (last_frame),
        .link_state     (link_state),
        .credits        (link_credits),
        .session        (link_session),
        .acked          (link_acked),
        .mac_status     (link_mac_status),
        .underrun       (link_underrun),
        .ev_map_sent    (ev_map_sent),
        .ev_late_map    (ev_late_map),
        .ev_sync_loss   (ev_sync_loss),
        .ev_no_frame    (ev_no_frame),
        .ev_out_of_sync (ev_out_of_sync),
        .ev_copy_sent   (ev_copy_sent),
        .ev_copy_bytes  (ev_copy_bytes),
        .ev_flush_sent  (ev_flush_sent),
        .ev_code_error  (ev_code_error),
        .ev_underrun    (ev_underrun),
        .ev_ks_error    (ev_ks_error),
        .ev_key_error   (ev_key_check_error)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
