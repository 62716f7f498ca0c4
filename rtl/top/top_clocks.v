// ============================================================================
// top_clocks.v : PLLs, edge clocks and link clock division
// ============================================================================

// Unused PLL outputs are left open on purpose.
/* verilator lint_off PINCONNECTEMPTY */
module top_clocks (
    input  wire osc_125,

    output wire clk_core,
    output wire clk_sram,
    output wire clk_sram90,
    output wire pll_c_lock,

    output wire clk_tx,
    output wire clk_tx90,
    output wire pll_t_lock,

    output wire eclk_link_l,
    output wire clk_link_l,
    output wire gear_rst_l,
    output wire link_rst_l,

    output wire eclk_link_r,
    output wire clk_link_r,
    output wire gear_rst_r,
    output wire link_rst_r
);

    // ------------------------------------------------------------------------
    // PLL C : core and sram
    // ------------------------------------------------------------------------

    // CLKOS2 lags clk_sram by 1.375 VCO periods (3.056 ns, 165 degrees),
    // one whole step of CPHASE and three eighths of FPHASE. It drives only
    // the SRAM clock balls, and this phase balances the address setup at
    // the devices against the read data setup at the input registers.
    // Every PLL carries the loop filter settings that ecppll writes, because
    // nextpnr otherwise leaves the charge pump current and filter at zero.
    (* LOC = "EHXPLL_LL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (25),
        .CLKFB_DIV     (18),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (2),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (3),
        .CLKOS_CPHASE  (2),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (3),
        .CLKOS2_CPHASE (3),
        .CLKOS2_FPHASE (3)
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
        .CLKOS        (clk_sram),
        .CLKOS2       (clk_sram90),
        .CLKOS3       (),
        .LOCK         (pll_c_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // PLL T : RGMII transmit
    // ------------------------------------------------------------------------

    (* LOC = "EHXPLL_LR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (1),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (2),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (5),
        .CLKOS_CPHASE  (3),
        .CLKOS_FPHASE  (2)
    ) u_pll_t (
        .CLKI         (osc_125),
        .CLKFB        (clk_tx),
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
        .CLKOP        (clk_tx),
        .CLKOS        (clk_tx90),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_t_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Link sides
    // ------------------------------------------------------------------------

    wire pll_l_out;
    wire pll_l_lock;
    wire pll_r_out;
    wire pll_r_lock;

    // VCO 600 MHz, 300 MHz out
    (* LOC = "EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (12),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0)
    ) u_pll_l (
        .CLKI         (osc_125),
        .CLKFB        (pll_l_out),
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
        .CLKOP        (pll_l_out),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_l_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    (* LOC = "EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (12),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0)
    ) u_pll_r (
        .CLKI         (osc_125),
        .CLKFB        (pll_r_out),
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
        .CLKOP        (pll_r_out),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_r_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    top_link_clock u_link_l (
        .osc_125  (osc_125),
        .pll_out  (pll_l_out),
        .pll_lock (pll_l_lock),
        .eclk     (eclk_link_l),
        .sclk     (clk_link_l),
        .gear_rst (gear_rst_l),
        .link_rst (link_rst_l)
    );

    top_link_clock u_link_r (
        .osc_125  (osc_125),
        .pll_out  (pll_r_out),
        .pll_lock (pll_r_lock),
        .eclk     (eclk_link_r),
        .sclk     (clk_link_r),
        .gear_rst (gear_rst_r),
        .link_rst (link_rst_r)
    );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
