// ============================================================================
// link_skid.v : two-word buffer behind a crossing FIFO
// ============================================================================

// The FIFO output reaches only the second word register, with no logic in
// front of it. A word moves on to the head register when that is free, so
// the head needs no select either. The FIFO is read only into an empty
// second word, which keeps its ready a plain flag and limits the buffer to a
// word every other cycle, twice the fastest rate that the framer takes words.
module link_skid #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire             out_both,
    input  wire             out_pop,
    output wire [WIDTH-1:0] out_data,
    output wire [WIDTH-1:0] out_next
);

    reg [WIDTH-1:0] word0;
    reg [WIDTH-1:0] word1;
    reg             full0;
    reg             full1;

    wire take  = in_valid && !full1;
    wire pop   = out_pop && full0;
    wire shift = full1 && (!full0 || pop);

    assign in_ready  = !full1;
    assign out_valid = full0;
    assign out_both  = full0 && full1;
    assign out_data  = word0;
    assign out_next  = word1;

    // words
    always @(posedge clk) begin
        if (take)
            word1 <= in_data;
        if (shift)
            word0 <= word1;
    end

    // fill
    always @(posedge clk) begin
        if (rst) begin
            full0 <= 1'b0;
            full1 <= 1'b0;
        end else begin
            if (shift)
                full0 <= 1'b1;
            else if (pop)
                full0 <= 1'b0;
            if (take)
                full1 <= 1'b1;
            else if (shift)
                full1 <= 1'b0;
        end
    end

endmodule
