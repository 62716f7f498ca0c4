// ============================================================================
// deep_enable.v : register enable behind a wide XOR and a reset
// ============================================================================

// The enable of hold folds 256 register bits and the reset, so no mapping
// into four-input LUTs is shallower than five levels.
module deep_enable (
    input  wire         clk,
    input  wire         rst,
    input  wire [255:0] terms,
    input  wire [7:0]   d,
    output reg  [7:0]   hold
);

    reg [255:0] stage;

    always @(posedge clk)
        stage <= terms;

    always @(posedge clk)
        if (!rst && ^stage)
            hold <= d;

endmodule
