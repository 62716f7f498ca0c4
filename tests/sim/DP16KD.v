// ============================================================================
// DP16KD.v : behavioural model of the block RAM, 36-bit mode
// ============================================================================

`timescale 1ns / 1ps

// Only the 512 x 36 mode is modelled, port A writing {DIB, DIA} with byte
// enables on ADA[3:0] and port B reading {DOB, DOA}, with both halves either
// unregistered or through the output register. Any other setting stops the
// simulation.
//
// A reset on RSTB clears the read latch at the clock edge whatever CEB, and
// clears the output register only when OCEB is high. The output register
// loads the latch as it stood before the edge, so OUTREG adds exactly one
// cycle. Like the device after configuration, both start at zero.
//
// A read of a row written in the same time step returns the old word. The
// device leaves such a read undefined, and its collision window is not
// modelled.
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
    input  wire DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  wire ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
    output wire DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
    input  wire DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  wire ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
    output wire DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";

`define DP16KD_INIT(n) parameter INITVAL_``n = 320'h0;
    `DP16KD_INIT(00) `DP16KD_INIT(01) `DP16KD_INIT(02) `DP16KD_INIT(03)
    `DP16KD_INIT(04) `DP16KD_INIT(05) `DP16KD_INIT(06) `DP16KD_INIT(07)
    `DP16KD_INIT(08) `DP16KD_INIT(09) `DP16KD_INIT(0A) `DP16KD_INIT(0B)
    `DP16KD_INIT(0C) `DP16KD_INIT(0D) `DP16KD_INIT(0E) `DP16KD_INIT(0F)
    `DP16KD_INIT(10) `DP16KD_INIT(11) `DP16KD_INIT(12) `DP16KD_INIT(13)
    `DP16KD_INIT(14) `DP16KD_INIT(15) `DP16KD_INIT(16) `DP16KD_INIT(17)
    `DP16KD_INIT(18) `DP16KD_INIT(19) `DP16KD_INIT(1A) `DP16KD_INIT(1B)
    `DP16KD_INIT(1C) `DP16KD_INIT(1D) `DP16KD_INIT(1E) `DP16KD_INIT(1F)
    `DP16KD_INIT(20) `DP16KD_INIT(21) `DP16KD_INIT(22) `DP16KD_INIT(23)
    `DP16KD_INIT(24) `DP16KD_INIT(25) `DP16KD_INIT(26) `DP16KD_INIT(27)
    `DP16KD_INIT(28) `DP16KD_INIT(29) `DP16KD_INIT(2A) `DP16KD_INIT(2B)
    `DP16KD_INIT(2C) `DP16KD_INIT(2D) `DP16KD_INIT(2E) `DP16KD_INIT(2F)
    `DP16KD_INIT(30) `DP16KD_INIT(31) `DP16KD_INIT(32) `DP16KD_INIT(33)
    `DP16KD_INIT(34) `DP16KD_INIT(35) `DP16KD_INIT(36) `DP16KD_INIT(37)
    `DP16KD_INIT(38) `DP16KD_INIT(39) `DP16KD_INIT(3A) `DP16KD_INIT(3B)
    `DP16KD_INIT(3C) `DP16KD_INIT(3D) `DP16KD_INIT(3E) `DP16KD_INIT(3F)
`undef DP16KD_INIT
    parameter INIT_DATA           = "STATIC";

    // ------------------------------------------------------------------------
    // Settings outside the model
    // ------------------------------------------------------------------------

    localparam OUTREG = REGMODE_B == "OUTREG";

    integer row;

    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)
            $fatal(1, "DP16KD %m: only the 36-bit mode is modelled");
        if (REGMODE_A != REGMODE_B || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: REGMODE_A %0s, REGMODE_B %0s not modelled", REGMODE_A, REGMODE_B);
        if (RESETMODE != "SYNC" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD %m: reset, chip-select or clock inversion setting not modelled");
        if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07
             | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F
             | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17
             | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F
             | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27
             | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F
             | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37
             | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E
             | INITVAL_3F) != 320'h0)
            $fatal(1, "DP16KD %m: initial contents not modelled");
    end

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    wire [35:0] write_word = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                              DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                              DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                              DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [8:0]  write_row  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
    wire [3:0]  byte_write = {ADA3, ADA2, ADA1, ADA0};
    wire [8:0]  read_row   = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
    wire        select_a   = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b   = {CSB2, CSB1, CSB0} == 3'b000;

    reg  [35:0] mem [0:511];
    reg  [35:0] latch  = 36'd0;
    reg  [35:0] output_register = 36'd0;
    wire [35:0] read_word = OUTREG ? output_register : latch;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
            DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
            DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_word;

    initial
        for (row = 0; row < 512; row = row + 1)
            mem[row] = 36'd0;

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    wire [35:0] write_mask = {{9{byte_write[3]}}, {9{byte_write[2]}}, {9{byte_write[1]}}, {9{byte_write[0]}}};

    always @(posedge CLKA) begin
        if (CEA && WEA && select_a)
            mem[write_row] <= (mem[write_row] & ~write_mask) | (write_word & write_mask);
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    always @(posedge CLKB) begin
        if (WEB && CEB && select_b)
            $fatal(1, "DP16KD %m: a write on port B is not modelled in the 36-bit mode");
        if (RSTB)
            latch <= 36'd0;
        else if (CEB && select_b)
            latch <= mem[read_row];
        if (OCEB)
            output_register <= RSTB ? 36'd0 : latch;
    end

endmodule
