// ============================================================================
// golden_top.v : fallback image, register port and flash only
// ============================================================================

// The register port drives the units of the primary image, which this image
// does not contain. Those outputs are left open on purpose.
/* verilator lint_off PINCONNECTEMPTY */
module golden_top (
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
    // Core clock and reset
    // ------------------------------------------------------------------------

    wire clk_core;
    wire pll_c_lock;
    wire rst_core;

    // PLL C of the primary image with only its core output
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (25),
        .CLKFB_DIV     (18),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (2),
        .CLKOP_FPHASE  (0)
    ) u_pll_c (
        .CLKI         (osc_125),
        .CLKFB        (clk_core),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_core),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_c_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    reset_sync #(.STAGES(3)) u_core_reset (.clk(clk_core), .arst(!pll_c_lock), .rst(rst_core));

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

    USRMCLK u_usrmclk (
        .USRMCLKI  (flash_clk),
        .USRMCLKTS (1'b0)
    );

    // Every domain but the core is absent, so it reads as held in reset
    regs_top #(.FALLBACK(1)) u_regs (
        .clk_core                   (clk_core),
        .rst_core                   (rst_core),
        .qspi_sck                   (qspi_sck),
        .qspi_cs_n                  (qspi_cs_n),
        .qspi_io_in                 (qspi_io),
        .qspi_io_out                (qspi_io_out),
        .qspi_io_oe                 (qspi_io_oe),
        .status_resets              (6'b111111),
        .status_locks               ({3'b000, pll_c_lock}),
        .cpu_irq_n                  (cpu_irq_n),
        .uplink_enable              (),
        .uplink_rx_clock            (2'b00),
        .uplink_mb_write            (),
        .uplink_mb_address          (),
        .uplink_mb_data             (),
        .uplink_mb_start            (),
        .uplink_mb_length           (),
        .uplink_mb_busy             (2'b00),
        .uplink_mb_done             (2'b00),
        .uplink_mb_refused          (2'b00),
        .uplink_good_frame          (2'b00),
        .uplink_good_bytes          (22'd0),
        .uplink_fcs_error           (2'b00),
        .uplink_length_error        (2'b00),
        .uplink_overflow            (2'b00),
        .classifier_cmd_valid       (),
        .classifier_cmd_ready       (1'b0),
        .classifier_cmd_op          (),
        .classifier_cmd_vid         (),
        .classifier_cmd_da          (),
        .classifier_cmd_group       (),
        .classifier_cmd_done        (1'b0),
        .classifier_cmd_status      (4'd0),
        .classifier_cmd_found_group (12'd0),
        .classifier_entries         (13'd0),
        .classifier_overflow_used   (5'd0),
        .classifier_insert_moves    (9'd0),
        .classifier_no_group        (1'b0),
        .classifier_no_member       (1'b0),
        .buffer_free_slots          (12'd0),
        .buffer_low_water           (12'd0),
        .buffer_low_water_clear     (),
        .buffer_slot_exhausted      (1'b0),
        .buffer_parity_error        (1'b0),
        .buffer_ref_error           (1'b0),
        .buffer_stat_counts         (32'd0),
        .lists_cmd_valid            (),
        .lists_cmd_ready            (1'b0),
        .lists_cmd_op               (),
        .lists_cmd_port             (),
        .lists_cmd_onu              (),
        .lists_cmd_group            (),
        .lists_cmd_done             (1'b0),
        .lists_cmd_status           (4'd0),
        .lists_cmd_members          (8'd0),
        .lists_fanout_limit         (),
        .lists_pool_free            (52'd0),
        .sched_frame_budget         (),
        .sched_cutoff_lead          (),
        .sched_skew_limit           (),
        .sched_skew_event           (4'd0),
        .sched_skew_last            (1'b0),
        .sched_sync_state           (12'd0),
        .sched_period               (64'd0),
        .sched_last_frame           (192'd0),
        .sched_map_sent             (4'd0),
        .sched_late_map             (4'd0),
        .sched_sync_loss            (4'd0),
        .sched_no_frame             (4'd0),
        .sched_out_of_sync          (4'd0),
        .sched_epoch_mismatch       (1'b0),
        .sched_list_overflow        (4'd0),
        .sched_stall_flush          (4'd0),
        .keys_stage_write           (),
        .keys_stage_word            (),
        .keys_stage_data            (),
        .keys_cmd_valid             (),
        .keys_cmd_ready             (4'd0),
        .keys_cmd_op                (),
        .keys_cmd_onu               (),
        .keys_cmd_frame             (),
        .keys_cmd_done              (4'd0),
        .keys_cmd_status            (8'd0),
        .keys_cmd_armed             (4'd0),
        .keys_cmd_current           (4'd0),
        .keys_armed_count           (36'd0),
        .keys_check_error           (4'd0),
        .framer_ks_error            (4'd0),
        .onu_host_valid             (),
        .onu_host_write             (),
        .onu_host_onu               (),
        .onu_host_wdata             (),
        .onu_host_done              (4'd0),
        .onu_host_rdata             (128'd0),
        .link_enable                (),
        .link_resync                (),
        .link_state                 (8'd0),
        .link_phase                 (8'd0),
        .link_credits               (40'd0),
        .link_session               (32'd0),
        .link_acked                 (4'd0),
        .link_copy_sent             (4'd0),
        .link_copy_bytes            (44'd0),
        .link_flush_sent            (4'd0),
        .link_code_error            (4'd0),
        .link_mac_status            (32'd0),
        .link_underrun              (4'd0),
        .link_underrun_event        (4'd0),
        .flash_clk                  (flash_clk),
        .flash_cs_n                 (flash_cs_n),
        .flash_io_in                (flash_io),
        .flash_io_out               (flash_io_out),
        .flash_io_oe                (flash_io_oe),
        .phy_mdc                    (),
        .phy_mdio_in                (2'b11),
        .phy_mdio_out               (),
        .phy_mdio_oe                ()
    );

    // ------------------------------------------------------------------------
    // Safe levels on every other pin
    // ------------------------------------------------------------------------

    // PHYs held in reset, management released
    assign phy_rst_n     = 2'b00;
    assign phy_mdc       = 2'b00;
    assign phy_mdio      = 2'bzz;
    assign rgmii0_txc    = 1'b0;
    assign rgmii0_tx_ctl = 1'b0;
    assign rgmii0_txd    = 4'd0;
    assign rgmii1_txc    = 1'b0;
    assign rgmii1_tx_ctl = 1'b0;
    assign rgmii1_txd    = 4'd0;

    // Links carry no forwarded clock, so the MAC sees every port down
    assign link_clk_p  = 4'd0;
    assign link_data_p = 12'd0;

    // SRAM deselected and its outputs disabled. OE is asynchronous on the
    // device, so the bus stays released although no clock is sent.
    assign sram_clk      = 2'b00;
    assign sram_addr     = 19'd0;
    assign sram_dq       = {72{1'bz}};
    assign sram_ce_n     = 1'b1;
    assign sram_we_n     = 1'b1;
    assign sram_adv_ld_n = 1'b0;
    assign sram_oe_n     = 1'b1;
    assign sram_bw_n     = 8'hFF;

    wire unused = &{1'b0, rgmii0_rxc, rgmii0_rx_ctl, rgmii0_rxd, rgmii1_rxc, rgmii1_rx_ctl,
                    rgmii1_rxd, phy_mdio, link_ret_p, sram_dq};

endmodule

/* verilator lint_on PINCONNECTEMPTY */
