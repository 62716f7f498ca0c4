// ============================================================================
// gear_start_stopped.v : start-up order with gearing released while stopped
// ============================================================================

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

    localparam HOLD     = 2'd0;
    localparam DIV_RUN  = 2'd1;
    localparam GEAR_RUN = 2'd2;
    localparam READY    = 2'd3;

    wire lock_sync;

    cdc_sync #(.WIDTH(1), .STAGES(2)) u_lock_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (pll_lock),
        .q   (lock_sync)
    );

    reg [1:0] state;
    reg [4:0] count;

    initial begin
        state     = HOLD;
        count     = 5'd0;
        eclk_stop = 1'b1;
        div_rst   = 1'b1;
        gear_rst  = 1'b1;
        link_rst  = 1'b1;
    end

    always @(posedge clk) begin
        if (!lock_sync) begin
            state <= HOLD;
            count <= 5'd0;
        end else if (state != READY) begin
            if (count == STEP_CYCLES[4:0] - 5'd1) begin
                count <= 5'd0;
                state <= state + 2'd1;
            end else begin
                count <= count + 5'd1;
            end
        end

        eclk_stop <= (state != READY);
        div_rst   <= (state == HOLD);
        gear_rst  <= (state == HOLD) || (state == DIV_RUN);
        link_rst  <= (state != READY);
    end

endmodule
