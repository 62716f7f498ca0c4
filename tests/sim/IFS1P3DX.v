// ============================================================================
// IFS1P3DX.v : behavioural model of the input I/O register
// ============================================================================

`timescale 1ns / 1ps

// Clock enable SP and asynchronous clear CD, cleared at configuration. The
// register takes the ball value from SAMPLE_NS before its edge, which holds
// while the ball changes at most once in that time. The offset carries the
// whole read window of the SRAM budget, because the models have no clock
// tree. It is the input delay plus setup plus the assumed 0.4 ns skew
// between the clk_sram and clk_sram90 trees (0.926 + 0.317 + 0.4), or with
// IO_FAST_CORNER the input delay less hold and skew (0.876 - 0.258 - 0.4).
module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

`ifdef IO_FAST_CORNER
    localparam real SAMPLE_NS = 0.218;
`else
    localparam real SAMPLE_NS = 1.643;
`endif

    reg  ball_now    = 1'b0;
    reg  ball_before = 1'b0;
    real ball_change = 0.0;

    initial Q = 1'b0;

    always @(D) begin
        ball_before = ball_now;
        ball_now    = D;
        ball_change = $realtime;
    end

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= ($realtime - ball_change >= SAMPLE_NS) ? ball_now : ball_before;
    end

endmodule
