// ============================================================================
// ingress_chain.v : receive stores, merge and classifier for timing
// ============================================================================

module ingress_chain (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire [1:0]   rx_down,
    input  wire [1:0]   epoch,

    input  wire [1:0]   entry_valid,
    input  wire [133:0] entry_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire         out_sop,
    output wire         out_eop,
    output wire [2:0]   out_mty,
    output wire [10:0]  out_len,
    output wire [1:0]   out_epoch,
    output wire         out_uplink,
    output wire         out_marker,
    output wire [11:0]  out_group,
    output wire         out_tagged,
    output wire [31:0]  out_counts,

    output wire         count_read,
    output wire [11:0]  count_group,
    input  wire [31:0]  counts,
    input  wire [3:0]   in_sync,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [1:0]   cmd_op,
    input  wire [11:0]  cmd_vid,
    input  wire [31:0]  cmd_da,
    input  wire [11:0]  cmd_group,
    output wire         cmd_done,
    output wire [3:0]   cmd_status,
    output wire [11:0]  cmd_found_group,

    output wire [9:0]   events
);

    // ------------------------------------------------------------------------
    // Receive stores
    // ------------------------------------------------------------------------
    wire [1:0]   up_valid;
    wire [1:0]   up_ready;
    wire [127:0] up_data;
    wire [1:0]   up_sop;
    wire [1:0]   up_eop;
    wire [5:0]   up_mty;
    wire [21:0]  up_len;
    wire [3:0]   up_epoch;
    wire [1:0]   up_uplink;
    wire [1:0]   up_marker;
    wire [21:0]  good_bytes;

    genvar u;
    generate
        for (u = 0; u < 2; u = u + 1) begin : g_store
            uplink_rx_store #(.UPLINK(u)) u_store (
                .clk_core     (clk_core),
                .rst_core     (rst_core),
                .rx_down      (rx_down[u]),
                .enable       (1'b1),
                .entry_valid  (entry_valid[u]),
                .entry_data   (entry_data[67*u +: 67]),
                .out_valid    (up_valid[u]),
                .out_ready    (up_ready[u]),
                .out_data     (up_data[64*u +: 64]),
                .out_sop      (up_sop[u]),
                .out_eop      (up_eop[u]),
                .out_mty      (up_mty[3*u +: 3]),
                .out_len      (up_len[11*u +: 11]),
                .out_epoch    (up_epoch[2*u +: 2]),
                .out_uplink   (up_uplink[u]),
                .out_marker   (up_marker[u]),
                .good_frame   (events[5*u]),
                .good_bytes   (good_bytes[11*u +: 11]),
                .fcs_error    (events[5*u + 1]),
                .length_error (events[5*u + 2]),
                .overflow     (events[5*u + 3])
            );

            assign events[5*u + 4] = ^good_bytes[11*u +: 11];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    wire        mg_valid;
    wire        mg_ready;
    wire [63:0] mg_data;
    wire        mg_sop;
    wire        mg_eop;
    wire [2:0]  mg_mty;
    wire [10:0] mg_len;
    wire [1:0]  mg_epoch;
    wire        mg_uplink;
    wire        mg_marker;

    uplink_merge u_merge (
        .clk_core   (clk_core),
        .rst_core   (rst_core),
        .rx_down    (rx_down),
        .epoch      (epoch),
        .in_valid   (up_valid),
        .in_ready   (up_ready),
        .in_data    (up_data),
        .in_sop     (up_sop),
        .in_eop     (up_eop),
        .in_mty     (up_mty),
        .in_len     (up_len),
        .in_epoch   (up_epoch),
        .in_marker  (up_marker),
        .out_valid  (mg_valid),
        .out_ready  (mg_ready),
        .out_data   (mg_data),
        .out_sop    (mg_sop),
        .out_eop    (mg_eop),
        .out_mty    (mg_mty),
        .out_len    (mg_len),
        .out_epoch  (mg_epoch),
        .out_uplink (mg_uplink),
        .out_marker (mg_marker)
    );

    // ------------------------------------------------------------------------
    // Classifier
    // ------------------------------------------------------------------------
    /* verilator lint_off PINCONNECTEMPTY */
    classify_top #(.COUNT_LATENCY(2)) u_classify (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .in_valid        (mg_valid),
        .in_ready        (mg_ready),
        .in_data         (mg_data),
        .in_sop          (mg_sop),
        .in_eop          (mg_eop),
        .in_mty          (mg_mty),
        .in_len          (mg_len),
        .in_epoch        (mg_epoch),
        .in_uplink       (mg_uplink),
        .in_marker       (mg_marker),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_sop         (out_sop),
        .out_eop         (out_eop),
        .out_mty         (out_mty),
        .out_len         (out_len),
        .out_epoch       (out_epoch),
        .out_uplink      (out_uplink),
        .out_marker      (out_marker),
        .out_group       (out_group),
        .out_tagged      (out_tagged),
        .out_counts      (out_counts),
        .count_read      (count_read),
        .count_group     (count_group),
        .counts          (counts),
        .in_sync         (in_sync),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_op          (cmd_op),
        .cmd_vid         (cmd_vid),
        .cmd_da          (cmd_da),
        .cmd_group       (cmd_group),
        .cmd_done        (cmd_done),
        .cmd_status      (cmd_status),
        .cmd_found_group (cmd_found_group),
        .entries         (),
        .overflow_used   (),
        .insert_moves    (),
        .clearing        (),
        .drop_no_group   (),
        .drop_no_member  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire unused = &{1'b0, up_uplink};

endmodule
