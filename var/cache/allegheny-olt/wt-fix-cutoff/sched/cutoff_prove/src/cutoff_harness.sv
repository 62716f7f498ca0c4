// ============================================================================
// cutoff_harness.sv : decoded cutoff timer state against its definitions
// ============================================================================

// Every input of the timer is free, except that port_sync_any is the OR of
// port_sync, as sched_top registers both from the same trackers. The
// properties hold the decoded registers and the copies to the state they
// stand for, so every decision equals the undecoded one in every cycle.
module cutoff_harness #(
    parameter PORTS    = 4,
    parameter TIME_W   = 24,
    parameter PERIOD_W = 16
) (
    input wire                      clk_core,
    input wire                      any_rst,
    input wire [TIME_W-1:0]         any_now,
    input wire [15:0]               any_lead,
    input wire [15:0]               any_skew_limit,
    input wire [PORTS-1:0]          any_sync,
    input wire [PORTS*48-1:0]       any_next_frame,
    input wire [PORTS*TIME_W-1:0]   any_next_boundary,
    input wire [PORTS*PERIOD_W-1:0] any_period,
    input wire [1:0]                any_lookup_epoch
);

    reg started = 1'b0;
    always @(posedge clk_core)
        started <= 1'b1;

    wire rst_core = !started || any_rst;

    // ========================================================================
    // Design
    // ========================================================================
    wire             running;
    wire             restart;
    wire [47:0]      cut_frame;
    wire [1:0]       epoch;
    wire             cutoff;
    wire             lookup_valid;
    wire [47:0]      lookup_frame;
    wire             skew_alarm;
    wire             skew_event;
    wire [PORTS-1:0] skew_ports;

    sched_cutoff #(
        .PORTS    (PORTS),
        .TIME_W   (TIME_W),
        .PERIOD_W (PERIOD_W)
    ) dut (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .now                (any_now),
        .cutoff_lead        (any_lead),
        .skew_limit         (any_skew_limit),
        .port_sync          (any_sync),
        .port_sync_any      (|any_sync),
        .port_next_frame    (any_next_frame),
        .port_next_boundary (any_next_boundary),
        .port_period        (any_period),
        .running            (running),
        .restart            (restart),
        .cut_frame          (cut_frame),
        .epoch              (epoch),
        .cutoff             (cutoff),
        .lookup_epoch       (any_lookup_epoch),
        .lookup_valid       (lookup_valid),
        .lookup_frame       (lookup_frame),
        .skew_alarm         (skew_alarm),
        .skew_event         (skew_event),
        .skew_ports         (skew_ports)
    );

    // ========================================================================
    // Design state seen by the properties
    // ========================================================================
    // Left undriven here. The proof script connects each probe to the
    // flattened design signal, because yosys does not resolve hierarchical
    // references.
    (* keep *) wire [2:0]        holdoff;
    (* keep *) wire              first_check;
    (* keep *) wire              found;
    (* keep *) wire              found_due;
    (* keep *) wire              armed;
    (* keep *) wire              armed_fire;
    (* keep *) wire              armed_fire_skew;
    (* keep *) wire [PORTS*16-1:0] cut_low;
    (* keep *) wire [TIME_W-1:0] earliest;
    (* keep *) wire [TIME_W-1:0] lead_ext;

    // the undecoded lead compare
    reg            due;
    reg [TIME_W-1:0] lead_gap;
    always @(*)
        lead_gap = earliest - lead_ext;
    always @(posedge clk_core)
        due <= lead_gap[TIME_W-1];

    // ========================================================================
    // Properties
    // ========================================================================
    reg past_two = 1'b0;
    always @(posedge clk_core)
        past_two <= started;

    integer i;
    always @(*) begin
        if (started) begin
            assert (armed == (running && holdoff == 3'd0));
            assert (armed_fire == (running && holdoff == 3'd0 && !first_check));
            assert (armed_fire_skew == armed_fire);
            for (i = 0; i < PORTS; i = i + 1)
                assert (cut_low[i*16 +: 16] == cut_frame[15:0]);
        end
        if (past_two)
            assert (found_due == (found && due));
    end

endmodule
