// ============================================================================
// ODDRX1F.v : behavioural model of the 2:1 output DDR register
// ============================================================================

`timescale 1ns / 1ps

// D0 is sent in the high half of the period after the taking edge and D1 in
// the low half that follows. Q is the ball, one output delay behind the
// register (2.609 ns, or 2.575 ns with IO_FAST_CORNER, from the speed 8
// ODDRX1F, IOLOGIC wire and LVCMOS25 buffer). Each half is launched by its
// own process, so the delay may exceed a half period but not a whole one.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

`ifdef IO_FAST_CORNER
    localparam real OUT_NS = 2.575;
`else
    localparam real OUT_NS = 2.609;
`endif

    reg second      = 1'b0;
    reg launch_high = 1'b0;
    reg launch_low  = 1'b0;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            second <= 1'b0;
        else
            second <= D1;
    end

    always @(posedge SCLK) begin
        launch_high = RST ? 1'b0 : D0;
        #(OUT_NS) Q = launch_high;
    end

    always @(negedge SCLK) begin
        launch_low = RST ? 1'b0 : second;
        #(OUT_NS) Q = launch_low;
    end

endmodule
