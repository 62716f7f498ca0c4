// ============================================================================
// tb_dp16kd.v : RTL block RAM model against the gate-level model
// ============================================================================

`timescale 1ns / 1ps

// tests/sim/DP16KD.v and tests/gate/DP16KD.v, the latter renamed DP16KD_gate,
// must give the same outputs in both register modes of the 36-bit shape under
// random enables, resets and byte writes on two unrelated clocks.
module tb_dp16kd;

    reg clk_write = 1'b0;
    reg clk_read  = 1'b0;

    always #3.7 clk_write = !clk_write;
    always #2.9 clk_read  = !clk_read;

    reg [35:0] write_data  = 36'd0;
    reg [8:0]  write_row   = 9'd0;
    reg [3:0]  byte_write  = 4'd0;
    reg        write_clock_enable = 1'b0;
    reg [8:0]  read_row    = 9'd0;
    reg        read_enable = 1'b0;
    reg        out_enable  = 1'b0;
    reg        read_reset  = 1'b0;
    reg        filled      = 1'b0;

    // Rows are drawn from a window of 32 so that reads find written words.
    always @(negedge clk_write) begin
        write_data         <= {$random, $random};
        write_row          <= filled ? ($random & 31) : write_row + 9'd1;
        byte_write         <= filled ? $random : 4'hF;
        write_clock_enable <= filled ? $random : 1'b1;
        if (write_row == 9'd31)
            filled <= 1'b1;
    end

    always @(negedge clk_read) begin
        read_row    <= $random & 31;
        read_enable <= $random;
        out_enable  <= $random;
        read_reset  <= ($random & 15) == 0;
    end

    // ------------------------------------------------------------------------
    // Pairs
    // ------------------------------------------------------------------------

    wire [35:0] noreg_model, noreg_gate, outreg_model, outreg_gate;

`define TB_DP16KD_PINS(word) \
        .CLKA (clk_write), .CEA (write_clock_enable), .WEA (1'b1), .OCEA (1'b0), .RSTA (1'b0), \
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0), \
        .ADA13 (write_row[8]), .ADA12 (write_row[7]), .ADA11 (write_row[6]), .ADA10 (write_row[5]), \
        .ADA9 (write_row[4]), .ADA8 (write_row[3]), .ADA7 (write_row[2]), .ADA6 (write_row[1]), \
        .ADA5 (write_row[0]), .ADA4 (1'b0), \
        .ADA3 (byte_write[3]), .ADA2 (byte_write[2]), .ADA1 (byte_write[1]), .ADA0 (byte_write[0]), \
        .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]), .DIA14 (write_data[14]), \
        .DIA13 (write_data[13]), .DIA12 (write_data[12]), .DIA11 (write_data[11]), .DIA10 (write_data[10]), \
        .DIA9 (write_data[9]), .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]), \
        .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]), .DIA2 (write_data[2]), \
        .DIA1 (write_data[1]), .DIA0 (write_data[0]), \
        .DIB17 (write_data[35]), .DIB16 (write_data[34]), .DIB15 (write_data[33]), .DIB14 (write_data[32]), \
        .DIB13 (write_data[31]), .DIB12 (write_data[30]), .DIB11 (write_data[29]), .DIB10 (write_data[28]), \
        .DIB9 (write_data[27]), .DIB8 (write_data[26]), .DIB7 (write_data[25]), .DIB6 (write_data[24]), \
        .DIB5 (write_data[23]), .DIB4 (write_data[22]), .DIB3 (write_data[21]), .DIB2 (write_data[20]), \
        .DIB1 (write_data[19]), .DIB0 (write_data[18]), \
        .CLKB (clk_read), .CEB (read_enable), .OCEB (out_enable), .WEB (1'b0), .RSTB (read_reset), \
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0), \
        .ADB13 (read_row[8]), .ADB12 (read_row[7]), .ADB11 (read_row[6]), .ADB10 (read_row[5]), \
        .ADB9 (read_row[4]), .ADB8 (read_row[3]), .ADB7 (read_row[2]), .ADB6 (read_row[1]), \
        .ADB5 (read_row[0]), .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0), \
        .DOA17 (word[17]), .DOA16 (word[16]), .DOA15 (word[15]), .DOA14 (word[14]), \
        .DOA13 (word[13]), .DOA12 (word[12]), .DOA11 (word[11]), .DOA10 (word[10]), \
        .DOA9 (word[9]), .DOA8 (word[8]), .DOA7 (word[7]), .DOA6 (word[6]), \
        .DOA5 (word[5]), .DOA4 (word[4]), .DOA3 (word[3]), .DOA2 (word[2]), \
        .DOA1 (word[1]), .DOA0 (word[0]), \
        .DOB17 (word[35]), .DOB16 (word[34]), .DOB15 (word[33]), .DOB14 (word[32]), \
        .DOB13 (word[31]), .DOB12 (word[30]), .DOB11 (word[29]), .DOB10 (word[28]), \
        .DOB9 (word[27]), .DOB8 (word[26]), .DOB7 (word[25]), .DOB6 (word[24]), \
        .DOB5 (word[23]), .DOB4 (word[22]), .DOB3 (word[21]), .DOB2 (word[20]), \
        .DOB1 (word[19]), .DOB0 (word[18])

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) u_noreg_model (`TB_DP16KD_PINS(noreg_model));
    DP16KD_gate #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) u_noreg_gate (`TB_DP16KD_PINS(noreg_gate));

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"))
        u_outreg_model (`TB_DP16KD_PINS(outreg_model));
    DP16KD_gate #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"))
        u_outreg_gate (`TB_DP16KD_PINS(outreg_gate));

`undef TB_DP16KD_PINS

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    integer cycles = 0;
    integer errors = 0;
    integer resets = 0;

    always @(posedge clk_read) begin
        #0.1;
        cycles = cycles + 1;
        if (read_reset && out_enable)
            resets = resets + 1;
        if (noreg_model !== noreg_gate || outreg_model !== outreg_gate) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("FAIL %0t ns: model %h %h, gate %h %h", $realtime,
                         noreg_model, outreg_model, noreg_gate, outreg_gate);
        end
    end

    initial begin
        #200000;
        $display("dp16kd-check: %0d read cycles compared, %0d register resets, %0d differ", cycles, resets, errors);
        if (errors == 0 && cycles > 30000 && resets > 1000)
            $display("PASS tb_dp16kd");
        else
            $display("FAIL tb_dp16kd");
        $finish;
    end

endmodule
