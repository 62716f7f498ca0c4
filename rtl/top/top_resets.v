// ============================================================================
// top_resets.v : per-domain reset synchronizers
// ============================================================================

module top_resets (
    input  wire clk_core,
    input  wire clk_sram,
    input  wire clk_link_l,
    input  wire clk_link_r,
    input  wire clk_tx,
    input  wire clk_rx0,
    input  wire clk_rx1,

    input  wire pll_c_lock,
    input  wire pll_t_lock,
    input  wire link_rst_l,
    input  wire link_rst_r,

    output wire rst_core,
    output wire rst_sram,
    output wire rst_link_l,
    output wire rst_link_r,
    output wire rst_tx,
    output wire rst_rx0,
    output wire rst_rx1,
    output wire rx0_active,
    output wire rx1_active
);

    // ------------------------------------------------------------------------
    // PLL-fed domains
    // ------------------------------------------------------------------------

    reset_sync #(.STAGES(3)) u_core   (.clk(clk_core),   .arst(!pll_c_lock), .rst(rst_core));
    reset_sync #(.STAGES(3)) u_sram   (.clk(clk_sram),   .arst(!pll_c_lock), .rst(rst_sram));
    reset_sync #(.STAGES(3)) u_tx     (.clk(clk_tx),     .arst(!pll_t_lock), .rst(rst_tx));
    reset_sync #(.STAGES(3)) u_link_l (.clk(clk_link_l), .arst(link_rst_l),  .rst(rst_link_l));
    reset_sync #(.STAGES(3)) u_link_r (.clk(clk_link_r), .arst(link_rst_r),  .rst(rst_link_r));

    // ------------------------------------------------------------------------
    // PHY receive clocks
    // ------------------------------------------------------------------------

    // The detectors run on clk_core, so a receive domain is also held while
    // PLL C is unlocked, when the detector itself cannot be trusted.
    top_clock_activity u_rx0_activity (
        .clk_watch (clk_rx0),
        .clk_mon   (clk_core),
        .active    (rx0_active)
    );

    top_clock_activity u_rx1_activity (
        .clk_watch (clk_rx1),
        .clk_mon   (clk_core),
        .active    (rx1_active)
    );

    reset_sync #(.STAGES(3)) u_rx0 (.clk(clk_rx0), .arst(!rx0_active || !pll_c_lock), .rst(rst_rx0));
    reset_sync #(.STAGES(3)) u_rx1 (.clk(clk_rx1), .arst(!rx1_active || !pll_c_lock), .rst(rst_rx1));

endmodule
