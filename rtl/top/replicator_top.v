// ============================================================================
// replicator_top.v : device top level, I/O cells and clocking
// ============================================================================

module replicator_top (
    input  wire        osc_125,

    input  wire        rgmii0_rxc,
    input  wire        rgmii0_rx_ctl,
    input  wire [3:0]  rgmii0_rxd,
    output wire        rgmii0_txc,
    output wire        rgmii0_tx_ctl,
    output wire [3:0]  rgmii0_txd,

    input  wire        rgmii1_rxc,
    input  wire        rgmii1_rx_ctl,
    input  wire [3:0]  rgmii1_rxd,
    output wire        rgmii1_txc,
    output wire        rgmii1_tx_ctl,
    output wire [3:0]  rgmii1_txd,

    output wire [1:0]  phy_rst_n,
    output wire [1:0]  phy_mdc,
    inout  wire [1:0]  phy_mdio,
    output wire        cpu_irq_n,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,

    output wire        flash_cs_n,
    inout  wire [3:0]  flash_io,

    output wire [3:0]  link_clk_p,
    output wire [11:0] link_data_p,
    input  wire [3:0]  link_ret_p,

    output wire [1:0]  sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [71:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire [7:0]  sram_bw_n
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk_core;
    wire clk_sram;
    wire clk_sram90;
    wire clk_tx;
    wire clk_tx90;
    wire clk_link_l;
    wire clk_link_r;
    wire eclk_link_l;
    wire eclk_link_r;
    wire clk_rx0 = rgmii0_rxc;
    wire clk_rx1 = rgmii1_rxc;

    wire pll_c_lock;
    wire pll_t_lock;
    wire gear_rst_l;
    wire gear_rst_r;
    wire link_rst_l;
    wire link_rst_r;

    wire rst_core;
    wire rst_sram;
    wire rst_link_l;
    wire rst_link_r;
    wire rst_tx;
    wire rst_rx0;
    wire rst_rx1;
    wire rx0_active;
    wire rx1_active;

    top_clocks u_clocks (
        .osc_125     (osc_125),
        .clk_core    (clk_core),
        .clk_sram    (clk_sram),
        .clk_sram90  (clk_sram90),
        .pll_c_lock  (pll_c_lock),
        .clk_tx      (clk_tx),
        .clk_tx90    (clk_tx90),
        .pll_t_lock  (pll_t_lock),
        .eclk_link_l (eclk_link_l),
        .clk_link_l  (clk_link_l),
        .gear_rst_l  (gear_rst_l),
        .link_rst_l  (link_rst_l),
        .eclk_link_r (eclk_link_r),
        .clk_link_r  (clk_link_r),
        .gear_rst_r  (gear_rst_r),
        .link_rst_r  (link_rst_r)
    );

    top_resets u_resets (
        .clk_core   (clk_core),
        .clk_sram   (clk_sram),
        .clk_link_l (clk_link_l),
        .clk_link_r (clk_link_r),
        .clk_tx     (clk_tx),
        .clk_rx0    (clk_rx0),
        .clk_rx1    (clk_rx1),
        .pll_c_lock (pll_c_lock),
        .pll_t_lock (pll_t_lock),
        .link_rst_l (link_rst_l),
        .link_rst_r (link_rst_r),
        .rst_core   (rst_core),
        .rst_sram   (rst_sram),
        .rst_link_l (rst_link_l),
        .rst_link_r (rst_link_r),
        .rst_tx     (rst_tx),
        .rst_rx0    (rst_rx0),
        .rst_rx1    (rst_rx1),
        .rx0_active (rx0_active),
        .rx1_active (rx1_active)
    );

    // ------------------------------------------------------------------------
    // Uplinks
    // ------------------------------------------------------------------------

    wire [3:0] rx0_data_rise;
    wire [3:0] rx0_data_fall;
    wire       rx0_ctl_rise;
    wire       rx0_ctl_fall;
    wire [3:0] rx1_data_rise;
    wire [3:0] rx1_data_fall;
    wire       rx1_ctl_rise;
    wire       rx1_ctl_fall;
    wire [3:0] tx0_data_rise;
    wire [3:0] tx0_data_fall;
    wire       tx0_ctl_rise;
    wire       tx0_ctl_fall;
    wire [3:0] tx1_data_rise;
    wire [3:0] tx1_data_fall;
    wire       tx1_ctl_rise;
    wire       tx1_ctl_fall;

    top_rgmii_io u_rgmii0 (
        .clk_rx       (clk_rx0),
        .rx_data_rise (rx0_data_rise),
        .rx_data_fall (rx0_data_fall),
        .rx_ctl_rise  (rx0_ctl_rise),
        .rx_ctl_fall  (rx0_ctl_fall),
        .clk_tx       (clk_tx),
        .clk_tx90     (clk_tx90),
        .tx_data_rise (tx0_data_rise),
        .tx_data_fall (tx0_data_fall),
        .tx_ctl_rise  (tx0_ctl_rise),
        .tx_ctl_fall  (tx0_ctl_fall),
        .pad_rxd      (rgmii0_rxd),
        .pad_rx_ctl   (rgmii0_rx_ctl),
        .pad_txc      (rgmii0_txc),
        .pad_txd      (rgmii0_txd),
        .pad_tx_ctl   (rgmii0_tx_ctl)
    );

    top_rgmii_io u_rgmii1 (
        .clk_rx       (clk_rx1),
        .rx_data_rise (rx1_data_rise),
        .rx_data_fall (rx1_data_fall),
        .rx_ctl_rise  (rx1_ctl_rise),
        .rx_ctl_fall  (rx1_ctl_fall),
        .clk_tx       (clk_tx),
        .clk_tx90     (clk_tx90),
        .tx_data_rise (tx1_data_rise),
        .tx_data_fall (tx1_data_fall),
        .tx_ctl_rise  (tx1_ctl_rise),
        .tx_ctl_fall  (tx1_ctl_fall),
        .pad_rxd      (rgmii1_rxd),
        .pad_rx_ctl   (rgmii1_rx_ctl),
        .pad_txc      (rgmii1_txc),
        .pad_txd      (rgmii1_txd),
        .pad_tx_ctl   (rgmii1_tx_ctl)
    );

    // ------------------------------------------------------------------------
    // MAC links
    // ------------------------------------------------------------------------

    wire [11:0] link0_lanes;
    wire [11:0] link1_lanes;
    wire [11:0] link2_lanes;
    wire [11:0] link3_lanes;
    wire [3:0]  link0_return;
    wire [3:0]  link1_return;
    wire [3:0]  link2_return;
    wire [3:0]  link3_return;

    top_link_io u_link0 (
        .eclk           (eclk_link_l),
        .sclk           (clk_link_l),
        .gear_rst       (gear_rst_l),
        .lanes          (link0_lanes),
        .return_samples (link0_return),
        .pad_clk        (link_clk_p[0]),
        .pad_data       (link_data_p[2:0]),
        .pad_return     (link_ret_p[0])
    );

    top_link_io u_link1 (
        .eclk           (eclk_link_l),
        .sclk           (clk_link_l),
        .gear_rst       (gear_rst_l),
        .lanes          (link1_lanes),
        .return_samples (link1_return),
        .pad_clk        (link_clk_p[1]),
        .pad_data       (link_data_p[5:3]),
        .pad_return     (link_ret_p[1])
    );

    top_link_io u_link2 (
        .eclk           (eclk_link_r),
        .sclk           (clk_link_r),
        .gear_rst       (gear_rst_r),
        .lanes          (link2_lanes),
        .return_samples (link2_return),
        .pad_clk        (link_clk_p[2]),
        .pad_data       (link_data_p[8:6]),
        .pad_return     (link_ret_p[2])
    );

    top_link_io u_link3 (
        .eclk           (eclk_link_r),
        .sclk           (clk_link_r),
        .gear_rst       (gear_rst_r),
        .lanes          (link3_lanes),
        .return_samples (link3_return),
        .pad_clk        (link_clk_p[3]),
        .pad_data       (link_data_p[11:9]),
        .pad_return     (link_ret_p[3])
    );

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------

    wire [18:0] core_sram_addr;
    wire        core_sram_ce_n;
    wire        core_sram_we_n;
    wire        core_sram_adv_ld_n;
    wire        core_sram_oe_n;
    wire [7:0]  core_sram_bw_n;
    wire [71:0] core_sram_dq_out;
    wire [7:0]  core_sram_dq_oe;
    wire [71:0] core_sram_dq_in;

    top_sram_io u_sram_io (
        .clk_sram      (clk_sram),
        .rst_sram      (rst_sram),
        .clk_sram90    (clk_sram90),
        .sram_addr     (core_sram_addr),
        .sram_ce_n     (core_sram_ce_n),
        .sram_we_n     (core_sram_we_n),
        .sram_adv_ld_n (core_sram_adv_ld_n),
        .sram_oe_n     (core_sram_oe_n),
        .sram_bw_n     (core_sram_bw_n),
        .sram_dq_out   (core_sram_dq_out),
        .sram_dq_oe    (core_sram_dq_oe),
        .sram_dq_in    (core_sram_dq_in),
        .pad_clk       (sram_clk),
        .pad_addr      (sram_addr),
        .pad_ce_n      (sram_ce_n),
        .pad_we_n      (sram_we_n),
        .pad_adv_ld_n  (sram_adv_ld_n),
        .pad_oe_n      (sram_oe_n),
        .pad_bw_n      (sram_bw_n),
        .pad_dq        (sram_dq)
    );

    // ------------------------------------------------------------------------
    // Register port and flash
    // ------------------------------------------------------------------------

    wire [3:0] qspi_io_out;
    wire [3:0] qspi_io_oe;
    wire       flash_clk;
    wire [3:0] flash_io_out;
    wire [3:0] flash_io_oe;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_tristate
            assign qspi_io[i]  = qspi_io_oe[i]  ? qspi_io_out[i]  : 1'bz;
            assign flash_io[i] = flash_io_oe[i] ? flash_io_out[i] : 1'bz;
        end
    endgenerate

    wire [1:0] phy_mdio_out;
    wire [1:0] phy_mdio_oe;

    assign phy_mdio[0] = phy_mdio_oe[0] ? phy_mdio_out[0] : 1'bz;
    assign phy_mdio[1] = phy_mdio_oe[1] ? phy_mdio_out[1] : 1'bz;

    // The flash clock has no user pin. USRMCLK hands CCLK to the fabric
    // once configuration is done.
    USRMCLK u_usrmclk (
        .USRMCLKI  (flash_clk),
        .USRMCLKTS (1'b0)
    );

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    replicator_core u_core (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .clk_sram      (clk_sram),
        .rst_sram      (rst_sram),
        .clk_link_l    (clk_link_l),
        .rst_link_l    (rst_link_l),
        .clk_link_r    (clk_link_r),
        .rst_link_r    (rst_link_r),
        .clk_tx        (clk_tx),
        .rst_tx        (rst_tx),
        .clk_rx0       (clk_rx0),
        .rst_rx0       (rst_rx0),
        .clk_rx1       (clk_rx1),
        .rst_rx1       (rst_rx1),
        .rx0_data_rise (rx0_data_rise),
        .rx0_data_fall (rx0_data_fall),
        .rx0_ctl_rise  (rx0_ctl_rise),
        .rx0_ctl_fall  (rx0_ctl_fall),
        .rx1_data_rise (rx1_data_rise),
        .rx1_data_fall (rx1_data_fall),
        .rx1_ctl_rise  (rx1_ctl_rise),
        .rx1_ctl_fall  (rx1_ctl_fall),
        .tx0_data_rise (tx0_data_rise),
        .tx0_data_fall (tx0_data_fall),
        .tx0_ctl_rise  (tx0_ctl_rise),
        .tx0_ctl_fall  (tx0_ctl_fall),
        .tx1_data_rise (tx1_data_rise),
        .tx1_data_fall (tx1_data_fall),
        .tx1_ctl_rise  (tx1_ctl_rise),
        .tx1_ctl_fall  (tx1_ctl_fall),
        .rx_clock_ok   ({rx1_active, rx0_active}),
        .phy_rst_n     (phy_rst_n),
        .phy_mdc       (phy_mdc),
        .phy_mdio_in   (phy_mdio),
        .phy_mdio_out  (phy_mdio_out),
        .phy_mdio_oe   (phy_mdio_oe),
        .cpu_irq_n     (cpu_irq_n),
        .link0_lanes   (link0_lanes),
        .link1_lanes   (link1_lanes),
        .link2_lanes   (link2_lanes),
        .link3_lanes   (link3_lanes),
        .link0_return  (link0_return),
        .link1_return  (link1_return),
        .link2_return  (link2_return),
        .link3_return  (link3_return),
        .sram_addr     (core_sram_addr),
        .sram_ce_n     (core_sram_ce_n),
        .sram_we_n     (core_sram_we_n),
        .sram_adv_ld_n (core_sram_adv_ld_n),
        .sram_oe_n     (core_sram_oe_n),
        .sram_bw_n     (core_sram_bw_n),
        .sram_dq_out   (core_sram_dq_out),
        .sram_dq_oe    (core_sram_dq_oe),
        .sram_dq_in    (core_sram_dq_in),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io_in    (qspi_io),
        .qspi_io_out   (qspi_io_out),
        .qspi_io_oe    (qspi_io_oe),
        .flash_clk     (flash_clk),
        .flash_cs_n    (flash_cs_n),
        .flash_io_in   (flash_io),
        .flash_io_out  (flash_io_out),
        .flash_io_oe   (flash_io_oe)
    );

endmodule
