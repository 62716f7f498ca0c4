// ============================================================================
// buf_top.v : buffer manager, read clients and SRAM controller
// ============================================================================

module buf_top #(
    parameter PORTS        = 4,
    parameter READ_LATENCY = 4,
    parameter TURNAROUND   = 1,
    parameter BURST        = 32
) (
    input  wire                 clk_core,
    input  wire                 rst_core,
    input  wire                 clk_sram,
    input  wire                 rst_sram,

    // classified packet stream
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [63:0]          in_data,
    input  wire                 in_sop,
    input  wire                 in_eop,
    input  wire                 in_marker,
    input  wire [10:0]          in_len,
    input  wire                 in_tagged,
    input  wire [11:0]          in_group,
    input  wire [PORTS*8-1:0]   in_count,
    input  wire [1:0]           in_epoch,

    // booking requests
    output wire                 bk_valid,
    input  wire                 bk_ready,
    output wire                 bk_marker,
    output wire [10:0]          bk_slot,
    output wire [10:0]          bk_len,
    output wire                 bk_tagged,
    output wire [11:0]          bk_group,
    output wire [PORTS*8-1:0]   bk_count,
    output wire [1:0]           bk_epoch,

    // reference set and releases
    input  wire                 ref_valid,
    output wire                 ref_ready,
    input  wire [10:0]          ref_slot,
    input  wire [2:0]           ref_count,
    input  wire [PORTS-1:0]     rel_valid,
    output wire [PORTS-1:0]     rel_ready,
    input  wire [PORTS*11-1:0]  rel_slot,

    // read clients
    input  wire [PORTS-1:0]     req_valid,
    output wire [PORTS-1:0]     req_ready,
    input  wire [PORTS*11-1:0]  req_slot,
    input  wire [PORTS*11-1:0]  req_len,
    output wire [PORTS-1:0]     rd_valid,
    input  wire [PORTS-1:0]     rd_ready,
    output wire [PORTS*64-1:0]  rd_data,
    output wire [PORTS-1:0]     rd_sop,
    output wire [PORTS-1:0]     rd_eop,
    output wire [PORTS*3-1:0]   rd_mty,
    output wire [PORTS-1:0]     rd_err,

    // fabric side of the SRAM I/O registers
    output wire [18:0]          sram_addr,
    output wire                 sram_ce_n,
    output wire                 sram_we_n,
    output wire                 sram_adv_ld_n,
    output wire [7:0]           sram_bw_n,
    output wire                 sram_oe_n,
    output wire [71:0]          sram_dq_out,
    output wire [7:0]           sram_dq_oe,
    input  wire [71:0]          sram_dq_in,

    // status and events, core domain
    output wire                 pool_ready,
    output wire [11:0]          free_slots,
    output wire [11:0]          low_water,
    input  wire                 low_water_clear,
    output wire                 ev_slot_exhausted,
    output wire                 ev_packet_aborted,
    output wire                 ev_ref_error,
    output wire [PORTS-1:0]     ev_parity_error,

    // bus statistics, sram domain
    output wire                 stat_command,
    output wire                 stat_wait,
    output wire                 sram_parity_error,

    // running counts of words written, words read, parity errors and wait
    // cycles, 8 bits each, core domain
    output reg  [31:0]          stat_counts
);

    localparam DATA_LOG2 = 6;

    genvar g;

    // ========================================================================
    // Core reset copies
    // ========================================================================

    // rst_core arrives from a copy near the reset synchronizer at the far
    // edge of the die, so it only feeds registers here. The manager and each
    // read port take their own copy, one cycle later than rst_core.
    wire             rst_manager;
    wire [PORTS-1:0] rst_port;

    buf_copy #(.INIT(1'b1)) u_rst_manager (.clk(clk_core), .rst(1'b0), .d(rst_core), .q(rst_manager));

    // ========================================================================
    // Resets of the crossing
    // ========================================================================

    // Both sides of the crossing restart together after a reset of either
    // domain, because the write stamps on the two sides must stay aligned.
    wire pair_arst = rst_manager | rst_sram;
    wire pair_rst_core;
    wire pair_rst_sram;
    wire sram_side_down;

    reset_sync #(.STAGES(3)) u_pair_core (.clk(clk_core), .arst(pair_arst), .rst(pair_rst_core));
    reset_sync #(.STAGES(3)) u_pair_sram (.clk(clk_sram), .arst(pair_arst), .rst(pair_rst_sram));

    cdc_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1)) u_sram_down (
        .clk (clk_core),
        .rst (rst_manager),
        .d   (pair_rst_sram),
        .q   (sram_side_down)
    );

    wire sram_up = !pair_rst_core && !sram_side_down;

    // ========================================================================
    // Buffer manager
    // ========================================================================

    wire        wf_in_valid;
    wire        wf_in_ready;
    wire [83:0] wf_in_data;
    wire [15:0] write_stamp;

    // ------------------------------------------------------------------------
    // Booking request slice
    // ------------------------------------------------------------------------

    // The booking step sits in the middle of the die and the manager above
    // the SRAM, so its ready is registered here and never reaches the
    // manager's beat decisions in the same cycle.
    localparam BK_WIDTH = 38 + PORTS*8;

    wire                mgr_bk_valid;
    wire                mgr_bk_ready;
    wire [BK_WIDTH-1:0] mgr_bk_data;

    reg  [BK_WIDTH-1:0] bk_word0;
    reg  [BK_WIDTH-1:0] bk_word1;
    reg                 bk_full0;
    reg                 bk_full1;

    wire bk_take = mgr_bk_valid && !bk_full1;
    wire bk_pop  = bk_ready && bk_full0;

    assign mgr_bk_ready = !bk_full1;
    assign bk_valid     = bk_full0;
    assign {bk_marker, bk_slot, bk_len, bk_tagged, bk_group, bk_count, bk_epoch} = bk_word0;

    always @(posedge clk_core) begin
        if (bk_ready || !bk_full0)
            bk_word0 <= bk_full1 ? bk_word1 : mgr_bk_data;
        if (!bk_full1)
            bk_word1 <= mgr_bk_data;

        if (rst_manager) begin
            bk_full0 <= 1'b0;
            bk_full1 <= 1'b0;
        end else begin
            if (bk_pop || !bk_full0)
                bk_full0 <= bk_full1 || bk_take;
            bk_full1 <= bk_full0 && !bk_pop && (bk_full1 || bk_take);
        end
    end

    buf_manager #(.PORTS(PORTS)) u_manager (
        .clk_core          (clk_core),
        .rst_core          (rst_manager),
        .rst_ahead         (rst_core),
        .sram_up           (sram_up),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_sop            (in_sop),
        .in_eop            (in_eop),
        .in_marker         (in_marker),
        .in_len            (in_len),
        .in_tagged         (in_tagged),
        .in_group          (in_group),
        .in_count          (in_count),
        .in_epoch          (in_epoch),
        .bk_valid          (mgr_bk_valid),
        .bk_ready          (mgr_bk_ready),
        .bk_marker         (mgr_bk_data[PORTS*8+37]),
        .bk_slot           (mgr_bk_data[PORTS*8+36:PORTS*8+26]),
        .bk_len            (mgr_bk_data[PORTS*8+25:PORTS*8+15]),
        .bk_tagged         (mgr_bk_data[PORTS*8+14]),
        .bk_group          (mgr_bk_data[PORTS*8+13:PORTS*8+2]),
        .bk_count          (mgr_bk_data[PORTS*8+1:2]),
        .bk_epoch          (mgr_bk_data[1:0]),
        .ref_valid         (ref_valid),
        .ref_ready         (ref_ready),
        .ref_slot          (ref_slot),
        .ref_count         (ref_count),
        .rel_valid         (rel_valid),
        .rel_ready         (rel_ready),
        .rel_slot          (rel_slot),
        .wf_valid          (wf_in_valid),
        .wf_ready          (wf_in_ready),
        .wf_data           (wf_in_data),
        .write_stamp       (write_stamp),
        .pool_ready        (pool_ready),
        .free_slots        (free_slots),
        .low_water         (low_water),
        .low_water_clear   (low_water_clear),
        .ev_slot_exhausted (ev_slot_exhausted),
        .ev_packet_aborted (ev_packet_aborted),
        .ev_ref_error      (ev_ref_error)
    );

    // ========================================================================
    // Crossings
    // ========================================================================

    wire        wf_out_valid;
    wire        wf_out_ready;
    wire [83:0] wf_out_data;

    wire [9:0] unused_write_levels_core;
    wire [9:0] unused_write_levels_sram;

    async_fifo #(.WIDTH(84), .DEPTH_LOG2(9)) u_write_fifo (
        .wr_clk   (clk_core),
        .wr_rst   (rst_manager),
        .wr_valid (wf_in_valid),
        .wr_ready (wf_in_ready),
        .wr_data  (wf_in_data),
        .wr_level (unused_write_levels_core),
        .rd_clk   (clk_sram),
        .rd_rst   (rst_sram),
        .rd_valid (wf_out_valid),
        .rd_ready (wf_out_ready),
        .rd_data  (wf_out_data),
        .rd_level (unused_write_levels_sram)
    );

    wire [PORTS-1:0]               rq_in_valid;
    wire [PORTS-1:0]               rq_in_ready;
    wire [PORTS*35-1:0]            rq_in_data;
    wire [PORTS-1:0]               rq_out_valid;
    wire [PORTS-1:0]               rq_out_ready;
    wire [PORTS*35-1:0]            rq_out_data;
    wire [PORTS-1:0]               df_push;
    wire [PORTS*65-1:0]            df_word;
    wire [PORTS*(DATA_LOG2+1)-1:0] df_level;
    wire [PORTS-1:0]               df_valid;
    wire [PORTS-1:0]               df_ready;
    wire [PORTS*65-1:0]            df_data;

    generate
        for (g = 0; g < PORTS; g = g + 1) begin : g_port
            wire [2:0]         unused_request_level_core;
            wire [2:0]         unused_request_level_sram;
            wire [DATA_LOG2:0] unused_data_level_core;
            wire               unused_data_ready;
            wire               port_rst_sram;

            // The port's FIFOs sit beside the port, so their sram side takes a
            // copy of rst_sram made on the way, and no reset net runs from the
            // middle of the die to a corner in one cycle.
            reset_sync #(.STAGES(2)) u_sram_rst (.clk(clk_sram), .arst(rst_sram), .rst(port_rst_sram));
            buf_copy #(.INIT(1'b1)) u_core_rst (.clk(clk_core), .rst(1'b0), .d(rst_core), .q(rst_port[g]));

            async_fifo #(.WIDTH(35), .DEPTH_LOG2(2)) u_request_fifo (
                .wr_clk   (clk_core),
                .wr_rst   (rst_port[g]),
                .wr_valid (rq_in_valid[g]),
                .wr_ready (rq_in_ready[g]),
                .wr_data  (rq_in_data[g*35 +: 35]),
                .wr_level (unused_request_level_core),
                .rd_clk   (clk_sram),
                .rd_rst   (port_rst_sram),
                .rd_valid (rq_out_valid[g]),
                .rd_ready (rq_out_ready[g]),
                .rd_data  (rq_out_data[g*35 +: 35]),
                .rd_level (unused_request_level_sram)
            );

            // The controller reserves space before each read burst, so a
            // push never meets a full FIFO and wr_ready is not needed.
            async_fifo #(.WIDTH(65), .DEPTH_LOG2(DATA_LOG2)) u_data_fifo (
                .wr_clk   (clk_sram),
                .wr_rst   (port_rst_sram),
                .wr_valid (df_push[g]),
                .wr_ready (unused_data_ready),
                .wr_data  (df_word[g*65 +: 65]),
                .wr_level (df_level[g*(DATA_LOG2+1) +: DATA_LOG2+1]),
                .rd_clk   (clk_core),
                .rd_rst   (rst_port[g]),
                .rd_valid (df_valid[g]),
                .rd_ready (df_ready[g]),
                .rd_data  (df_data[g*65 +: 65]),
                .rd_level (unused_data_level_core)
            );

            buf_read_client u_client (
                .clk_core     (clk_core),
                .rst_core     (rst_port[g]),
                .sram_up      (sram_up),
                .write_stamp  (write_stamp),
                .req_valid    (req_valid[g]),
                .req_ready    (req_ready[g]),
                .req_slot     (req_slot[g*11 +: 11]),
                .req_len      (req_len[g*11 +: 11]),
                .rq_valid     (rq_in_valid[g]),
                .rq_ready     (rq_in_ready[g]),
                .rq_data      (rq_in_data[g*35 +: 35]),
                .df_valid     (df_valid[g]),
                .df_ready     (df_ready[g]),
                .df_data      (df_data[g*65 +: 65]),
                .out_valid    (rd_valid[g]),
                .out_ready    (rd_ready[g]),
                .out_data     (rd_data[g*64 +: 64]),
                .out_sop      (rd_sop[g]),
                .out_eop      (rd_eop[g]),
                .out_mty      (rd_mty[g*3 +: 3]),
                .out_err      (rd_err[g]),
                .parity_error (ev_parity_error[g])
            );
        end
    endgenerate

    // ========================================================================
    // SRAM controller
    // ========================================================================

    wire [31:0] stat_gray;

    buf_sram_ctrl #(
        .PORTS        (PORTS),
        .READ_LATENCY (READ_LATENCY),
        .TURNAROUND   (TURNAROUND),
        .BURST        (BURST),
        .DATA_LOG2    (DATA_LOG2)
    ) u_sram_ctrl (
        .clk_sram      (clk_sram),
        .rst_sram      (pair_rst_sram),
        .wf_valid      (wf_out_valid),
        .wf_ready      (wf_out_ready),
        .wf_data       (wf_out_data),
        .rq_valid      (rq_out_valid),
        .rq_ready      (rq_out_ready),
        .rq_data       (rq_out_data),
        .rd_push       (df_push),
        .rd_word       (df_word),
        .rd_level      (df_level),
        .sram_addr     (sram_addr),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_bw_n     (sram_bw_n),
        .sram_oe_n     (sram_oe_n),
        .sram_dq_out   (sram_dq_out),
        .sram_dq_oe    (sram_dq_oe),
        .sram_dq_in    (sram_dq_in),
        .stat_command  (stat_command),
        .stat_wait     (stat_wait),
        .parity_error  (sram_parity_error),
        .stat_counts   (stat_gray)
    );

    // ------------------------------------------------------------------------
    // Statistics into the core
    // ------------------------------------------------------------------------

    // The Gray counts change by one step per sram cycle at most, so each
    // synchronized sample is a count that was really held. The synchronizer
    // has no reset, because the counts run on through a core reset.
    wire [31:0] stat_gray_core;

    cdc_sync #(.WIDTH(32), .STAGES(2)) u_stat_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (stat_gray),
        .q   (stat_gray_core)
    );

    function [7:0] gray_to_binary(input [7:0] gray);
        integer b;
        begin
            gray_to_binary[7] = gray[7];
            for (b = 6; b >= 0; b = b - 1)
                gray_to_binary[b] = gray_to_binary[b + 1] ^ gray[b];
        end
    endfunction

    always @(posedge clk_core) begin : stat_binary
        integer k;
        for (k = 0; k < 4; k = k + 1)
            stat_counts[8*k +: 8] <= gray_to_binary(stat_gray_core[8*k +: 8]);
    end

endmodule
