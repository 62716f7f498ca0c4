// ============================================================================
// top_link_clock.v : one side's edge clock, sclk and start-up order
// ============================================================================

module top_link_clock (
    input  wire osc_125,
    input  wire pll_out,
    input  wire pll_lock,
    output wire eclk,
    output wire sclk,
    output wire gear_rst,
    output wire link_rst
);

    wire eclk_stop;
    wire div_rst;

    ECLKSYNCB u_eclksync (
        .ECLKI (pll_out),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) u_clkdiv (
        .CLKI    (eclk),
        .RST     (div_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

    top_gear_start u_start (
        .clk       (osc_125),
        .pll_lock  (pll_lock),
        .eclk_stop (eclk_stop),
        .div_rst   (div_rst),
        .gear_rst  (gear_rst),
        .link_rst  (link_rst)
    );

endmodule
