// ============================================================================
// link_fifo_ref.v : link FIFO with inferred RAM, reference of tb_link_fifo
// ============================================================================

// This is link_fifo as it stood before its block RAM was read through the
// output register, with only the module name changed. tb_link_fifo requires
// the new FIFO to match it cycle for cycle.

// The read side sees only committed words. A write with wr_commit set makes
// that word and every word before it visible, and a copy FIFO committed at
// segment ends therefore shows a segment only once all its words are in.
//
// Either side's reset clears both sides. Each side reads its reset through a
// registered open flag, cleared at once with the side's reset and set a
// cycle after its release, and no logic reads a synchronizer output.
module link_fifo_ref #(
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
    output reg  [WIDTH-1:0] rd_data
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

    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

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

    always @(posedge wr_clk) begin
        if (wr_push)
            mem[wr_addr] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (rd_fetch)
            rd_data <= mem[rd_addr];
    end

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
