// ============================================================================
// top_link_io.v : X2 gearing for one MAC link port
// ============================================================================

module top_link_io (
    input  wire        eclk,
    input  wire        sclk,
    input  wire        gear_rst,

    input  wire [11:0] lanes,
    output wire [3:0]  return_samples,

    output wire        pad_clk,
    output wire [2:0]  pad_data,
    input  wire        pad_return
);

    // gear_rst falls only while ECLKSYNCB holds eclk (top_gear_start), so the
    // clock, lane and return cells of a side all start on one eclk edge.
    // Releasing it with eclk running would let each cell start its gearing
    // on a different edge, 2 UI apart.

    // forwarded clock
    // One 150 MHz period per sclk, rising with the first bit of each nibble.
    (* keep *)
    ODDRX2F u_clk_oddr (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (gear_rst),
        .D0   (1'b1),
        .D1   (1'b1),
        .D2   (1'b0),
        .D3   (1'b0),
        .Q    (pad_clk)
    );

    // data lanes, bit 0 of each nibble first
    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            (* keep *)
            ODDRX2F u_oddr (
                .SCLK (sclk),
                .ECLK (eclk),
                .RST  (gear_rst),
                .D0   (lanes[4*lane]),
                .D1   (lanes[4*lane+1]),
                .D2   (lanes[4*lane+2]),
                .D3   (lanes[4*lane+3]),
                .Q    (pad_data[lane])
            );
        end
    endgenerate

    // return pair, four samples per sclk, Q0 earliest
    (* keep *)
    IDDRX2F u_return_iddr (
        .D       (pad_return),
        .SCLK    (sclk),
        .ECLK    (eclk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .Q0      (return_samples[0]),
        .Q1      (return_samples[1]),
        .Q2      (return_samples[2]),
        .Q3      (return_samples[3])
    );

endmodule
