// ============================================================================
// EHXPLLL.v : behavioural model of the ECP5 PLL
// ============================================================================

`timescale 1ns / 1ps

// Output periods follow from the measured CLKI period and the dividers, with
// CLKOP aligned to CLKI as the feedback path makes it. Each other output
// starts its CPHASE + FPHASE / 8 less that of CLKOP in VCO periods after
// CLKOP, as in ecppll, where an unshifted output has the CPHASE of CLKOP.
// Lock takes LOCK_EDGES steady input periods and drops when CLKI stops for
// four periods.
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_EDGES       = 16
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Feedback divider seen by the VCO
    localparam FB_OUT_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                            (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                            (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    localparam real OP_STEPS  = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
    localparam real OS_STEPS  = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
    localparam real OS2_STEPS = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    localparam real OS3_STEPS = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;

    real    input_period = 0.0;
    real    last_edge    = -1.0;
    real    vco_period   = 0.0;
    integer steady       = 0;
    integer generation   = 0;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // LOCK is unknown for the first picosecond, as an unconfigured PLL is,
    // so the reset synchronizers behind it see a clean assertion edge.
    initial begin
        #0.001 LOCK = 1'b0;
    end

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Input period and lock
    // ------------------------------------------------------------------------

    real period_now;

    always @(posedge CLKI) begin
        if (last_edge >= 0.0) begin
            period_now = $realtime - last_edge;
            if (input_period > 0.0 && period_now > 0.99 * input_period && period_now < 1.01 * input_period)
                steady = steady + 1;
            else
                steady = 0;
            input_period = period_now;
        end
        last_edge = $realtime;

        if (!LOCK && !RST && steady >= LOCK_EDGES) begin
            vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FB_OUT_DIV);
            generation = generation + 1;
            LOCK = 1'b1;
        end
    end

    always @(posedge RST) begin
        LOCK   = 1'b0;
        steady = 0;
    end

    // Loss of the reference
    always begin
        #5;
        if (LOCK && ($realtime - last_edge) > 4.0 * input_period) begin
            LOCK   = 1'b0;
            steady = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Output generators
    // ------------------------------------------------------------------------

    // Each generator restarts at every lock, offset from CLKOP by its phase.
    always @(posedge LOCK) begin : gen_op
        integer run;
        real    half;
        run  = generation;
        half = vco_period * CLKOP_DIV / 2.0;
        while (LOCK && run == generation && CLKOP_ENABLE == "ENABLED") begin
            CLKOP = 1'b1; #(half);
            CLKOP = 1'b0; #(half);
        end
        CLKOP = 1'b0;
    end

    always @(posedge LOCK) begin : gen_os
        integer run;
        real    half;
        run  = generation;
        half = vco_period * CLKOS_DIV / 2.0;
        #((OS_STEPS - OP_STEPS >= 0.0 ? OS_STEPS - OP_STEPS : OS_STEPS - OP_STEPS + CLKOS_DIV) * vco_period);
        while (LOCK && run == generation && CLKOS_ENABLE == "ENABLED") begin
            CLKOS = 1'b1; #(half);
            CLKOS = 1'b0; #(half);
        end
        CLKOS = 1'b0;
    end

    always @(posedge LOCK) begin : gen_os2
        integer run;
        real    half;
        run  = generation;
        half = vco_period * CLKOS2_DIV / 2.0;
        #((OS2_STEPS - OP_STEPS >= 0.0 ? OS2_STEPS - OP_STEPS : OS2_STEPS - OP_STEPS + CLKOS2_DIV) * vco_period);
        while (LOCK && run == generation && CLKOS2_ENABLE == "ENABLED") begin
            CLKOS2 = 1'b1; #(half);
            CLKOS2 = 1'b0; #(half);
        end
        CLKOS2 = 1'b0;
    end

    always @(posedge LOCK) begin : gen_os3
        integer run;
        real    half;
        run  = generation;
        half = vco_period * CLKOS3_DIV / 2.0;
        #((OS3_STEPS - OP_STEPS >= 0.0 ? OS3_STEPS - OP_STEPS : OS3_STEPS - OP_STEPS + CLKOS3_DIV) * vco_period);
        while (LOCK && run == generation && CLKOS3_ENABLE == "ENABLED") begin
            CLKOS3 = 1'b1; #(half);
            CLKOS3 = 1'b0; #(half);
        end
        CLKOS3 = 1'b0;
    end

    wire unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                    STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
