// ============================================================================
// DP16KD.v : block RAM model for gate-level simulation
// ============================================================================

`timescale 1ns / 1ps

// Only the configurations that synth_ecp5 writes for this design are modelled:
// both ports of one width (1, 2, 4, 9 or 18 bits, or 36 bits with port A
// writing and port B reading), no chip-select decode and zero contents. The
// output register is modelled in the 36-bit mode only, on both halves and
// with a synchronous reset. Any other setting stops the simulation.
//
// The output register loads on CLKB with OCEB, and RSTB clears it only
// together with OCEB, while the read latch clears whatever CEB.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
    input  DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
    output DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
    input  DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
    output DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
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
    // Geometry
    // ------------------------------------------------------------------------
    localparam WIDE  = DATA_WIDTH_A == 36;
    localparam WIDTH = WIDE ? 36 : DATA_WIDTH_A;
    localparam LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                       WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam DEPTH = 1 << (14 - LOW);

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                       DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                       DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                       ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                       ADB3, ADB2, ADB1, ADB0};

    localparam OUTREG = REGMODE_B == "OUTREG";

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [17:0]      doa = 18'd0;
    reg [17:0]      dob = 18'd0;
    reg [17:0]      doa_reg = 18'd0;
    reg [17:0]      dob_reg = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
            DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = OUTREG ? doa_reg : doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
            DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = OUTREG ? dob_reg : dob;

    // ------------------------------------------------------------------------
    // Settings outside the model
    // ------------------------------------------------------------------------
    integer i;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || REGMODE_A != REGMODE_B
            || (REGMODE_B != "NOREG" && !(REGMODE_B == "OUTREG" && WIDE && RESETMODE == "SYNC"))
            || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
            || (WIDTH != 1 && WIDTH != 2 && WIDTH != 4 && WIDTH != 9 && WIDTH != 18 && WIDTH != 36)) begin
            $display("DP16KD %m: configuration not modelled");
            $finish(1);
        end
        if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07
             | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F
             | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17
             | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F
             | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27
             | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F
             | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37
             | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E
             | INITVAL_3F) != 320'h0) begin
            $display("DP16KD %m: initial contents not modelled");
            $finish(1);
        end
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {WIDTH{1'b0}};
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    // In the 36-bit mode port A writes {DIB, DIA} with byte enables on
    // ADA[3:0] and port B reads {DOB, DOA}. At 18 bits ADx[1:0] are the byte
    // enables of each port.
    wire [WIDTH-1:0] data_a    = WIDE ? {dib, dia} : {18'd0, dia};
    wire [WIDTH-1:0] data_b    = dib;
    wire [3:0]       enable_a  = WIDTH == 36 ? ada[3:0] : WIDTH == 18 ? {2'b00, ada[1:0]} : 4'b0001;
    wire [3:0]       enable_b  = WIDTH == 18 ? {2'b00, adb[1:0]} : 4'b0001;
    wire [13-LOW:0]  row_a     = ada[13:LOW];
    wire [13-LOW:0]  row_b     = adb[13:LOW];

    function [WIDTH-1:0] merge(input [WIDTH-1:0] old, input [WIDTH-1:0] value, input [3:0] enable);
        integer k;
        begin
            merge = old;
            if (WIDTH < 18) begin
                merge = value;
            end else begin
                for (k = 0; k < WIDTH; k = k + 1)
                    if (enable[k / 9])
                        merge[k] = value[k];
            end
        end
    endfunction

    wire reset_a = RESETMODE == "ASYNC" && RSTA;
    wire reset_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge reset_a) doa <= 18'd0;
    always @(posedge reset_b) begin
        dob <= 18'd0;
        if (WIDE) doa <= 18'd0;
    end

    always @(posedge CLKA) begin
        if (RESETMODE == "SYNC" && RSTA) begin
            doa <= 18'd0;
        end else if (CEA) begin
            if (WEA) begin
                mem[row_a] <= merge(mem[row_a], data_a, enable_a);
                if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
                    doa <= merge(mem[row_a], data_a, enable_a);
                else if (!WIDE && WRITEMODE_A == "READBEFOREWRITE")
                    doa <= mem[row_a];
            end else if (!WIDE) begin
                doa <= mem[row_a];
            end
        end
        if (reset_a) doa <= 18'd0;
    end

    always @(posedge CLKB) begin
        if (RESETMODE == "SYNC" && RSTB) begin
            dob <= 18'd0;
            if (WIDE) doa <= 18'd0;
        end else if (CEB) begin
            if (WIDE) begin
                {dob, doa} <= mem[row_b];
            end else if (WEB) begin
                mem[row_b] <= merge(mem[row_b], data_b, enable_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    dob <= merge(mem[row_b], data_b, enable_b);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    dob <= mem[row_b];
            end else begin
                dob <= mem[row_b];
            end
        end
        if (reset_b) begin
            dob <= 18'd0;
            if (WIDE) doa <= 18'd0;
        end
        if (OUTREG && OCEB) begin
            dob_reg <= RSTB ? 18'd0 : dob;
            doa_reg <= RSTB ? 18'd0 : doa;
        end
    end

endmodule
