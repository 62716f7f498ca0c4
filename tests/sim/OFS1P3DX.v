// ============================================================================
// OFS1P3DX.v : behavioural model of the output I/O register
// ============================================================================

`timescale 1ns / 1ps

// Clock enable SP and asynchronous clear CD, cleared at configuration. Q is
// the ball, one output delay behind the register. The delay is the speed 8
// figure of OREG, IOLOGIC wire and LVCMOS25 buffer (2.884 ns), or its
// minimum (2.854 ns) with IO_FAST_CORNER. The launch waits in its own
// process, because an intra-assignment delay does not act as a transport
// delay under Verilator. The clock period must exceed the delay.
module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

`ifdef IO_FAST_CORNER
    localparam real OUT_NS = 2.854;
`else
    localparam real OUT_NS = 2.884;
`endif

    reg held   = 1'b0;
    reg launch = 1'b0;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            held <= 1'b0;
        else if (SP)
            held <= D;
    end

    always @(posedge SCLK or posedge CD) begin
        launch = CD ? 1'b0 : (SP ? D : held);
        #(OUT_NS) Q = launch;
    end

endmodule
