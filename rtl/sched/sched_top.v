// ============================================================================
// sched_top.v : slot scheduler and map assembler, four ports
// ============================================================================

module sched_top #(
    parameter PORTS       = 4,
    parameter TIME_W      = 24,
    parameter PERIOD_W    = 16,
    parameter ACQ_TOL     = 90,
    parameter MISS_WINDOW = 180,
    parameter ONU_LATENCY = 2,
    // Above the link's 125 us FLUSH_ACK timeout plus the longest time a FLUSH
    // can wait in the link, so the first FLUSH has expired before its retry.
    parameter FLUSH_RETRY = 16'd12600
) (
    input  wire                        clk_core,
    input  wire                        rst_core,
    input  wire [PORTS-1:0]            rst_port,

    // timebase and settings
    output reg  [TIME_W-1:0]           core_time,
    output wire [PORTS*TIME_W-1:0]     port_time,
    input  wire [PERIOD_W-1:0]         min_period,
    input  wire [PERIOD_W-1:0]         max_period,
    input  wire [15:0]                 cutoff_lead,
    input  wire [15:0]                 skew_limit,
    input  wire [PORTS*16-1:0]         frame_budget,

    // cutoff epoch to the uplinks
    output wire [1:0]                  cut_epoch,
    output wire                        cut_running,
    output wire                        cutoff,
    output wire [47:0]                 cut_frame,

    // booking stream from the buffer manager
    input  wire                        bk_valid,
    output wire                        bk_ready,
    input  wire                        bk_marker,
    input  wire [10:0]                 bk_slot,
    input  wire [10:0]                 bk_len,
    input  wire                        bk_tagged,
    input  wire [11:0]                 bk_group,
    input  wire [PORTS*8-1:0]          bk_count,
    input  wire [1:0]                  bk_epoch,
    output reg                         bk_taken,

    // reference counts and flush releases to the buffer manager
    output wire                        ref_valid,
    input  wire                        ref_ready,
    output wire [10:0]                 ref_slot,
    output wire [2:0]                  ref_count,
    output wire [PORTS-1:0]            rel_valid,
    input  wire [PORTS-1:0]            rel_ready,
    output wire [PORTS*11-1:0]         rel_slot,

    // sync and credits from the link units
    input  wire [PORTS-1:0]            sync_valid,
    input  wire [PORTS*48-1:0]         sync_frame,
    input  wire [PORTS*TIME_W-1:0]     sync_time,
    input  wire [PORTS-1:0]            link_fault,
    input  wire [PORTS-1:0]            resync,
    input  wire [PORTS-1:0]            cr_valid,
    input  wire [PORTS*16-1:0]         cr_units,
    input  wire [PORTS-1:0]            fa_valid,
    input  wire [PORTS*8-1:0]          fa_session,
    input  wire [PORTS*16-1:0]         fa_credits,
    output wire [PORTS-1:0]            flush_req_valid,
    input  wire [PORTS-1:0]            flush_req_ready,
    output wire [PORTS*8-1:0]          flush_session,

    // handle pushes to the walkers
    output wire [PORTS-1:0]            hp_valid,
    input  wire [PORTS-1:0]            hp_ready,
    output wire [10:0]                 hp_slot,
    output wire [10:0]                 hp_len,
    output wire                        hp_tagged,
    output wire [11:0]                 hp_group,
    output wire [47:0]                 hp_frame,

    // walker output and walk queue state
    input  wire [PORTS-1:0]            we_valid,
    input  wire [PORTS*8-1:0]          we_onu,
    input  wire [PORTS-1:0]            we_first,
    input  wire [PORTS-1:0]            we_last,
    input  wire [PORTS*11-1:0]         we_slot,
    input  wire [PORTS*11-1:0]         we_len,
    input  wire [PORTS-1:0]            we_tagged,
    input  wire [PORTS*3-1:0]          we_tag,
    input  wire [PORTS*8-1:0]          walk_empty,
    output wire [PORTS*3-1:0]          walk_base_tag,

    // ONU table read ports
    output wire [PORTS-1:0]            onu_rd,
    output wire [PORTS*8-1:0]          onu_addr,
    input  wire [PORTS*16-1:0]         onu_gem,
    input  wire [PORTS*12-1:0]         onu_vid,
    input  wire [PORTS*3-1:0]          onu_pcp,

    // map streams to the link units
    output wire [PORTS-1:0]            map_valid,
    input  wire [PORTS-1:0]            map_ready,
    output wire [PORTS*32-1:0]         map_data,
    output wire [PORTS-1:0]            map_first,
    output wire [PORTS-1:0]            map_last,

    // copy requests to the cipher lanes
    output wire [PORTS-1:0]            cp_valid,
    input  wire [PORTS-1:0]            cp_ready,
    output wire [PORTS*11-1:0]         cp_slot,
    output wire [PORTS*11-1:0]         cp_len,
    output wire [PORTS-1:0]            cp_tagged,
    output wire [PORTS*8-1:0]          cp_onu,
    output wire [PORTS*16-1:0]         cp_gem_port,
    output wire [PORTS*12-1:0]         cp_vid,
    output wire [PORTS*3-1:0]          cp_pcp,
    output wire [PORTS*48-1:0]         cp_frame,
    output wire [PORTS*16-1:0]         cp_seq,
    output wire [PORTS*11-1:0]         cp_bytes,
    output wire [PORTS-1:0]            cp_first,
    output wire [PORTS-1:0]            cp_last,

    // key retire
    output wire [PORTS-1:0]            flush_event,
    output wire [PORTS-1:0]            closed_valid,
    output wire [PORTS*48-1:0]         closed_frame,
    output wire [PORTS*48-1:0]         dispatch_frame,
    output wire [PORTS-1:0]            pend_valid,
    output wire [PORTS-1:0]            flushed,
    output wire [PORTS*48-1:0]         newest_frame,
    output wire [PORTS-1:0]            newest_valid,
    output wire                        common_closed_valid,
    output wire [47:0]                 common_closed_frame,

    // status and counter events
    output wire [PORTS-1:0]            port_sync,
    output wire [PORTS-1:0]            port_run,
    output wire [PORTS*16-1:0]         port_credits,
    output wire                        skew_alarm,
    output wire                        skew_event,
    output wire [PORTS-1:0]            skew_ports,
    output wire                        drop_packet,
    output wire [PORTS-1:0]            drop_copies,
    output wire [PORTS*8-1:0]          drop_count,
    output wire                        epoch_mismatch,
    output wire [PORTS-1:0]            list_overflow,
    output wire [PORTS-1:0]            stall_flush
);

    // ========================================================================
    // Timebase
    // ========================================================================
    always @(posedge clk_core) begin
        if (rst_core)
            core_time <= {TIME_W{1'b0}};
        else
            core_time <= core_time + 1'b1;
    end

    // ========================================================================
    // Port state on the booking side
    // ========================================================================
    // The trackers are placed with their ports, so their predictions are
    // registered here before the cutoff timer uses them. The sync flag must
    // pass the same single register as the frame and boundary. A flag one
    // cycle later would show the timer a port still in sync with the frame of
    // a SYNC that its tracker has just rejected, and the next cutoff would
    // fire at once.
    wire [PORTS*48-1:0]       trk_next_frame;
    wire [PORTS*TIME_W-1:0]   trk_next_boundary;
    wire [PORTS*PERIOD_W-1:0] trk_period;

    reg  [PORTS-1:0]          cut_sync;
    reg                       cut_sync_any;
    reg  [PORTS*48-1:0]       cut_next_frame;
    reg  [PORTS*TIME_W-1:0]   cut_next_boundary;
    reg  [PORTS*PERIOD_W-1:0] cut_period;

    always @(posedge clk_core) begin
        cut_next_frame    <= trk_next_frame;
        cut_next_boundary <= trk_next_boundary;
        cut_period        <= trk_period;
        if (rst_core) begin
            cut_sync     <= {PORTS{1'b0}};
            cut_sync_any <= 1'b0;
        end else begin
            cut_sync     <= port_sync;
            cut_sync_any <= |port_sync;
        end
    end

    // ========================================================================
    // Cutoff timer
    // ========================================================================

    wire        cut_restart;
    wire [1:0]  lookup_epoch;
    wire        lookup_valid;
    wire [47:0] lookup_frame;

    sched_cutoff #(
        .PORTS    (PORTS),
        .TIME_W   (TIME_W),
        .PERIOD_W (PERIOD_W)
    ) u_cutoff (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .now                (core_time),
        .cutoff_lead        (cutoff_lead),
        .skew_limit         (skew_limit),
        .port_sync          (cut_sync),
        .port_sync_any      (cut_sync_any),
        .port_next_frame    (cut_next_frame),
        .port_next_boundary (cut_next_boundary),
        .port_period        (cut_period),
        .running            (cut_running),
        .restart            (cut_restart),
        .cut_frame          (cut_frame),
        .epoch              (cut_epoch),
        .cutoff             (cutoff),
        .lookup_epoch       (lookup_epoch),
        .lookup_valid       (lookup_valid),
        .lookup_frame       (lookup_frame),
        .skew_alarm         (skew_alarm),
        .skew_event         (skew_event),
        .skew_ports         (skew_ports)
    );

    // ========================================================================
    // Booking request slice
    // ========================================================================
    wire                 book_valid;
    wire                 book_ready;
    wire                 book_marker;
    wire [10:0]          book_slot;
    wire [10:0]          book_len;
    wire                 book_tagged;
    wire [11:0]          book_group;
    wire [PORTS*8-1:0]   book_count;
    wire [1:0]           book_epoch;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(38 + PORTS*8)) u_request_slice (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_valid    (bk_valid),
        .in_ready    (bk_ready),
        .in_data     ({bk_marker, bk_slot, bk_len, bk_tagged, bk_group, bk_count, bk_epoch}),
        .out_valid   (book_valid),
        .out_ready   (book_ready),
        .out_data    ({book_marker, book_slot, book_len, book_tagged, book_group, book_count, book_epoch}),
        .spare_valid (),
        .spare_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // request taken by booking itself, for the copy-list store
    always @(posedge clk_core) begin
        if (rst_core)
            bk_taken <= 1'b0;
        else
            bk_taken <= book_valid && book_ready && !book_marker;
    end

    // ========================================================================
    // Booking step
    // ========================================================================
    wire [PORTS-1:0] join_req;
    wire [PORTS-1:0] join_ack;
    wire [47:0]      open_frame;
    wire             close_event;
    wire             book_idle;
    reg              book_idle_q;

    always @(posedge clk_core) begin
        if (rst_core)
            book_idle_q <= 1'b0;
        else
            book_idle_q <= book_idle;
    end

    sched_booking #(
        .PORTS (PORTS)
    ) u_booking (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .bk_valid       (book_valid),
        .bk_ready       (book_ready),
        .bk_marker      (book_marker),
        .bk_slot        (book_slot),
        .bk_len         (book_len),
        .bk_tagged      (book_tagged),
        .bk_group       (book_group),
        .bk_count       (book_count),
        .bk_epoch       (book_epoch),
        .cut_restart    (cut_restart),
        .lookup_epoch   (lookup_epoch),
        .lookup_valid   (lookup_valid),
        .lookup_frame   (lookup_frame),
        .frame_budget   (frame_budget),
        .port_run       (port_run),
        .join_req       (join_req),
        .port_flushed   (flushed),
        .join_ack       (join_ack),
        .open_frame     (open_frame),
        .closed_valid   (common_closed_valid),
        .closed_frame   (common_closed_frame),
        .close_event    (close_event),
        .book_idle      (book_idle),
        .hp_valid       (hp_valid),
        .hp_ready       (hp_ready),
        .hp_slot        (hp_slot),
        .hp_len         (hp_len),
        .hp_tagged      (hp_tagged),
        .hp_group       (hp_group),
        .hp_frame       (hp_frame),
        .ref_valid      (ref_valid),
        .ref_ready      (ref_ready),
        .ref_slot       (ref_slot),
        .ref_count      (ref_count),
        .newest_frame   (newest_frame),
        .newest_valid   (newest_valid),
        .drop_packet    (drop_packet),
        .drop_copies    (drop_copies),
        .drop_count     (drop_count),
        .epoch_mismatch (epoch_mismatch)
    );

    // ========================================================================
    // Ports
    // ========================================================================
    genvar g;
    generate
        for (g = 0; g < PORTS; g = g + 1) begin : g_port
            // Each port counts its own copy of core_time, so no timestamp
            // crosses the die. Every copy leaves reset in the same cycle as
            // core_time, so all of them hold the same value.
            reg [TIME_W-1:0] now;

            always @(posedge clk_core) begin
                if (rst_port[g])
                    now <= {TIME_W{1'b0}};
                else
                    now <= now + 1'b1;
            end

            assign port_time[g*TIME_W +: TIME_W] = now;

            sched_port #(
                .TIME_W      (TIME_W),
                .PERIOD_W    (PERIOD_W),
                .ACQ_TOL     (ACQ_TOL),
                .MISS_WINDOW (MISS_WINDOW),
                .ONU_LATENCY (ONU_LATENCY),
                .FLUSH_RETRY (FLUSH_RETRY)
            ) u_port (
                .clk_core          (clk_core),
                .rst_core          (rst_port[g]),
                .now               (now),
                .min_period        (min_period),
                .max_period        (max_period),
                .sync_valid        (sync_valid[g]),
                .sync_frame        (sync_frame[g*48 +: 48]),
                .sync_time         (sync_time[g*TIME_W +: TIME_W]),
                .link_fault        (link_fault[g]),
                .resync            (resync[g]),
                .trk_sync          (port_sync[g]),
                .trk_next_frame    (trk_next_frame[g*48 +: 48]),
                .trk_next_boundary (trk_next_boundary[g*TIME_W +: TIME_W]),
                .trk_period        (trk_period[g*PERIOD_W +: PERIOD_W]),
                .port_run          (port_run[g]),
                .join_req          (join_req[g]),
                .join_ack          (join_ack[g]),
                .join_frame        (open_frame),
                .book_idle         (book_idle_q),
                .close_event       (close_event),
                .we_valid          (we_valid[g]),
                .we_onu            (we_onu[g*8 +: 8]),
                .we_first          (we_first[g]),
                .we_last           (we_last[g]),
                .we_slot           (we_slot[g*11 +: 11]),
                .we_len            (we_len[g*11 +: 11]),
                .we_tagged         (we_tagged[g]),
                .we_tag            (we_tag[g*3 +: 3]),
                .walk_empty        (walk_empty[g*8 +: 8]),
                .walk_base_tag     (walk_base_tag[g*3 +: 3]),
                .onu_rd            (onu_rd[g]),
                .onu_addr          (onu_addr[g*8 +: 8]),
                .onu_gem           (onu_gem[g*16 +: 16]),
                .onu_vid           (onu_vid[g*12 +: 12]),
                .onu_pcp           (onu_pcp[g*3 +: 3]),
                .map_valid         (map_valid[g]),
                .map_ready         (map_ready[g]),
                .map_data          (map_data[g*32 +: 32]),
                .map_first         (map_first[g]),
                .map_last          (map_last[g]),
                .cp_valid          (cp_valid[g]),
                .cp_ready          (cp_ready[g]),
                .cp_slot           (cp_slot[g*11 +: 11]),
                .cp_len            (cp_len[g*11 +: 11]),
                .cp_tagged         (cp_tagged[g]),
                .cp_onu            (cp_onu[g*8 +: 8]),
                .cp_gem_port       (cp_gem_port[g*16 +: 16]),
                .cp_vid            (cp_vid[g*12 +: 12]),
                .cp_pcp            (cp_pcp[g*3 +: 3]),
                .cp_frame          (cp_frame[g*48 +: 48]),
                .cp_seq            (cp_seq[g*16 +: 16]),
                .cp_bytes          (cp_bytes[g*11 +: 11]),
                .cp_first          (cp_first[g]),
                .cp_last           (cp_last[g]),
                .cr_valid          (cr_valid[g]),
                .cr_units          (cr_units[g*16 +: 16]),
                .fa_valid          (fa_valid[g]),
                .fa_session        (fa_session[g*8 +: 8]),
                .fa_credits        (fa_credits[g*16 +: 16]),
                .flush_req_valid   (flush_req_valid[g]),
                .flush_req_ready   (flush_req_ready[g]),
                .flush_session     (flush_session[g*8 +: 8]),
                .flush_event       (flush_event[g]),
                .rel_valid         (rel_valid[g]),
                .rel_ready         (rel_ready[g]),
                .rel_slot          (rel_slot[g*11 +: 11]),
                .closed_valid      (closed_valid[g]),
                .closed_frame      (closed_frame[g*48 +: 48]),
                .dispatch_frame    (dispatch_frame[g*48 +: 48]),
                .pend_valid        (pend_valid[g]),
                .flushed           (flushed[g]),
                .credits           (port_credits[g*16 +: 16]),
                .list_overflow     (list_overflow[g]),
                .stall_flush       (stall_flush[g])
            );
        end
    endgenerate

endmodule
