// ============================================================================
// sched_cutoff.v : common cutoff timer, epoch and skew alarm
// ============================================================================

module sched_cutoff #(
    parameter PORTS    = 4,
    parameter TIME_W   = 24,
    parameter PERIOD_W = 16
) (
    input  wire                       clk_core,
    input  wire                       rst_core,

    input  wire [TIME_W-1:0]          now,
    input  wire [15:0]                cutoff_lead,
    input  wire [15:0]                skew_limit,

    input  wire [PORTS-1:0]           port_sync,
    input  wire                       port_sync_any,
    input  wire [PORTS*48-1:0]        port_next_frame,
    input  wire [PORTS*TIME_W-1:0]    port_next_boundary,
    input  wire [PORTS*PERIOD_W-1:0]  port_period,

    output reg                        running,
    output reg                        restart,
    output reg  [47:0]                cut_frame,
    output reg  [1:0]                 epoch,
    output reg                        cutoff,

    input  wire [1:0]                 lookup_epoch,
    output wire                       lookup_valid,
    output wire [47:0]                lookup_frame,

    output reg                        skew_alarm,
    output reg                        skew_event,
    output reg  [PORTS-1:0]           skew_ports
);

    localparam HOLDOFF = 3'd6;

    // frame closed by each epoch
    reg [47:0] epoch_frame [0:3];
    reg [3:0]  epoch_valid;

    assign lookup_valid = epoch_valid[lookup_epoch];
    assign lookup_frame = epoch_frame[lookup_epoch];

    // ------------------------------------------------------------------------
    // Stage 1: boundary of cut_frame on every port
    // ------------------------------------------------------------------------
    reg [PORTS-1:0]        in_reach;
    reg [PORTS-1:0]        synced;
    reg [PORTS*TIME_W-1:0] bound;

    reg [PORTS*16-1:0]     ahead;
    reg [PORTS*TIME_W-1:0] step;
    reg [PORTS*16-1:0]     cut_low;

    integer p;
    always @(*) begin
        for (p = 0; p < PORTS; p = p + 1) begin
            ahead[p*16 +: 16] = cut_low[p*16 +: 16] - port_next_frame[p*48 +: 16];
            case (ahead[p*16 +: 2])
                2'd0:    step[p*TIME_W +: TIME_W] = {TIME_W{1'b0}};
                2'd1:    step[p*TIME_W +: TIME_W] = {{(TIME_W-PERIOD_W){1'b0}}, port_period[p*PERIOD_W +: PERIOD_W]};
                default: step[p*TIME_W +: TIME_W] = {{(TIME_W-PERIOD_W-1){1'b0}}, port_period[p*PERIOD_W +: PERIOD_W], 1'b0};
            endcase
        end
    end

    integer q1;
    always @(posedge clk_core) begin
        for (q1 = 0; q1 < PORTS; q1 = q1 + 1) begin
            in_reach[q1]               <= (ahead[q1*16 +: 16] <= 16'd2);
            synced[q1]                 <= port_sync[q1];
            bound[q1*TIME_W +: TIME_W] <= port_next_boundary[q1*TIME_W +: TIME_W] + step[q1*TIME_W +: TIME_W];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: boundary relative to now
    // ------------------------------------------------------------------------
    reg [PORTS-1:0]        use_port;
    reg [PORTS*TIME_W-1:0] rel_boundary;
    reg [PORTS-1:0]        misaligned;

    integer r;
    always @(posedge clk_core) begin
        for (r = 0; r < PORTS; r = r + 1) begin
            rel_boundary[r*TIME_W +: TIME_W] <= bound[r*TIME_W +: TIME_W] - now;
            use_port[r]   <= synced[r] && in_reach[r];
            misaligned[r] <= synced[r] && !in_reach[r];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: earliest and latest boundary
    // ------------------------------------------------------------------------
    function signed_less(input [TIME_W-1:0] a, input [TIME_W-1:0] b);
        reg [TIME_W-1:0] d;
        begin
            d = a - b;
            signed_less = d[TIME_W-1];
        end
    endfunction

    reg              earliest_found;
    reg [TIME_W-1:0] earliest;
    reg [TIME_W-1:0] latest;
    reg              any_misaligned;

    // pairs first, then the two pair results
    reg [1:0]        pair_found;
    reg [TIME_W-1:0] pair_min [0:1];
    reg [TIME_W-1:0] pair_max [0:1];
    reg              pair_misaligned;

    reg [1:0]        half_found;
    reg [TIME_W-1:0] half_min [0:1];
    reg [TIME_W-1:0] half_max [0:1];

    integer h;
    reg [TIME_W-1:0] a_rel;
    reg [TIME_W-1:0] b_rel;

    always @(*) begin
        for (h = 0; h < 2; h = h + 1) begin
            a_rel = rel_boundary[(2*h)*TIME_W +: TIME_W];
            b_rel = rel_boundary[(2*h+1)*TIME_W +: TIME_W];
            half_found[h] = use_port[2*h] || use_port[2*h+1];
            if (use_port[2*h] && use_port[2*h+1]) begin
                half_min[h] = signed_less(a_rel, b_rel) ? a_rel : b_rel;
                half_max[h] = signed_less(a_rel, b_rel) ? b_rel : a_rel;
            end else if (use_port[2*h]) begin
                half_min[h] = a_rel;
                half_max[h] = a_rel;
            end else begin
                half_min[h] = b_rel;
                half_max[h] = b_rel;
            end
        end
    end

    always @(posedge clk_core) begin
        pair_found      <= half_found;
        pair_min[0]     <= half_min[0];
        pair_min[1]     <= half_min[1];
        pair_max[0]     <= half_max[0];
        pair_max[1]     <= half_max[1];
        pair_misaligned <= |misaligned;

        earliest_found <= |pair_found;
        any_misaligned <= pair_misaligned;
        if (pair_found == 2'b11) begin
            earliest <= signed_less(pair_min[0], pair_min[1]) ? pair_min[0] : pair_min[1];
            latest   <= signed_less(pair_max[0], pair_max[1]) ? pair_max[1] : pair_max[0];
        end else if (pair_found[0]) begin
            earliest <= pair_min[0];
            latest   <= pair_max[0];
        end else begin
            earliest <= pair_min[1];
            latest   <= pair_max[1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: fire the cutoff
    // ------------------------------------------------------------------------
    // The earliest boundary was taken relative to now six cycles before the
    // epoch register changes, so the lead is widened by those six cycles.
    reg [TIME_W-1:0] lead_ext;
    always @(posedge clk_core)
        lead_ext <= {{(TIME_W-16){1'b0}}, cutoff_lead} + {{(TIME_W-3){1'b0}}, 3'd6};

    wire [TIME_W-1:0] spread = latest - earliest;

    // lead and skew compares, registered before the decision
    reg found;
    reg found_due;
    reg too_skewed;
    always @(posedge clk_core) begin
        found      <= earliest_found;
        found_due  <= earliest_found && signed_less(earliest, lead_ext);
        too_skewed <= (spread > {{(TIME_W-16){1'b0}}, skew_limit}) || any_misaligned;
    end

    // ------------------------------------------------------------------------
    // Skew of each port
    // ------------------------------------------------------------------------
    // The relative boundaries are held two cycles, so they line up with the
    // earliest boundary that was taken from them.
    reg [PORTS*TIME_W-1:0] rel_delay1;
    reg [PORTS*TIME_W-1:0] rel_delay2;
    reg [PORTS-1:0]        use_delay1;
    reg [PORTS-1:0]        use_delay2;
    reg [PORTS-1:0]        misaligned_delay1;
    reg [PORTS-1:0]        misaligned_delay2;
    reg [PORTS*TIME_W-1:0] lateness;
    reg [PORTS-1:0]        port_late;

    integer s;
    always @(*) begin
        for (s = 0; s < PORTS; s = s + 1)
            lateness[s*TIME_W +: TIME_W] = rel_delay2[s*TIME_W +: TIME_W] - earliest;
    end

    always @(posedge clk_core) begin
        rel_delay1        <= rel_boundary;
        rel_delay2        <= rel_delay1;
        use_delay1        <= use_port;
        use_delay2        <= use_delay1;
        misaligned_delay1 <= misaligned;
        misaligned_delay2 <= misaligned_delay1;
        for (s = 0; s < PORTS; s = s + 1)
            port_late[s] <= misaligned_delay2[s] || (use_delay2[s] &&
                            lateness[s*TIME_W +: TIME_W] > {{(TIME_W-16){1'b0}}, skew_limit});
    end

    reg [2:0] holdoff;
    reg       first_check;
    reg [1:0] first_port;

    integer q;
    always @(*) begin
        first_port = 2'd0;
        for (q = PORTS - 1; q >= 0; q = q - 1)
            if (port_sync[q])
                first_port = q[1:0];
    end

    // The timer state is also kept decoded, so each decision below is the
    // AND of three registers: armed is running with the holdoff over, and
    // armed_fire is armed without a first check pending. The skew flags sit
    // with the lateness compares, away from the epoch table, so they take
    // their decision from a copy of armed_fire.
    reg armed;
    reg armed_fire;
    reg armed_fire_skew;

    wire advance   = armed && port_sync_any && found_due;
    wire fire      = armed_fire && port_sync_any && found_due;
    wire skew_fire = armed_fire_skew && port_sync_any && found_due;

    always @(posedge clk_core) begin
        cutoff     <= 1'b0;
        restart    <= 1'b0;
        skew_event <= 1'b0;
        skew_ports <= {PORTS{1'b0}};

        if (rst_core) begin
            running     <= 1'b0;
            cut_frame   <= 48'd0;
            epoch       <= 2'b00;
            epoch_valid <= 4'b0000;
            holdoff     <= 3'd0;
            first_check <= 1'b0;
            armed       <= 1'b0;
            armed_fire  <= 1'b0;
            skew_alarm  <= 1'b0;
        end else begin
            // The invariant of armed puts the advance ahead of the start,
            // stop and holdoff tests, which it excludes.
            if (advance) begin
                // A cutoff already behind us at start is skipped, so no map
                // is promised late.
                cut_frame   <= cut_frame + 48'd1;
                holdoff     <= HOLDOFF;
                first_check <= 1'b0;
                armed       <= 1'b0;
                armed_fire  <= 1'b0;
            end else if (!running) begin
                if (port_sync_any) begin
                    running     <= 1'b1;
                    restart     <= 1'b1;
                    cut_frame   <= port_next_frame[first_port*48 +: 48];
                    epoch_valid <= 4'b0000;
                    holdoff     <= HOLDOFF;
                    first_check <= 1'b1;
                end
                armed      <= 1'b0;
                armed_fire <= 1'b0;
            end else if (!port_sync_any) begin
                // Pulsed on the stop as well, so booking forgets its closed
                // frame at once and no port can join on that stale frame
                // while the start pulse is still on its way. The epochs are
                // forgotten with it, or a marker still on its way would close
                // that frame again after the pulse.
                running     <= 1'b0;
                restart     <= 1'b1;
                epoch_valid <= 4'b0000;
                armed       <= 1'b0;
                armed_fire  <= 1'b0;
            end else if (holdoff != 3'd0) begin
                holdoff    <= holdoff - 3'd1;
                armed      <= (holdoff == 3'd1);
                armed_fire <= (holdoff == 3'd1) && !first_check;
            end else if (found) begin
                first_check <= 1'b0;
                armed_fire  <= 1'b1;
            end

            // cutoff
            if (fire) begin
                cutoff             <= 1'b1;
                epoch_frame[epoch] <= cut_frame;
                epoch_valid[epoch] <= 1'b1;
                epoch              <= {epoch[0], ~epoch[1]};
            end
            if (skew_fire) begin
                skew_alarm <= too_skewed;
                skew_event <= too_skewed;
                skew_ports <= port_late;
            end
        end
    end

    // Copy of armed_fire for the skew flags. It is written as its own
    // decision, which keeps yosys from merging it with armed_fire.
    always @(posedge clk_core) begin
        if (rst_core || advance || !running || !port_sync_any)
            armed_fire_skew <= 1'b0;
        else if (holdoff != 3'd0)
            armed_fire_skew <= (holdoff == 3'd1) && !first_check;
        else if (found)
            armed_fire_skew <= 1'b1;
    end

    // The low bits of cut_frame are counted again for each port, beside its
    // stage 1 compare and away from the epoch table that cut_frame feeds.
    integer c;
    always @(posedge clk_core) begin
        for (c = 0; c < PORTS; c = c + 1) begin
            if (rst_core)
                cut_low[c*16 +: 16] <= 16'd0;
            else if (advance)
                cut_low[c*16 +: 16] <= cut_low[c*16 +: 16] + 16'd1;
            else if (!running && port_sync_any)
                cut_low[c*16 +: 16] <= port_next_frame[first_port*48 +: 16];
        end
    end

endmodule
