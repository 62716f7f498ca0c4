// ============================================================================
// OFS1P3BX.v : behavioural model of the output I/O register with preset
// ============================================================================

`timescale 1ns / 1ps

// Clock enable SP and asynchronous preset PD, set at configuration. Q is the
// ball, one output delay behind the register, as in OFS1P3DX. The maximum
// is that of the drive enable path through PADDT (3.058 ns), because this
// cell also drives the tristate of the SRAM data pins.
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

`ifdef IO_FAST_CORNER
    localparam real OUT_NS = 2.854;
`else
    localparam real OUT_NS = 3.058;
`endif

    reg held   = 1'b1;
    reg launch = 1'b1;

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            held <= 1'b1;
        else if (SP)
            held <= D;
    end

    always @(posedge SCLK or posedge PD) begin
        launch = PD ? 1'b1 : (SP ? D : held);
        #(OUT_NS) Q = launch;
    end

endmodule
