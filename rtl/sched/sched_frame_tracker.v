// ============================================================================
// sched_frame_tracker.v : per-port frame sync and boundary prediction
// ============================================================================

module sched_frame_tracker #(
    parameter TIME_W      = 24,
    parameter PERIOD_W    = 16,
    parameter ACQ_TOL     = 90,
    parameter MISS_WINDOW = 180
) (
    input  wire                clk_core,
    input  wire                rst_core,

    input  wire [TIME_W-1:0]   now,
    input  wire [PERIOD_W-1:0] min_period,
    input  wire [PERIOD_W-1:0] max_period,

    input  wire                sync_valid,
    input  wire [47:0]         sync_frame,
    input  wire [TIME_W-1:0]   sync_time,
    input  wire                link_fault,

    output reg                 in_sync,
    output reg                 sync_lost,
    output reg  [47:0]         next_frame,
    output reg  [TIME_W-1:0]   next_boundary,
    output reg  [PERIOD_W-1:0] period
);

    localparam [1:0] ST_EMPTY  = 2'd0,
                     ST_SECOND = 2'd1,
                     ST_LOCKED = 2'd2;

    // in_sync is kept as a register beside state, high in ST_LOCKED, so it
    // reaches the cutoff timer with no logic in front, like the predictions
    reg [1:0]        state;
    reg              period_known;
    reg [TIME_W-1:0] last_time;
    reg [1:0]        settling;

    // ------------------------------------------------------------------------
    // Window tests
    // ------------------------------------------------------------------------
    // Each test takes one difference and checks it against a constant window
    // on its low WIN_BITS bits, so every tolerance must stay below 256.
    localparam WIN_BITS = 9;
    localparam HIGH_W   = TIME_W - WIN_BITS;

    function in_window(input [TIME_W-1:0] offset, input [WIN_BITS-1:0] limit);
        reg [WIN_BITS-1:0] low;
        begin
            low = offset[WIN_BITS-1:0];
            if (offset[TIME_W-1:WIN_BITS] == {HIGH_W{1'b0}})
                in_window = (low <= limit);
            else if (offset[TIME_W-1:WIN_BITS] == {HIGH_W{1'b1}})
                in_window = (low >= (~limit + 1'b1));
            else
                in_window = 1'b0;
        end
    endfunction

    localparam [WIN_BITS-1:0] ACQ_LIMIT  = ACQ_TOL;
    localparam [WIN_BITS-1:0] MISS_LIMIT = MISS_WINDOW;
    localparam [WIN_BITS-1:0] LATE_LIMIT = MISS_WINDOW - 1;

    // cycles since the predicted boundary, one cycle old
    reg [TIME_W-1:0] since;
    always @(posedge clk_core)
        since <= now - next_boundary;

    wire overdue = !since[TIME_W-1] &&
                   ((since[TIME_W-2:WIN_BITS] != {(HIGH_W-1){1'b0}}) || (since[WIN_BITS-1:0] >= LATE_LIMIT));

    // expected time of the next sync from the measured period
    reg [TIME_W-1:0] match_point;
    always @(posedge clk_core)
        match_point <= last_time + {{(TIME_W-PERIOD_W){1'b0}}, period};

    // ------------------------------------------------------------------------
    // Sync pipeline: register, test, update
    // ------------------------------------------------------------------------
    reg                s1_valid;
    reg [47:0]         s1_frame;
    reg [TIME_W-1:0]   s1_time;

    reg                s2_valid;
    reg [47:0]         s2_next;
    reg [TIME_W-1:0]   s2_time;
    reg [PERIOD_W-1:0] s2_spacing;
    reg                s2_expected;
    reg                s2_in_range;
    reg                s2_on_period;
    reg                s2_on_time;
    reg                s2_steady;

    wire [TIME_W-1:0] spacing      = s1_time - last_time;
    wire [TIME_W-1:0] offset       = s1_time - next_boundary;
    wire [TIME_W-1:0] period_error = s1_time - match_point;

    always @(posedge clk_core) begin
        if (rst_core) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= sync_valid;
            s2_valid <= s1_valid;
        end
        s1_frame    <= sync_frame;
        s1_time     <= sync_time;

        s2_next      <= s1_frame + 48'd1;
        s2_time      <= s1_time;
        s2_spacing   <= spacing[PERIOD_W-1:0];
        s2_expected  <= (s1_frame == next_frame);
        s2_in_range  <= (spacing[TIME_W-1:PERIOD_W] == {(TIME_W-PERIOD_W){1'b0}}) &&
                        (spacing[PERIOD_W-1:0] >= min_period) && (spacing[PERIOD_W-1:0] <= max_period);
        s2_on_period <= !period_known || in_window(period_error, ACQ_LIMIT);
        s2_on_time   <= in_window(offset, MISS_LIMIT);
        s2_steady    <= in_window(offset, ACQ_LIMIT);
    end

    // next boundary from the measured spacing, or from the period when the
    // sync lies outside the acquisition tolerance
    wire              use_period = (state == ST_LOCKED) && !s2_steady;
    wire [TIME_W-1:0] step       = {{(TIME_W-PERIOD_W){1'b0}},
                                    use_period ? period : s2_spacing};
    wire [TIME_W-1:0] predicted  = s2_time + step;

    always @(posedge clk_core) begin
        sync_lost <= 1'b0;

        if (rst_core) begin
            state         <= ST_EMPTY;
            in_sync       <= 1'b0;
            period_known  <= 1'b0;
            period        <= {PERIOD_W{1'b0}};
            last_time     <= {TIME_W{1'b0}};
            next_frame    <= 48'd0;
            next_boundary <= {TIME_W{1'b0}};
            settling      <= 2'd0;
        end else if (link_fault) begin
            if (state == ST_LOCKED)
                sync_lost <= 1'b1;
            state   <= ST_EMPTY;
            in_sync <= 1'b0;
        end else begin
            // match point and boundary offset lag an update by one cycle
            if (sync_valid || s1_valid || s2_valid)
                settling <= 2'd3;
            else if (settling != 2'd0)
                settling <= settling - 2'd1;

            case (state)

            // first reference sync
            ST_EMPTY: begin
                if (s2_valid) begin
                    last_time  <= s2_time;
                    next_frame <= s2_next;
                    state      <= ST_SECOND;
                end
            end

            // second sync one period later
            ST_SECOND: begin
                if (s2_valid) begin
                    last_time  <= s2_time;
                    next_frame <= s2_next;
                    if (s2_expected && s2_in_range && s2_on_period) begin
                        period        <= s2_spacing;
                        period_known  <= 1'b1;
                        next_boundary <= predicted;
                        state         <= ST_LOCKED;
                        in_sync       <= 1'b1;
                    end
                end
            end

            // in sync, track drift
            ST_LOCKED: begin
                if (s2_valid) begin
                    last_time  <= s2_time;
                    next_frame <= s2_next;
                    if (s2_expected && s2_on_time) begin
                        if (s2_steady)
                            period <= s2_spacing;
                        next_boundary <= predicted;
                    end else begin
                        // a wrong or badly timed sync becomes the new reference
                        sync_lost <= 1'b1;
                        state     <= ST_SECOND;
                        in_sync   <= 1'b0;
                    end
                end else if (settling == 2'd0 && overdue) begin
                    sync_lost <= 1'b1;
                    state     <= ST_EMPTY;
                    in_sync   <= 1'b0;
                end
            end

            default: begin
                state   <= ST_EMPTY;
                in_sync <= 1'b0;
            end
            endcase
        end
    end

endmodule
