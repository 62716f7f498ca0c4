// ============================================================================
// ram_shapes.v : the design's block RAM shapes in one module
// ============================================================================

// One instance of each RAM shape that the image maps to DP16KD
module ram_shapes (
    input  wire         clk,
    input  wire [4:0]   wr_en,
    input  wire [11:0]  wr_addr,
    input  wire [63:0]  wr_data,
    input  wire [5:0]   rd_en,
    input  wire         rd_reset,
    input  wire [11:0]  rd_addr,
    input  wire [11:0]  a_addr,
    output wire [35:0]  sdp36,
    output wire [63:0]  sdp64,
    output wire [3:0]   sdp4,
    output wire [10:0]  sdp11,
    output wire [7:0]   tdp_a,
    output wire [7:0]   tdp_b,
    output wire [35:0]  pdp36
);

    ram_sdp #(.WIDTH(36), .DEPTH_LOG2(9), .OUTREG(0)) u_sdp36 (
        .clk (clk), .wr_en (wr_en[0]), .wr_addr (wr_addr[8:0]), .wr_data (wr_data[35:0]),
        .rd_en (rd_en[0]), .rd_addr (rd_addr[8:0]), .rd_data (sdp36)
    );

    ram_sdp #(.WIDTH(64), .DEPTH_LOG2(9), .OUTREG(1)) u_sdp64 (
        .clk (clk), .wr_en (wr_en[1]), .wr_addr (wr_addr[8:0]), .wr_data (wr_data),
        .rd_en (rd_en[1]), .rd_addr (rd_addr[8:0]), .rd_data (sdp64)
    );

    ram_sdp #(.WIDTH(4), .DEPTH_LOG2(11), .OUTREG(1)) u_sdp4 (
        .clk (clk), .wr_en (wr_en[2]), .wr_addr (wr_addr[10:0]), .wr_data (wr_data[3:0]),
        .rd_en (rd_en[2]), .rd_addr (rd_addr[10:0]), .rd_data (sdp4)
    );

    ram_sdp #(.WIDTH(11), .DEPTH_LOG2(11), .OUTREG(0)) u_sdp11 (
        .clk (clk), .wr_en (wr_en[2]), .wr_addr (wr_addr[10:0]), .wr_data (wr_data[14:4]),
        .rd_en (rd_en[2]), .rd_addr (rd_addr[10:0]), .rd_data (sdp11)
    );

    lists_tdp #(.WIDTH(8), .DEPTH_LOG2(12)) u_tdp (
        .clk (clk), .a_en (rd_en[3]), .a_addr (a_addr), .a_data (tdp_a),
        .b_en (rd_en[3]), .b_we (wr_en[3]), .b_addr (wr_addr), .b_wdata (wr_data[7:0]), .b_data (tdp_b)
    );

    // ------------------------------------------------------------------------
    // 36-bit mode through the output register
    // ------------------------------------------------------------------------

    // Yosys never maps the output register, so synthesis gets the instance
    // that link_fifo uses, and the RTL side describes the device in plain
    // registers. rd_en[4] is the read enable, rd_en[5] the register enable.
`ifdef SYNTHESIS
    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
    ) u_pdp36 (
        .CLKA (clk), .CEA (wr_en[4]), .WEA (1'b1), .OCEA (1'b0), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (wr_addr[8]), .ADA12 (wr_addr[7]), .ADA11 (wr_addr[6]), .ADA10 (wr_addr[5]), .ADA9 (wr_addr[4]),
        .ADA8 (wr_addr[3]),  .ADA7 (wr_addr[2]),  .ADA6 (wr_addr[1]),  .ADA5 (wr_addr[0]),
        .ADA4 (1'b0), .ADA3 (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
        .DIA17 (wr_data[17]), .DIA16 (wr_data[16]), .DIA15 (wr_data[15]), .DIA14 (wr_data[14]),
        .DIA13 (wr_data[13]), .DIA12 (wr_data[12]), .DIA11 (wr_data[11]), .DIA10 (wr_data[10]),
        .DIA9 (wr_data[9]),   .DIA8 (wr_data[8]),   .DIA7 (wr_data[7]),   .DIA6 (wr_data[6]),
        .DIA5 (wr_data[5]),   .DIA4 (wr_data[4]),   .DIA3 (wr_data[3]),   .DIA2 (wr_data[2]),
        .DIA1 (wr_data[1]),   .DIA0 (wr_data[0]),
        .DIB17 (wr_data[35]), .DIB16 (wr_data[34]), .DIB15 (wr_data[33]), .DIB14 (wr_data[32]),
        .DIB13 (wr_data[31]), .DIB12 (wr_data[30]), .DIB11 (wr_data[29]), .DIB10 (wr_data[28]),
        .DIB9 (wr_data[27]),  .DIB8 (wr_data[26]),  .DIB7 (wr_data[25]),  .DIB6 (wr_data[24]),
        .DIB5 (wr_data[23]),  .DIB4 (wr_data[22]),  .DIB3 (wr_data[21]),  .DIB2 (wr_data[20]),
        .DIB1 (wr_data[19]),  .DIB0 (wr_data[18]),

        .CLKB (clk), .CEB (rd_en[4]), .OCEB (rd_en[5]), .WEB (1'b0), .RSTB (rd_reset),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (rd_addr[8]), .ADB12 (rd_addr[7]), .ADB11 (rd_addr[6]), .ADB10 (rd_addr[5]), .ADB9 (rd_addr[4]),
        .ADB8 (rd_addr[3]),  .ADB7 (rd_addr[2]),  .ADB6 (rd_addr[1]),  .ADB5 (rd_addr[0]),
        .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .DOA17 (pdp36[17]), .DOA16 (pdp36[16]), .DOA15 (pdp36[15]), .DOA14 (pdp36[14]),
        .DOA13 (pdp36[13]), .DOA12 (pdp36[12]), .DOA11 (pdp36[11]), .DOA10 (pdp36[10]),
        .DOA9 (pdp36[9]),   .DOA8 (pdp36[8]),   .DOA7 (pdp36[7]),   .DOA6 (pdp36[6]),
        .DOA5 (pdp36[5]),   .DOA4 (pdp36[4]),   .DOA3 (pdp36[3]),   .DOA2 (pdp36[2]),
        .DOA1 (pdp36[1]),   .DOA0 (pdp36[0]),
        .DOB17 (pdp36[35]), .DOB16 (pdp36[34]), .DOB15 (pdp36[33]), .DOB14 (pdp36[32]),
        .DOB13 (pdp36[31]), .DOB12 (pdp36[30]), .DOB11 (pdp36[29]), .DOB10 (pdp36[28]),
        .DOB9 (pdp36[27]),  .DOB8 (pdp36[26]),  .DOB7 (pdp36[25]),  .DOB6 (pdp36[24]),
        .DOB5 (pdp36[23]),  .DOB4 (pdp36[22]),  .DOB3 (pdp36[21]),  .DOB2 (pdp36[20]),
        .DOB1 (pdp36[19]),  .DOB0 (pdp36[18])
    );
`else
    reg [35:0] pdp_mem [0:511];
    reg [35:0] pdp_latch = 36'd0;
    reg [35:0] pdp_out   = 36'd0;

    always @(posedge clk) begin
        if (wr_en[4])
            pdp_mem[wr_addr[8:0]] <= wr_data[35:0];
        if (rd_reset)
            pdp_latch <= 36'd0;
        else if (rd_en[4])
            pdp_latch <= pdp_mem[rd_addr[8:0]];
        if (rd_en[5])
            pdp_out <= rd_reset ? 36'd0 : pdp_latch;
    end

    assign pdp36 = pdp_out;
`endif

endmodule
