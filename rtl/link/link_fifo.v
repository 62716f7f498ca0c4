// ============================================================================
// link_fifo.v : gray-pointer crossing FIFO of the link, with commit
// ============================================================================

// The read side sees only committed words. A write with wr_commit set makes
// that word and every word before it visible, and a copy FIFO committed at
// segment ends therefore shows a segment only once all its words are in.
//
// Either side's reset clears both sides. Each side reads its reset through a
// registered open flag, cleared at once with the side's reset and set a
// cycle after its release, and no logic reads a synchronizer output.
module link_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam PW = DEPTH_LOG2 + 1;

    function [PW-1:0] bin2gray(input [PW-1:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Resets of both sides
    // ------------------------------------------------------------------------

    wire either_rst = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync #(.STAGES(3)) u_wr_rst (.clk(wr_clk), .arst(either_rst), .rst(wr_side_rst));
    reset_sync #(.STAGES(3)) u_rd_rst (.clk(rd_clk), .arst(either_rst), .rst(rd_side_rst));

    reg wr_open;
    reg rd_open;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst)
            wr_open <= 1'b0;
        else
            wr_open <= 1'b1;
    end

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst)
            rd_open <= 1'b0;
        else
            rd_open <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg  [DEPTH_LOG2-1:0] wr_addr;
    reg  [PW-1:0] wr_gray;
    reg  [PW-1:0] wr_bin_plus1;
    reg  [PW-1:0] wr_gray_plus1;
    reg  [PW-1:0] wr_gray_pub;
    reg           wr_full;
    reg  [DEPTH_LOG2-1:0] rd_addr;
    reg  [PW-1:0] rd_gray;
    reg  [PW-1:0] rd_bin_plus1;
    reg  [PW-1:0] rd_gray_plus1;
    reg           rd_empty;

    wire wr_push  = wr_valid && wr_ready;
    wire rd_fetch = rd_open && !rd_empty && (!rd_valid || rd_ready);

    generate
        if (WIDTH == 36 && DEPTH_LOG2 == 9) begin : g_block

            // The block RAM is read through its output register, which yosys
            // never maps, so the DP16KD is instantiated. Its latch reads on
            // every cycle the row that rd_addr holds after the edge, so it
            // always holds the head word, and a fetch moves that word into the
            // output register in the cycle in which the inferred RAM read it.
            // The latch can read a row while the core side writes it, but that
            // word is fetched only after its pointer has crossed, at least two
            // reads later.
            wire [8:0]  rd_row = rd_fetch ? rd_bin_plus1[8:0] : rd_addr;
            wire [35:0] ram_out;

            assign rd_data = ram_out;

            DP16KD #(
                .DATA_WIDTH_A (36),
                .DATA_WIDTH_B (36),
                .REGMODE_A    ("OUTREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .GSR          ("DISABLED")
            ) u_ram (
                // write port, byte enables on ADA[3:0]
                .CLKA (wr_clk), .CEA (wr_push), .WEA (1'b1), .OCEA (1'b0), .RSTA (1'b0),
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

                // read port
                .CLKB (rd_clk), .CEB (1'b1), .OCEB (rd_fetch), .WEB (1'b0), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (rd_row[8]), .ADB12 (rd_row[7]), .ADB11 (rd_row[6]), .ADB10 (rd_row[5]), .ADB9 (rd_row[4]),
                .ADB8 (rd_row[3]),  .ADB7 (rd_row[2]),  .ADB6 (rd_row[1]),  .ADB5 (rd_row[0]),
                .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                .DOA17 (ram_out[17]), .DOA16 (ram_out[16]), .DOA15 (ram_out[15]), .DOA14 (ram_out[14]),
                .DOA13 (ram_out[13]), .DOA12 (ram_out[12]), .DOA11 (ram_out[11]), .DOA10 (ram_out[10]),
                .DOA9 (ram_out[9]),   .DOA8 (ram_out[8]),   .DOA7 (ram_out[7]),   .DOA6 (ram_out[6]),
                .DOA5 (ram_out[5]),   .DOA4 (ram_out[4]),   .DOA3 (ram_out[3]),   .DOA2 (ram_out[2]),
                .DOA1 (ram_out[1]),   .DOA0 (ram_out[0]),
                .DOB17 (ram_out[35]), .DOB16 (ram_out[34]), .DOB15 (ram_out[33]), .DOB14 (ram_out[32]),
                .DOB13 (ram_out[31]), .DOB12 (ram_out[30]), .DOB11 (ram_out[29]), .DOB10 (ram_out[28]),
                .DOB9 (ram_out[27]),  .DOB8 (ram_out[26]),  .DOB7 (ram_out[25]),  .DOB6 (ram_out[24]),
                .DOB5 (ram_out[23]),  .DOB4 (ram_out[22]),  .DOB3 (ram_out[21]),  .DOB2 (ram_out[20]),
                .DOB1 (ram_out[19]),  .DOB0 (ram_out[18])
            );

        end else begin : g_inferred

            reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];
            reg [WIDTH-1:0] rd_word;

            assign rd_data = rd_word;

            always @(posedge wr_clk) begin
                if (wr_push)
                    mem[wr_addr] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (rd_fetch)
                    rd_word <= mem[rd_addr];
            end

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Both sides keep the next pointer ready and make both compares ahead of
    // the transfer, which only selects one of them. The flags are registered,
    // so ready never waits on an adder or a compare.
    (* keep *) reg [PW-1:0] rd_gray_wsync1;
    (* keep *) reg [PW-1:0] rd_gray_wsync2;
    wire [PW-1:0] full_at   = {~rd_gray_wsync2[PW-1:PW-2], rd_gray_wsync2[PW-3:0]};
    wire          full_stay = (wr_gray == full_at);
    wire          full_move = (wr_gray_plus1 == full_at);

    assign wr_ready = wr_open && !wr_full;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_addr        <= {DEPTH_LOG2{1'b0}};
            wr_gray        <= {PW{1'b0}};
            wr_bin_plus1   <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray_plus1  <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray_pub    <= {PW{1'b0}};
            rd_gray_wsync1 <= {PW{1'b0}};
            rd_gray_wsync2 <= {PW{1'b0}};
            wr_full        <= 1'b0;
        end else begin
            rd_gray_wsync1 <= rd_gray;
            rd_gray_wsync2 <= rd_gray_wsync1;
            wr_full        <= wr_push ? full_move : full_stay;
            if (wr_push) begin
                wr_addr       <= wr_bin_plus1[DEPTH_LOG2-1:0];
                wr_gray       <= wr_gray_plus1;
                wr_bin_plus1  <= wr_bin_plus1 + 1'b1;
                wr_gray_plus1 <= bin2gray(wr_bin_plus1 + 1'b1);
            end
            if (wr_push && wr_commit)
                wr_gray_pub <= wr_gray_plus1;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    (* keep *) reg [PW-1:0] wr_gray_rsync1;
    (* keep *) reg [PW-1:0] wr_gray_rsync2;
    wire          empty_stay = (rd_gray == wr_gray_rsync2);
    wire          empty_move = (rd_gray_plus1 == wr_gray_rsync2);

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_addr        <= {DEPTH_LOG2{1'b0}};
            rd_gray        <= {PW{1'b0}};
            rd_bin_plus1   <= {{(PW-1){1'b0}}, 1'b1};
            rd_gray_plus1  <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray_rsync1 <= {PW{1'b0}};
            wr_gray_rsync2 <= {PW{1'b0}};
            rd_empty       <= 1'b1;
            rd_valid       <= 1'b0;
        end else begin
            wr_gray_rsync1 <= wr_gray_pub;
            wr_gray_rsync2 <= wr_gray_rsync1;
            rd_empty       <= rd_fetch ? empty_move : empty_stay;
            if (rd_fetch) begin
                rd_addr       <= rd_bin_plus1[DEPTH_LOG2-1:0];
                rd_gray       <= rd_gray_plus1;
                rd_bin_plus1  <= rd_bin_plus1 + 1'b1;
                rd_gray_plus1 <= bin2gray(rd_bin_plus1 + 1'b1);
                rd_valid      <= 1'b1;
            end else if (rd_ready) begin
                rd_valid      <= 1'b0;
            end
        end
    end

endmodule
