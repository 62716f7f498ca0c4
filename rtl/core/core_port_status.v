// ============================================================================
// core_port_status.v : port status registers and counter events
// ============================================================================

module core_port_status (
    input  wire         clk_core,
    input  wire         rst_core,

    // settings and domain state
    input  wire         enable,
    input  wire         resync,
    input  wire         link_down,
    input  wire         sram_down,

    // scheduler view
    input  wire         port_sync,
    input  wire         port_run,
    input  wire         flushed,
    input  wire [15:0]  port_credits,
    input  wire         drop_packet,
    input  wire         drop_copies,

    // link view
    input  wire         link_fault_in,
    input  wire         code_error,
    input  wire         fault_underrun,
    input  wire         underrun_flag,
    input  wire         status_valid,
    input  wire [7:0]   status_byte,
    input  wire         link_aligned,
    input  wire         sync_valid,
    input  wire [47:0]  sync_frame,
    input  wire [23:0]  sync_time,
    input  wire         flush_taken,
    input  wire [7:0]   flush_session,
    input  wire         ack_valid,
    input  wire [7:0]   ack_session,

    // map and copy handshakes toward the link
    input  wire         map_taken,
    input  wire [31:0]  map_data,
    input  wire         map_first,
    input  wire         map_last,
    input  wire         copy_taken,
    input  wire         copy_eop,
    input  wire [10:0]  copy_bytes,

    // framer and lane checks
    input  wire         ks_error,
    input  wire         key_error,

    // fault into the scheduler
    output reg          link_fault,

    // status registers
    output reg  [2:0]   sync_state,
    output reg  [15:0]  period,
    output reg  [47:0]  last_frame,
    output reg  [1:0]   link_state,
    output reg  [9:0]   credits,
    output reg  [7:0]   session,
    output reg          acked,
    output reg  [7:0]   mac_status,
    output reg          underrun,

    // counter events
    output reg          ev_map_sent,
    output reg          ev_late_map,
    output reg          ev_sync_loss,
    output reg          ev_no_frame,
    output reg          ev_out_of_sync,
    output reg          ev_copy_sent,
    output reg  [10:0]  ev_copy_bytes,
    output reg          ev_flush_sent,
    output reg          ev_code_error,

    // fault events
    output reg          ev_underrun,
    output reg          ev_ks_error,
    output reg          ev_key_error
);

    `include "regmap.vh"

    // ------------------------------------------------------------------------
    // Fault into the scheduler
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (rst_core)
            link_fault <= 1'b1;
        else
            link_fault <= link_fault_in || link_down || sram_down || !enable || resync;
    end

    // ------------------------------------------------------------------------
    // Syncs, period and session
    // ------------------------------------------------------------------------

    reg        sync_seen;
    reg [23:0] last_time;

    wire [23:0] spacing = sync_time - last_time;

    always @(posedge clk_core) begin
        if (rst_core) begin
            sync_seen  <= 1'b0;
            last_time  <= 24'd0;
            period     <= 16'd0;
            last_frame <= 48'd0;
            session    <= 8'd0;
            acked      <= 1'b0;
            mac_status <= 8'd0;
        end else begin
            if (sync_valid) begin
                sync_seen  <= 1'b1;
                last_time  <= sync_time;
                last_frame <= sync_frame;
                if (sync_seen)
                    period <= (spacing[23:16] != 8'd0) ? 16'hFFFF : spacing[15:0];
            end
            if (flush_taken) begin
                session <= flush_session;
                acked   <= 1'b0;
            end else if (ack_valid && ack_session == session) begin
                // an answer to an earlier FLUSH of a restarted resync is stale
                acked <= 1'b1;
            end
            if (status_valid)
                mac_status <= status_byte;
        end
    end

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    localparam [2:0] ST_DOWN     = 3'd0;
    localparam [2:0] ST_FLUSHING = 3'd1;
    localparam [2:0] ST_ALIGNING = 3'd2;
    localparam [2:0] ST_WAIT_ACK = 3'd3;
    localparam [2:0] ST_ACQUIRE  = 3'd4;
    localparam [2:0] ST_IN_SYNC  = REG_SCHEDULER_SYNC_STATE_STATE_IN_SYNC;

    always @(posedge clk_core) begin
        if (rst_core) begin
            sync_state <= ST_DOWN;
            link_state <= 2'd0;
            credits    <= 10'd0;
            underrun   <= 1'b0;
        end else begin
            if (!enable || link_down)
                sync_state <= ST_DOWN;
            else if (port_run)
                sync_state <= ST_IN_SYNC;
            else if (!flushed)
                sync_state <= ST_FLUSHING;
            else if (!link_aligned)
                sync_state <= ST_ALIGNING;
            else if (!acked)
                sync_state <= ST_WAIT_ACK;
            else
                sync_state <= ST_ACQUIRE;

            if (!enable || link_down)
                link_state <= 2'd0;
            else if (link_aligned)
                link_state <= 2'd3;
            else
                link_state <= 2'd1;

            credits  <= (port_credits[15:10] != 6'd0) ? 10'h3FF : port_credits[9:0];
            underrun <= underrun_flag;
        end
    end

    // ------------------------------------------------------------------------
    // Map frame and lateness
    // ------------------------------------------------------------------------

    // A map counts as late when the SYNC of its own frame has already come
    // in by the time its last word is taken.
    reg        map_second;
    reg [47:0] map_frame;

    wire [47:0] map_frame_now = map_second ? {map_frame[47:16], map_data[31:16]} : map_frame;

    always @(posedge clk_core) begin
        if (rst_core) begin
            map_second <= 1'b0;
        end else if (map_taken) begin
            map_second <= map_first;
            if (map_first)
                map_frame[47:16] <= map_data;
            if (map_second)
                map_frame[15:0] <= map_data[31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    reg port_sync_last;
    reg ks_error_last;

    always @(posedge clk_core) begin
        if (rst_core) begin
            port_sync_last <= 1'b0;
            ev_map_sent    <= 1'b0;
            ev_late_map    <= 1'b0;
            ev_sync_loss   <= 1'b0;
            ev_no_frame    <= 1'b0;
            ev_out_of_sync <= 1'b0;
            ev_copy_sent   <= 1'b0;
            ev_flush_sent  <= 1'b0;
            ev_code_error  <= 1'b0;
            ks_error_last  <= 1'b0;
            ev_underrun    <= 1'b0;
            ev_ks_error    <= 1'b0;
            ev_key_error   <= 1'b0;
        end else begin
            port_sync_last <= port_sync;
            ev_map_sent    <= map_taken && map_last;
            ev_late_map    <= map_taken && map_last && sync_seen && (last_frame >= map_frame_now);
            ev_sync_loss   <= port_sync_last && !port_sync;
            ev_no_frame    <= drop_copies && drop_packet;
            ev_out_of_sync <= drop_copies && !drop_packet;
            ev_copy_sent   <= copy_taken && copy_eop;
            ev_flush_sent  <= flush_taken;
            ev_code_error  <= code_error;
            ks_error_last  <= ks_error;
            ev_underrun    <= link_fault_in && fault_underrun;
            ev_ks_error    <= ks_error && !ks_error_last;
            ev_key_error   <= key_error;
        end
        ev_copy_bytes <= copy_bytes;
    end

endmodule
