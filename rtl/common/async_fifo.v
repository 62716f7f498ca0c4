// ============================================================================
// async_fifo.v : gray-pointer dual-clock FIFO, first-word fall-through
// ============================================================================

// Either side's reset clears both sides. The reset is asserted at once in both
// domains through reset_sync, so neither side can see a stale pointer of the
// other, and each side releases on its own clock.
module async_fifo #(
    parameter WIDTH      = 64,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output reg                   rd_valid,
    input  wire                  rd_ready,
    output reg  [WIDTH-1:0]      rd_data,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam PW = DEPTH_LOG2 + 1;

    // reset of both sides
    wire either_rst = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync #(.STAGES(3)) u_wr_rst (.clk(wr_clk), .arst(either_rst), .rst(wr_side_rst));
    reset_sync #(.STAGES(3)) u_rd_rst (.clk(rd_clk), .arst(either_rst), .rst(rd_side_rst));

    // storage
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    function [PW-1:0] bin2gray(input [PW-1:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    function [PW-1:0] gray2bin(input [PW-1:0] g);
        integer k;
        begin
            gray2bin[PW-1] = g[PW-1];
            for (k = PW-2; k >= 0; k = k - 1)
                gray2bin[k] = gray2bin[k+1] ^ g[k];
        end
    endfunction

    // pointers
    reg  [PW-1:0] wr_ptr_bin;
    reg  [PW-1:0] wr_ptr_gray;
    reg  [PW-1:0] rd_ptr_bin;
    reg  [PW-1:0] rd_ptr_gray;

    // write side
    (* keep *) reg [PW-1:0] rd_gray_wsync1;
    (* keep *) reg [PW-1:0] rd_gray_wsync2;
    reg           wr_full;
    reg  [PW-1:0] wr_bin_plus1;
    reg  [PW-1:0] wr_gray_plus1;
    wire          wr_push      = wr_valid && wr_ready;
    wire [PW-1:0] wr_bin_next  = wr_push ? wr_bin_plus1 : wr_ptr_bin;
    wire [PW-1:0] wr_gray_next = wr_push ? wr_gray_plus1 : wr_ptr_gray;
    wire [PW-1:0] rd_ptr_at_wr = gray2bin(rd_gray_wsync2);

    // Full is compared in Gray code against both candidates of the next
    // pointer and registered, so the ready flag never waits on an adder or a
    // decode, and the compare does not wait for the push.
    wire [PW-1:0] rd_gray_full = {~rd_gray_wsync2[PW-1:PW-2], rd_gray_wsync2[PW-3:0]};
    wire          wr_full_next = wr_push ? (wr_gray_plus1 == rd_gray_full) : (wr_ptr_gray == rd_gray_full);

    // Full is held set through the reset, so ready needs no reset term.
    assign wr_ready = !wr_full;
    assign wr_level = wr_ptr_bin - rd_ptr_at_wr;

    always @(posedge wr_clk) begin
        if (wr_push)
            mem[wr_ptr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_ptr_bin     <= {PW{1'b0}};
            wr_ptr_gray    <= {PW{1'b0}};
            wr_bin_plus1   <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray_plus1  <= {{(PW-1){1'b0}}, 1'b1};
            rd_gray_wsync1 <= {PW{1'b0}};
            rd_gray_wsync2 <= {PW{1'b0}};
            wr_full        <= 1'b1;
        end else begin
            rd_gray_wsync1 <= rd_ptr_gray;
            rd_gray_wsync2 <= rd_gray_wsync1;
            wr_ptr_bin     <= wr_bin_next;
            wr_ptr_gray    <= wr_gray_next;
            wr_full        <= wr_full_next;
            if (wr_push) begin
                wr_bin_plus1  <= wr_bin_plus1 + 1'b1;
                wr_gray_plus1 <= bin2gray(wr_bin_plus1 + 1'b1);
            end
        end
    end

    // read side
    (* keep *) reg [PW-1:0] wr_gray_rsync1;
    (* keep *) reg [PW-1:0] wr_gray_rsync2;
    reg           rd_empty;
    reg  [PW-1:0] rd_bin_plus1;
    reg  [PW-1:0] rd_gray_plus1;
    wire          rd_fetch     = !rd_empty && (!rd_valid || rd_ready);
    wire [PW-1:0] rd_bin_next  = rd_fetch ? rd_bin_plus1 : rd_ptr_bin;
    wire [PW-1:0] rd_gray_next = rd_fetch ? rd_gray_plus1 : rd_ptr_gray;
    wire [PW-1:0] wr_ptr_at_rd = gray2bin(wr_gray_rsync2);

    // Empty is compared against both candidates, so the fetch, which waits
    // on the reader's ready, selects a finished compare.
    wire          rd_empty_next = rd_fetch ? (rd_gray_plus1 == wr_gray_rsync2) : (rd_ptr_gray == wr_gray_rsync2);

    assign rd_level = (wr_ptr_at_rd - rd_ptr_bin) + {{DEPTH_LOG2{1'b0}}, rd_valid};

    always @(posedge rd_clk) begin
        if (rd_fetch)
            rd_data <= mem[rd_ptr_bin[DEPTH_LOG2-1:0]];
    end

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_ptr_bin     <= {PW{1'b0}};
            rd_ptr_gray    <= {PW{1'b0}};
            rd_bin_plus1   <= {{(PW-1){1'b0}}, 1'b1};
            rd_gray_plus1  <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray_rsync1 <= {PW{1'b0}};
            wr_gray_rsync2 <= {PW{1'b0}};
            rd_empty       <= 1'b1;
            rd_valid       <= 1'b0;
        end else begin
            wr_gray_rsync1 <= wr_ptr_gray;
            wr_gray_rsync2 <= wr_gray_rsync1;
            rd_ptr_bin     <= rd_bin_next;
            rd_ptr_gray    <= rd_gray_next;
            rd_empty       <= rd_empty_next;
            if (rd_fetch) begin
                rd_bin_plus1  <= rd_bin_plus1 + 1'b1;
                rd_gray_plus1 <= bin2gray(rd_bin_plus1 + 1'b1);
                rd_valid      <= 1'b1;
            end else if (rd_ready) begin
                rd_valid      <= 1'b0;
            end
        end
    end

endmodule
