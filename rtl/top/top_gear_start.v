// ============================================================================
// top_gear_start.v : start-up order for an edge clock and its gearing
// ============================================================================

// The divider and the X2 gearing cells leave reset while ECLKSYNCB holds the
// edge clock, so every cell of the side takes the same first eclk edge when
// it starts. The link domain is released last. Runs on the oscillator
// because sclk does not exist until the sequence is done.
module top_gear_start #(
    parameter STEP_CYCLES = 16
) (
    input  wire clk,
    input  wire pll_lock,
    output reg  eclk_stop,
    output reg  div_rst,
    output reg  gear_rst,
    output reg  link_rst
);

    localparam HOLD     = 3'd0;
    localparam DIV_RUN  = 3'd1;
    localparam GEAR_RUN = 3'd2;
    localparam ECLK_RUN = 3'd3;
    localparam READY    = 3'd4;

    wire lock_sync;

    cdc_sync #(.WIDTH(1), .STAGES(2)) u_lock_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (pll_lock),
        .q   (lock_sync)
    );

    reg [2:0] state;
    reg [4:0] count;

    initial begin
        state     = HOLD;
        count     = 5'd0;
        eclk_stop = 1'b1;
        div_rst   = 1'b1;
        gear_rst  = 1'b1;
        link_rst  = 1'b1;
    end

    // step counter
    always @(posedge clk) begin
        if (!lock_sync) begin
            state <= HOLD;
            count <= 5'd0;
        end else if (state != READY) begin
            if (count == STEP_CYCLES[4:0] - 5'd1) begin
                count <= 5'd0;
                state <= state + 3'd1;
            end else begin
                count <= count + 5'd1;
            end
        end
    end

    // Each output is released on entry to its own step and held again in
    // HOLD. The outputs are registers, so no decode glitch reaches ECLKSYNCB
    // or the gearing cells.
    always @(posedge clk) begin
        div_rst   <= (state < DIV_RUN);
        gear_rst  <= (state < GEAR_RUN);
        eclk_stop <= (state < ECLK_RUN);
        link_rst  <= (state < READY);
    end

endmodule
