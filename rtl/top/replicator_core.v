// ============================================================================
// replicator_core.v : integrated core of the replicator image
// ============================================================================

module replicator_core (
    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire        clk_link_l,
    input  wire        rst_link_l,
    input  wire        clk_link_r,
    input  wire        rst_link_r,
    input  wire        clk_tx,
    input  wire        rst_tx,
    input  wire        clk_rx0,
    input  wire        rst_rx0,
    input  wire        clk_rx1,
    input  wire        rst_rx1,

    // ------------------------------------------------------------------------
    // Uplinks
    // ------------------------------------------------------------------------
    input  wire [3:0]  rx0_data_rise,
    input  wire [3:0]  rx0_data_fall,
    input  wire        rx0_ctl_rise,
    input  wire        rx0_ctl_fall,
    input  wire [3:0]  rx1_data_rise,
    input  wire [3:0]  rx1_data_fall,
    input  wire        rx1_ctl_rise,
    input  wire        rx1_ctl_fall,

    output wire [3:0]  tx0_data_rise,
    output wire [3:0]  tx0_data_fall,
    output wire        tx0_ctl_rise,
    output wire        tx0_ctl_fall,
    output wire [3:0]  tx1_data_rise,
    output wire [3:0]  tx1_data_fall,
    output wire        tx1_ctl_rise,
    output wire        tx1_ctl_fall,

    input  wire [1:0]  rx_clock_ok,
    output reg  [1:0]  phy_rst_n,
    output wire [1:0]  phy_mdc,
    input  wire [1:0]  phy_mdio_in,
    output wire [1:0]  phy_mdio_out,
    output wire [1:0]  phy_mdio_oe,
    output wire        cpu_irq_n,

    // ------------------------------------------------------------------------
    // MAC links
    // ------------------------------------------------------------------------
    output wire [11:0] link0_lanes,
    output wire [11:0] link1_lanes,
    output wire [11:0] link2_lanes,
    output wire [11:0] link3_lanes,
    input  wire [3:0]  link0_return,
    input  wire [3:0]  link1_return,
    input  wire [3:0]  link2_return,
    input  wire [3:0]  link3_return,

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------
    output wire [18:0] sram_addr,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire [7:0]  sram_bw_n,
    output wire [71:0] sram_dq_out,
    output wire [7:0]  sram_dq_oe,
    input  wire [71:0] sram_dq_in,

    // ------------------------------------------------------------------------
    // Register port and configuration flash
    // ------------------------------------------------------------------------
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire [3:0]  qspi_io_oe,

    output wire        flash_clk,
    output wire        flash_cs_n,
    input  wire [3:0]  flash_io_in,
    output wire [3:0]  flash_io_out,
    output wire [3:0]  flash_io_oe
);

    `include "regmap.vh"

    localparam PORTS = 4;

    // Frame period limits for sync acquisition, 5 us to 150 us in core cycles
    localparam [15:0] MIN_PERIOD = 16'd450;
    localparam [15:0] MAX_PERIOD = 16'd13500;

    // sram_addr to sram_dq_in in clk_sram cycles through the top level's I/O
    // registers and the 90 degree device clock
    localparam SRAM_READ_LATENCY = 4;

    genvar p;

    // ========================================================================
    // Domain state seen from the core
    // ========================================================================

    wire link_down_l;
    wire link_down_r;
    wire sram_down;

    reset_sync #(.STAGES(3)) u_link_l_down (.clk(clk_core), .arst(rst_link_l), .rst(link_down_l));
    reset_sync #(.STAGES(3)) u_link_r_down (.clk(clk_core), .arst(rst_link_r), .rst(link_down_r));
    reset_sync #(.STAGES(3)) u_sram_down   (.clk(clk_core), .arst(rst_sram),   .rst(sram_down));

    wire [PORTS-1:0] link_down = {link_down_r, link_down_r, link_down_l, link_down_l};

    // ========================================================================
    // Core reset copies
    // ========================================================================

    // Every unit and every port takes its own registered copy of rst_core, so
    // no reset net spans the die. All copies leave reset in the same cycle.
    wire             rst_regs;
    /* verilator lint_off SYNCASYNCNET */
    wire [1:0]       rst_uplink;
    /* verilator lint_on SYNCASYNCNET */
    wire             rst_merge;
    wire             rst_classify;
    wire             rst_buffer;
    wire             rst_sched;
    wire             rst_lists;
    wire [PORTS-1:0] rst_sched_port;
    wire [PORTS-1:0] rst_lane;

    reset_copy u_rst_regs     (.clk(clk_core), .rst_in(rst_core), .rst(rst_regs));
    reset_copy u_rst_merge    (.clk(clk_core), .rst_in(rst_core), .rst(rst_merge));
    reset_copy u_rst_classify (.clk(clk_core), .rst_in(rst_core), .rst(rst_classify));
    reset_copy u_rst_buffer   (.clk(clk_core), .rst_in(rst_core), .rst(rst_buffer));
    reset_copy u_rst_sched    (.clk(clk_core), .rst_in(rst_core), .rst(rst_sched));
    reset_copy u_rst_lists    (.clk(clk_core), .rst_in(rst_core), .rst(rst_lists));

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_rst_uplink
            reset_copy u_rst (.clk(clk_core), .rst_in(rst_core), .rst(rst_uplink[p]));
        end
        for (p = 0; p < PORTS; p = p + 1) begin : g_rst_port
            reset_copy u_rst_sched (.clk(clk_core), .rst_in(rst_core), .rst(rst_sched_port[p]));
            reset_copy u_rst_lane  (.clk(clk_core), .rst_in(rst_core), .rst(rst_lane[p]));
        end
    endgenerate

    // ========================================================================
    // PHY reset
    // ========================================================================

    // The PHYs stay in reset from configuration until 2^20 core cycles after
    // the first release of rst_core. The count has no reset of its own, so a
    // later core reset leaves the PHYs and their links alone.
    reg [20:0] phy_hold;

    initial begin
        phy_hold  = 21'd0;
        phy_rst_n = 2'b00;
    end

    always @(posedge clk_core) begin
        if (!rst_core && !phy_hold[20])
            phy_hold <= phy_hold + 21'd1;
        phy_rst_n <= {2{phy_hold[20]}};
    end

    // ========================================================================
    // Register port
    // ========================================================================

    wire [1:0]   uplink_enable;
    wire [1:0]   uplink_mb_write;
    wire [17:0]  uplink_mb_address;
    wire [31:0]  uplink_mb_data;
    wire [1:0]   uplink_mb_start;
    wire [10:0]  uplink_mb_length;
    wire [1:0]   uplink_mb_busy;
    wire [1:0]   uplink_mb_done;
    wire [1:0]   uplink_mb_refused;
    wire [1:0]   uplink_good_frame;
    wire [21:0]  uplink_good_bytes;
    wire [1:0]   uplink_fcs_error;
    wire [1:0]   uplink_length_error;
    wire [1:0]   uplink_overflow;

    wire         classifier_cmd_valid;
    wire         classifier_cmd_ready;
    wire [1:0]   classifier_cmd_op;
    wire [11:0]  classifier_cmd_vid;
    wire [31:0]  classifier_cmd_da;
    wire [11:0]  classifier_cmd_group;
    wire         classifier_cmd_done;
    wire [3:0]   classifier_cmd_status;
    wire [11:0]  classifier_cmd_found_group;
    wire [12:0]  classifier_entries;
    wire [4:0]   classifier_overflow_used;
    wire [8:0]   classifier_insert_moves;
    wire         classifier_no_group;
    wire         classifier_no_member;
    reg          ingress_no_member;

    wire [11:0]  buffer_free_slots;
    wire [11:0]  buffer_low_water;
    wire         buffer_low_water_clear;
    wire         buffer_slot_exhausted;
    wire         buffer_packet_aborted;
    wire [PORTS-1:0] buffer_parity_error;
    wire         buffer_ref_error;
    wire [31:0]  buffer_stat_counts;

    wire         lists_cmd_valid;
    wire         lists_cmd_ready;
    wire [1:0]   lists_cmd_op;
    wire [1:0]   lists_cmd_port;
    wire [7:0]   lists_cmd_onu;
    wire [11:0]  lists_cmd_group;
    wire         lists_cmd_done;
    wire [3:0]   lists_cmd_status;
    wire [7:0]   lists_cmd_members;
    wire [31:0]  lists_fanout_limit;
    wire [51:0]  lists_pool_free;

    wire [63:0]  sched_frame_budget;
    wire [15:0]  sched_cutoff_lead;
    wire [15:0]  sched_skew_limit;
    wire [11:0]  sched_sync_state;
    wire [63:0]  sched_period;
    wire [191:0] sched_last_frame;
    wire [3:0]   sched_map_sent;
    wire [3:0]   sched_late_map;
    wire [3:0]   sched_sync_loss;
    wire [3:0]   sched_no_frame;
    wire [3:0]   sched_out_of_sync;
    wire [3:0]   sched_skew_ports;
    wire         sched_skew_last;
    wire         sched_epoch_mismatch;
    wire [3:0]   sched_list_overflow;
    wire [3:0]   sched_stall_flush;

    wire         keys_stage_write;
    wire [1:0]   keys_stage_word;
    wire [31:0]  keys_stage_data;
    wire [3:0]   keys_cmd_valid;
    wire [3:0]   keys_cmd_ready;
    wire [1:0]   keys_cmd_op;
    wire [7:0]   keys_cmd_onu;
    wire [47:0]  keys_cmd_frame;
    wire [3:0]   keys_cmd_done;
    wire [7:0]   keys_cmd_status;
    wire [3:0]   keys_cmd_armed;
    wire [3:0]   keys_cmd_current;
    wire [35:0]  keys_armed_count;
    wire [3:0]   keys_check_error;
    wire [3:0]   framer_ks_error;

    wire [3:0]   onu_host_valid;
    wire         onu_host_write;
    wire [7:0]   onu_host_onu;
    wire [31:0]  onu_host_wdata;
    wire [3:0]   onu_host_done;
    wire [127:0] onu_host_rdata;

    wire [3:0]   link_enable;
    wire [3:0]   link_resync;
    wire [7:0]   link_state;
    wire [7:0]   link_phase;
    wire [39:0]  link_credits;
    wire [31:0]  link_session;
    wire [3:0]   link_acked;
    wire [3:0]   link_copy_sent;
    wire [43:0]  link_copy_bytes;
    wire [3:0]   link_flush_sent;
    wire [3:0]   link_code_error;
    wire [31:0]  link_mac_status;
    wire [3:0]   link_underrun;
    wire [3:0]   link_underrun_event;

    regs_top u_regs (
        .clk_core                   (clk_core),
        .rst_core                   (rst_regs),
        .qspi_sck                   (qspi_sck),
        .qspi_cs_n                  (qspi_cs_n),
        .qspi_io_in                 (qspi_io_in),
        .qspi_io_out                (qspi_io_out),
        .qspi_io_oe                 (qspi_io_oe),
        .status_resets              ({rst_rx1, rst_rx0, rst_tx, rst_link_r, rst_link_l, rst_sram}),
        .status_locks               ({!rst_tx, !rst_link_r, !rst_link_l, !rst_sram}),
        .cpu_irq_n                  (cpu_irq_n),
        .uplink_enable              (uplink_enable),
        .uplink_rx_clock            (rx_clock_ok),
        .uplink_mb_write            (uplink_mb_write),
        .uplink_mb_address          (uplink_mb_address),
        .uplink_mb_data             (uplink_mb_data),
        .uplink_mb_start            (uplink_mb_start),
        .uplink_mb_length           (uplink_mb_length),
        .uplink_mb_busy             (uplink_mb_busy),
        .uplink_mb_done             (uplink_mb_done),
        .uplink_mb_refused          (uplink_mb_refused),
        .uplink_good_frame          (uplink_good_frame),
        .uplink_good_bytes          (uplink_good_bytes),
        .uplink_fcs_error           (uplink_fcs_error),
        .uplink_length_error        (uplink_length_error),
        .uplink_overflow            (uplink_overflow),
        .classifier_cmd_valid       (classifier_cmd_valid),
        .classifier_cmd_ready       (classifier_cmd_ready),
        .classifier_cmd_op          (classifier_cmd_op),
        .classifier_cmd_vid         (classifier_cmd_vid),
        .classifier_cmd_da          (classifier_cmd_da),
        .classifier_cmd_group       (classifier_cmd_group),
        .classifier_cmd_done        (classifier_cmd_done),
        .classifier_cmd_status      (classifier_cmd_status),
        .classifier_cmd_found_group (classifier_cmd_found_group),
        .classifier_entries         (classifier_entries),
        .classifier_overflow_used   (classifier_overflow_used),
        .classifier_insert_moves    (classifier_insert_moves),
        .classifier_no_group        (classifier_no_group),
        .classifier_no_member       (ingress_no_member),
        .buffer_free_slots          (buffer_free_slots),
        .buffer_low_water           (buffer_low_water),
        .buffer_low_water_clear     (buffer_low_water_clear),
        .buffer_slot_exhausted      (buffer_slot_exhausted),
        .buffer_parity_error        (|buffer_parity_error),
        .buffer_ref_error           (buffer_ref_error),
        .buffer_stat_counts         (buffer_stat_counts),
        .lists_cmd_valid            (lists_cmd_valid),
        .lists_cmd_ready            (lists_cmd_ready),
        .lists_cmd_op               (lists_cmd_op),
        .lists_cmd_port             (lists_cmd_port),
        .lists_cmd_onu              (lists_cmd_onu),
        .lists_cmd_group            (lists_cmd_group),
        .lists_cmd_done             (lists_cmd_done),
        .lists_cmd_status           (lists_cmd_status),
        .lists_cmd_members          (lists_cmd_members),
        .lists_fanout_limit         (lists_fanout_limit),
        .lists_pool_free            (lists_pool_free),
        .sched_frame_budget         (sched_frame_budget),
        .sched_cutoff_lead          (sched_cutoff_lead),
        .sched_skew_limit           (sched_skew_limit),
        .sched_skew_event           (sched_skew_ports),
        .sched_skew_last            (sched_skew_last),
        .sched_sync_state           (sched_sync_state),
        .sched_period               (sched_period),
        .sched_last_frame           (sched_last_frame),
        .sched_map_sent             (sched_map_sent),
        .sched_late_map             (sched_late_map),
        .sched_sync_loss            (sched_sync_loss),
        .sched_no_frame             (sched_no_frame),
        .sched_out_of_sync          (sched_out_of_sync),
        .sched_epoch_mismatch       (sched_epoch_mismatch),
        .sched_list_overflow        (sched_list_overflow),
        .sched_stall_flush          (sched_stall_flush),
        .keys_stage_write           (keys_stage_write),
        .keys_stage_word            (keys_stage_word),
        .keys_stage_data            (keys_stage_data),
        .keys_cmd_valid             (keys_cmd_valid),
        .keys_cmd_ready             (keys_cmd_ready),
        .keys_cmd_op                (keys_cmd_op),
        .keys_cmd_onu               (keys_cmd_onu),
        .keys_cmd_frame             (keys_cmd_frame),
        .keys_cmd_done              (keys_cmd_done),
        .keys_cmd_status            (keys_cmd_status),
        .keys_cmd_armed             (keys_cmd_armed),
        .keys_cmd_current           (keys_cmd_current),
        .keys_armed_count           (keys_armed_count),
        .keys_check_error           (keys_check_error),
        .framer_ks_error            (framer_ks_error),
        .onu_host_valid             (onu_host_valid),
        .onu_host_write             (onu_host_write),
        .onu_host_onu               (onu_host_onu),
        .onu_host_wdata             (onu_host_wdata),
        .onu_host_done              (onu_host_done),
        .onu_host_rdata             (onu_host_rdata),
        .link_enable                (link_enable),
        .link_resync                (link_resync),
        .link_state                 (link_state),
        .link_phase                 (link_phase),
        .link_credits               (link_credits),
        .link_session               (link_session),
        .link_acked                 (link_acked),
        .link_copy_sent             (link_copy_sent),
        .link_copy_bytes            (link_copy_bytes),
        .link_flush_sent            (link_flush_sent),
        .link_code_error            (link_code_error),
        .link_mac_status            (link_mac_status),
        .link_underrun              (link_underrun),
        .link_underrun_event        (link_underrun_event),
        .flash_clk                  (flash_clk),
        .flash_cs_n                 (flash_cs_n),
        .flash_io_in                (flash_io_in),
        .flash_io_out               (flash_io_out),
        .flash_io_oe                (flash_io_oe),
        .phy_mdc                    (phy_mdc),
        .phy_mdio_in                (phy_mdio_in),
        .phy_mdio_out               (phy_mdio_out),
        .phy_mdio_oe                (phy_mdio_oe)
    );

    // ========================================================================
    // Uplink MACs
    // ========================================================================

    wire [1:0]   cut_epoch;
    wire [1:0]   rx_down;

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

    wire [7:0]   rx_data_rise = {rx1_data_rise, rx0_data_rise};
    wire [7:0]   rx_data_fall = {rx1_data_fall, rx0_data_fall};
    wire [1:0]   rx_ctl_rise  = {rx1_ctl_rise, rx0_ctl_rise};
    wire [1:0]   rx_ctl_fall  = {rx1_ctl_fall, rx0_ctl_fall};
    wire [1:0]   clk_rx       = {clk_rx1, clk_rx0};
    wire [1:0]   rst_rx       = {rst_rx1, rst_rx0};

    wire [7:0]   tx_data_rise;
    wire [7:0]   tx_data_fall;
    wire [1:0]   tx_ctl_rise;
    wire [1:0]   tx_ctl_fall;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_uplink
            uplink_rx #(.UPLINK(p)) u_rx (
                .clk_rx       (clk_rx[p]),
                .rst_rx       (rst_rx[p]),
                .rx_data_rise (rx_data_rise[4*p +: 4]),
                .rx_data_fall (rx_data_fall[4*p +: 4]),
                .rx_ctl_rise  (rx_ctl_rise[p]),
                .rx_ctl_fall  (rx_ctl_fall[p]),
                .clk_core     (clk_core),
                .rst_core     (rst_uplink[p]),
                .epoch        (cut_epoch),
                .enable       (uplink_enable[p]),
                .rx_down      (rx_down[p]),
                .out_valid    (up_valid[p]),
                .out_ready    (up_ready[p]),
                .out_data     (up_data[64*p +: 64]),
                .out_sop      (up_sop[p]),
                .out_eop      (up_eop[p]),
                .out_mty      (up_mty[3*p +: 3]),
                .out_len      (up_len[11*p +: 11]),
                .out_epoch    (up_epoch[2*p +: 2]),
                .out_uplink   (up_uplink[p]),
                .out_marker   (up_marker[p]),
                .good_frame   (uplink_good_frame[p]),
                .good_bytes   (uplink_good_bytes[11*p +: 11]),
                .fcs_error    (uplink_fcs_error[p]),
                .length_error (uplink_length_error[p]),
                .overflow     (uplink_overflow[p])
            );

            uplink_tx u_tx (
                .clk_core     (clk_core),
                .rst_core     (rst_uplink[p]),
                .mb_write     (uplink_mb_write[p]),
                .mb_address   (uplink_mb_address[9*p +: 9]),
                .mb_data      (uplink_mb_data),
                .mb_start     (uplink_mb_start[p]),
                .mb_length    (uplink_mb_length),
                .mb_busy      (uplink_mb_busy[p]),
                .mb_done      (uplink_mb_done[p]),
                .mb_refused   (uplink_mb_refused[p]),
                .clk_tx       (clk_tx),
                .rst_tx       (rst_tx),
                .tx_data_rise (tx_data_rise[4*p +: 4]),
                .tx_data_fall (tx_data_fall[4*p +: 4]),
                .tx_ctl_rise  (tx_ctl_rise[p]),
                .tx_ctl_fall  (tx_ctl_fall[p])
            );
        end
    endgenerate

    assign tx0_data_rise = tx_data_rise[3:0];
    assign tx0_data_fall = tx_data_fall[3:0];
    assign tx0_ctl_rise  = tx_ctl_rise[0];
    assign tx0_ctl_fall  = tx_ctl_fall[0];
    assign tx1_data_rise = tx_data_rise[7:4];
    assign tx1_data_fall = tx_data_fall[7:4];
    assign tx1_ctl_rise  = tx_ctl_rise[1];
    assign tx1_ctl_fall  = tx_ctl_fall[1];

    // ========================================================================
    // Merge
    // ========================================================================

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

    // The epoch is registered beside the merge, one cycle behind the uplinks'
    // synchronizers, which take at least two.
    reg [1:0] merge_epoch;

    always @(posedge clk_core) begin
        if (rst_merge)
            merge_epoch <= 2'b00;
        else
            merge_epoch <= cut_epoch;
    end

    uplink_merge u_merge (
        .clk_core   (clk_core),
        .rst_core   (rst_merge),
        .rx_down    (rx_down),
        .epoch      (merge_epoch),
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

    // ========================================================================
    // Classifier
    // ========================================================================

    wire        cl_valid;
    wire        cl_ready;
    wire [63:0] cl_data;
    wire        cl_sop;
    wire        cl_eop;
    wire [10:0] cl_len;
    wire [1:0]  cl_epoch;
    wire        cl_marker;
    wire [11:0] cl_group;
    wire        cl_tagged;
    wire [31:0] cl_counts;

    wire        count_read;
    wire [11:0] count_group;
    wire [31:0] member_counts;

    wire [PORTS-1:0] port_run;
    reg  [PORTS-1:0] classify_run;

    // the ports' running state, registered beside the classifier
    always @(posedge clk_core) begin
        if (rst_classify)
            classify_run <= {PORTS{1'b0}};
        else
            classify_run <= port_run;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    classify_top #(.COUNT_LATENCY(2)) u_classify (
        .clk_core        (clk_core),
        .rst_core        (rst_classify),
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
        .out_valid       (cl_valid),
        .out_ready       (cl_ready),
        .out_data        (cl_data),
        .out_sop         (cl_sop),
        .out_eop         (cl_eop),
        .out_mty         (),
        .out_len         (cl_len),
        .out_epoch       (cl_epoch),
        .out_uplink      (),
        .out_marker      (cl_marker),
        .out_group       (cl_group),
        .out_tagged      (cl_tagged),
        .out_counts      (cl_counts),
        .count_read      (count_read),
        .count_group     (count_group),
        .counts          (member_counts),
        .in_sync         (classify_run),
        .cmd_valid       (classifier_cmd_valid),
        .cmd_ready       (classifier_cmd_ready),
        .cmd_op          (classifier_cmd_op),
        .cmd_vid         (classifier_cmd_vid),
        .cmd_da          (classifier_cmd_da),
        .cmd_group       (classifier_cmd_group),
        .cmd_done        (classifier_cmd_done),
        .cmd_status      (classifier_cmd_status),
        .cmd_found_group (classifier_cmd_found_group),
        .entries         (classifier_entries),
        .overflow_used   (classifier_overflow_used),
        .insert_moves    (classifier_insert_moves),
        .clearing        (),
        .drop_no_group   (classifier_no_group),
        .drop_no_member  (classifier_no_member)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Buffer manager and SRAM controller
    // ========================================================================

    wire                 rq_valid;
    wire                 rq_ready;
    wire                 rq_marker;
    wire [10:0]          rq_slot;
    wire [10:0]          rq_len;
    wire                 rq_tagged;
    wire [11:0]          rq_group;
    wire [PORTS*8-1:0]   rq_count;
    wire [1:0]           rq_epoch;

    wire                 bk_valid;
    wire                 bk_ready;
    wire                 bk_marker;
    wire [10:0]          bk_slot;
    wire [10:0]          bk_len;
    wire                 bk_tagged;
    wire [11:0]          bk_group;
    wire [PORTS*8-1:0]   bk_count;
    wire [1:0]           bk_epoch;

    wire                 ref_valid;
    wire                 ref_ready;
    wire [10:0]          ref_slot;
    wire [2:0]           ref_count;

    wire [PORTS-1:0]     rel_valid;
    wire [PORTS-1:0]     rel_ready;
    wire [PORTS*11-1:0]  rel_slot;

    wire [PORTS-1:0]     req_valid;
    wire [PORTS-1:0]     req_ready;
    wire [PORTS*11-1:0]  req_slot;
    wire [PORTS*11-1:0]  req_len;
    wire [PORTS-1:0]     rd_valid;
    wire [PORTS-1:0]     rd_ready;
    wire [PORTS*64-1:0]  rd_data;
    wire [PORTS-1:0]     rd_eop;

    /* verilator lint_off PINCONNECTEMPTY */
    buf_top #(.PORTS(PORTS), .READ_LATENCY(SRAM_READ_LATENCY)) u_buffer (
        .clk_core          (clk_core),
        .rst_core          (rst_buffer),
        .clk_sram          (clk_sram),
        .rst_sram          (rst_sram),
        .in_valid          (cl_valid),
        .in_ready          (cl_ready),
        .in_data           (cl_data),
        .in_sop            (cl_sop),
        .in_eop            (cl_eop),
        .in_marker         (cl_marker),
        .in_len            (cl_len),
        .in_tagged         (cl_tagged),
        .in_group          (cl_group),
        .in_count          (cl_counts),
        .in_epoch          (cl_epoch),
        .bk_valid          (rq_valid),
        .bk_ready          (rq_ready),
        .bk_marker         (rq_marker),
        .bk_slot           (rq_slot),
        .bk_len            (rq_len),
        .bk_tagged         (rq_tagged),
        .bk_group          (rq_group),
        .bk_count          (rq_count),
        .bk_epoch          (rq_epoch),
        .ref_valid         (ref_valid),
        .ref_ready         (ref_ready),
        .ref_slot          (ref_slot),
        .ref_count         (ref_count),
        .rel_valid         (rel_valid),
        .rel_ready         (rel_ready),
        .rel_slot          (rel_slot),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_slot          (req_slot),
        .req_len           (req_len),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_data           (rd_data),
        .rd_sop            (),
        .rd_eop            (rd_eop),
        .rd_mty            (),
        .rd_err            (),
        .sram_addr         (sram_addr),
        .sram_ce_n         (sram_ce_n),
        .sram_we_n         (sram_we_n),
        .sram_adv_ld_n     (sram_adv_ld_n),
        .sram_bw_n         (sram_bw_n),
        .sram_oe_n         (sram_oe_n),
        .sram_dq_out       (sram_dq_out),
        .sram_dq_oe        (sram_dq_oe),
        .sram_dq_in        (sram_dq_in),
        .pool_ready        (),
        .free_slots        (buffer_free_slots),
        .low_water         (buffer_low_water),
        .low_water_clear   (buffer_low_water_clear),
        .ev_slot_exhausted (buffer_slot_exhausted),
        .ev_packet_aborted (buffer_packet_aborted),
        .ev_ref_error      (buffer_ref_error),
        .ev_parity_error   (buffer_parity_error),
        .stat_command      (),
        .stat_wait         (),
        .sram_parity_error (),
        .stat_counts       (buffer_stat_counts)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Booking and port schedulers
    // ========================================================================

    wire [PORTS*24-1:0]  port_time;
    wire                 bk_taken;

    wire [PORTS-1:0]     sync_valid;
    wire [PORTS*48-1:0]  sync_frame;
    wire [PORTS*24-1:0]  sync_time;
    wire [PORTS-1:0]     link_fault;
    wire [PORTS-1:0]     cr_valid;
    wire [PORTS*16-1:0]  cr_units;
    wire [PORTS-1:0]     fa_valid;
    wire [PORTS*8-1:0]   fa_session;
    wire [PORTS*16-1:0]  fa_credits;
    wire [PORTS-1:0]     flush_req_valid;
    wire [PORTS-1:0]     flush_req_ready;
    wire [PORTS*8-1:0]   flush_session;

    wire [PORTS-1:0]     hp_valid;
    wire [PORTS-1:0]     hp_ready;
    wire [10:0]          hp_slot;
    wire [10:0]          hp_len;
    wire                 hp_tagged;
    wire [11:0]          hp_group;
    wire [47:0]          hp_frame;

    wire [PORTS-1:0]     we_valid;
    wire [PORTS*8-1:0]   we_onu;
    wire [PORTS-1:0]     we_first;
    wire [PORTS-1:0]     we_last;
    wire [PORTS*11-1:0]  we_slot;
    wire [PORTS*11-1:0]  we_len;
    wire [PORTS-1:0]     we_tagged;
    wire [PORTS*3-1:0]   we_tag;
    wire [PORTS*8-1:0]   walk_empty;
    wire [PORTS*3-1:0]   walk_base_tag;

    wire [PORTS-1:0]     onu_rd;
    wire [PORTS*8-1:0]   onu_addr;
    wire [PORTS*16-1:0]  onu_gem;
    wire [PORTS*12-1:0]  onu_vid;
    wire [PORTS*3-1:0]   onu_pcp;

    wire [PORTS-1:0]     map_valid;
    wire [PORTS-1:0]     map_ready;
    wire [PORTS*32-1:0]  map_data;
    wire [PORTS-1:0]     map_first;
    wire [PORTS-1:0]     map_last;

    wire [PORTS-1:0]     cp_valid;
    wire [PORTS-1:0]     cp_ready;
    wire [PORTS*11-1:0]  cp_slot;
    wire [PORTS*11-1:0]  cp_len;
    wire [PORTS-1:0]     cp_tagged;
    wire [PORTS*8-1:0]   cp_onu;
    wire [PORTS*16-1:0]  cp_gem_port;
    wire [PORTS*12-1:0]  cp_vid;
    wire [PORTS*3-1:0]   cp_pcp;
    wire [PORTS*48-1:0]  cp_frame;
    wire [PORTS*16-1:0]  cp_seq;
    wire [PORTS*11-1:0]  cp_bytes;
    wire [PORTS-1:0]     cp_first;
    wire [PORTS-1:0]     cp_last;

    wire [PORTS-1:0]     flush_event;
    wire [PORTS-1:0]     closed_valid;
    wire [PORTS*48-1:0]  closed_frame;
    wire [PORTS*48-1:0]  dispatch_frame;
    wire [PORTS-1:0]     pend_valid;
    wire [PORTS-1:0]     flushed;
    wire [PORTS*48-1:0]  newest_frame;
    wire [PORTS-1:0]     newest_valid;
    wire                 common_closed_valid;
    wire [47:0]          common_closed_frame;

    wire [PORTS-1:0]     sched_rel_valid;
    wire [PORTS-1:0]     sched_rel_ready;
    wire [PORTS*11-1:0]  sched_rel_slot;

    wire [PORTS-1:0]     port_sync;
    wire [PORTS*16-1:0]  port_credits;
    wire                 drop_packet;
    wire [PORTS-1:0]     drop_copies;

    // A link reset restarts a running resync as RESYNC does, so the MAC gets
    // a FLUSH after every link reset, also when the reset finds its port
    // waiting for FLUSH_ACK or for its SYNCs.
    reg  [PORTS-1:0] link_down_q;
    wire [PORTS-1:0] port_restart = link_resync | (link_down & ~link_down_q);

    initial link_down_q = {PORTS{1'b1}};

    always @(posedge clk_core)
        link_down_q <= link_down;

    /* verilator lint_off PINCONNECTEMPTY */
    sched_top #(.PORTS(PORTS), .TIME_W(24)) u_sched (
        .clk_core            (clk_core),
        .rst_core            (rst_sched),
        .rst_port            (rst_sched_port),
        .core_time           (),
        .port_time           (port_time),
        .min_period          (MIN_PERIOD),
        .max_period          (MAX_PERIOD),
        .cutoff_lead         (sched_cutoff_lead),
        .skew_limit          (sched_skew_limit),
        .frame_budget        (sched_frame_budget),
        .cut_epoch           (cut_epoch),
        .cut_running         (),
        .cutoff              (),
        .cut_frame           (),
        .bk_valid            (bk_valid),
        .bk_ready            (bk_ready),
        .bk_marker           (bk_marker),
        .bk_slot             (bk_slot),
        .bk_len              (bk_len),
        .bk_tagged           (bk_tagged),
        .bk_group            (bk_group),
        .bk_count            (bk_count),
        .bk_epoch            (bk_epoch),
        .bk_taken            (bk_taken),
        .ref_valid           (ref_valid),
        .ref_ready           (ref_ready),
        .ref_slot            (ref_slot),
        .ref_count           (ref_count),
        .rel_valid           (sched_rel_valid),
        .rel_ready           (sched_rel_ready),
        .rel_slot            (sched_rel_slot),
        .sync_valid          (sync_valid),
        .sync_frame          (sync_frame),
        .sync_time           (sync_time),
        .link_fault          (link_fault),
        .resync              (port_restart),
        .cr_valid            (cr_valid),
        .cr_units            (cr_units),
        .fa_valid            (fa_valid),
        .fa_session          (fa_session),
        .fa_credits          (fa_credits),
        .flush_req_valid     (flush_req_valid),
        .flush_req_ready     (flush_req_ready),
        .flush_session       (flush_session),
        .hp_valid            (hp_valid),
        .hp_ready            (hp_ready),
        .hp_slot             (hp_slot),
        .hp_len              (hp_len),
        .hp_tagged           (hp_tagged),
        .hp_group            (hp_group),
        .hp_frame            (hp_frame),
        .we_valid            (we_valid),
        .we_onu              (we_onu),
        .we_first            (we_first),
        .we_last             (we_last),
        .we_slot             (we_slot),
        .we_len              (we_len),
        .we_tagged           (we_tagged),
        .we_tag              (we_tag),
        .walk_empty          (walk_empty),
        .walk_base_tag       (walk_base_tag),
        .onu_rd              (onu_rd),
        .onu_addr            (onu_addr),
        .onu_gem             (onu_gem),
        .onu_vid             (onu_vid),
        .onu_pcp             (onu_pcp),
        .map_valid           (map_valid),
        .map_ready           (map_ready),
        .map_data            (map_data),
        .map_first           (map_first),
        .map_last            (map_last),
        .cp_valid            (cp_valid),
        .cp_ready            (cp_ready),
        .cp_slot             (cp_slot),
        .cp_len              (cp_len),
        .cp_tagged           (cp_tagged),
        .cp_onu              (cp_onu),
        .cp_gem_port         (cp_gem_port),
        .cp_vid              (cp_vid),
        .cp_pcp              (cp_pcp),
        .cp_frame            (cp_frame),
        .cp_seq              (cp_seq),
        .cp_bytes            (cp_bytes),
        .cp_first            (cp_first),
        .cp_last             (cp_last),
        .flush_event         (flush_event),
        .closed_valid        (closed_valid),
        .closed_frame        (closed_frame),
        .dispatch_frame      (dispatch_frame),
        .pend_valid          (pend_valid),
        .flushed             (flushed),
        .newest_frame        (newest_frame),
        .newest_valid        (newest_valid),
        .common_closed_valid (common_closed_valid),
        .common_closed_frame (common_closed_frame),
        .port_sync           (port_sync),
        .port_run            (port_run),
        .port_credits        (port_credits),
        .skew_alarm          (sched_skew_last),
        .skew_event          (),
        .skew_ports          (sched_skew_ports),
        .drop_packet         (drop_packet),
        .drop_copies         (drop_copies),
        .drop_count          (),
        .epoch_mismatch      (sched_epoch_mismatch),
        .list_overflow       (sched_list_overflow),
        .stall_flush         (sched_stall_flush)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Slice between booking, the banks and the port schedulers
    // ========================================================================

    wire                 hp_slice_ready;
    wire                 hp_held;
    wire [PORTS-1:0]     bank_hp_valid;
    wire [PORTS-1:0]     bank_hp_ready;
    wire [10:0]          bank_hp_slot;
    wire [10:0]          bank_hp_len;
    wire                 bank_hp_tagged;
    wire [11:0]          bank_hp_group;
    wire [2:0]           bank_hp_tag;
    wire [PORTS*8-1:0]   bank_walk_empty;
    wire [PORTS*3-1:0]   bank_walk_base_tag;
    wire [PORTS-1:0]     bank_we_valid;
    wire [PORTS*8-1:0]   bank_we_onu;
    wire [PORTS-1:0]     bank_we_first;
    wire [PORTS-1:0]     bank_we_last;
    wire [PORTS*11-1:0]  bank_we_slot;
    wire [PORTS*11-1:0]  bank_we_len;
    wire [PORTS-1:0]     bank_we_tagged;
    wire [PORTS*3-1:0]   bank_we_tag;

    assign hp_ready = {PORTS{hp_slice_ready}};

    sched_list_slice #(.PORTS(PORTS), .HANDLE_W(35)) u_list_slice (
        .clk_core           (clk_core),
        .rst_core           (rst_lists),
        .hp_valid           (hp_valid),
        .hp_ready           (hp_slice_ready),
        .hp_handle          ({hp_slot, hp_len, hp_tagged, hp_group}),
        .hp_tag             (hp_frame[2:0]),
        .held               (hp_held),
        .bank_hp_valid      (bank_hp_valid),
        .bank_hp_ready      (bank_hp_ready),
        .bank_hp_handle     ({bank_hp_slot, bank_hp_len, bank_hp_tagged, bank_hp_group}),
        .bank_hp_tag        (bank_hp_tag),
        .bank_walk_empty    (bank_walk_empty),
        .walk_empty         (walk_empty),
        .walk_base_tag      (walk_base_tag),
        .bank_walk_base_tag (bank_walk_base_tag),
        .bank_we_valid      (bank_we_valid),
        .bank_we_onu        (bank_we_onu),
        .bank_we_first      (bank_we_first),
        .bank_we_last       (bank_we_last),
        .bank_we_slot       (bank_we_slot),
        .bank_we_len        (bank_we_len),
        .bank_we_tagged     (bank_we_tagged),
        .bank_we_tag        (bank_we_tag),
        .we_valid           (we_valid),
        .we_onu             (we_onu),
        .we_first           (we_first),
        .we_last            (we_last),
        .we_slot            (we_slot),
        .we_len             (we_len),
        .we_tagged          (we_tagged),
        .we_tag             (we_tag)
    );

    // ========================================================================
    // Copy-list store
    // ========================================================================

    wire [PORTS*8-1:0] store_counts;
    wire               count_ready;
    reg                count_taken;

    // The store answers the classifier's read once its reset sweep is over.
    // The booking requests pass its booking stage, which reads the counts
    // again, and the buffer manager's counts go no further.
    always @(posedge clk_core) begin
        if (rst_lists)
            count_taken <= 1'b0;
        else
            count_taken <= count_read && count_ready;
    end

    // The counts are registered here, beside the classifier, because the four
    // count RAMs sit on the far side of the die and their read alone takes
    // 4.26 ns.
    reg [PORTS*8-1:0] member_counts_q;

    always @(posedge clk_core)
        member_counts_q <= count_taken ? store_counts : {(PORTS*8){1'b0}};

    assign member_counts = member_counts_q;

    /* verilator lint_off PINCONNECTEMPTY */
    lists_top #(.PORTS(PORTS)) u_lists (
        .clk_core      (clk_core),
        .rst_core      (rst_lists),
        .ready         (),
        .count_read    (count_read),
        .count_ready   (count_ready),
        .count_group   (count_group),
        .counts        (store_counts),
        .rq_valid      (rq_valid),
        .rq_ready      (rq_ready),
        .rq_marker     (rq_marker),
        .rq_slot       (rq_slot),
        .rq_len        (rq_len),
        .rq_tagged     (rq_tagged),
        .rq_group      (rq_group),
        .rq_epoch      (rq_epoch),
        .bk_valid      (bk_valid),
        .bk_ready      (bk_ready),
        .bk_marker     (bk_marker),
        .bk_slot       (bk_slot),
        .bk_len        (bk_len),
        .bk_tagged     (bk_tagged),
        .bk_group      (bk_group),
        .bk_count      (bk_count),
        .bk_epoch      (bk_epoch),
        .book_taken    (bk_taken),
        .book_ref      (ref_valid && ref_ready),
        .book_pushing  ((|hp_valid) || hp_held),
        .hp_valid      (bank_hp_valid),
        .hp_ready      (bank_hp_ready),
        .hp_slot       (bank_hp_slot),
        .hp_len        (bank_hp_len),
        .hp_tagged     (bank_hp_tagged),
        .hp_group      (bank_hp_group),
        .hp_tag        (bank_hp_tag),
        .walk_base_tag (bank_walk_base_tag),
        .walk_empty    (bank_walk_empty),
        .we_valid      (bank_we_valid),
        .we_ready      ({PORTS{1'b1}}),
        .we_onu        (bank_we_onu),
        .we_first      (bank_we_first),
        .we_last       (bank_we_last),
        .we_slot       (bank_we_slot),
        .we_len        (bank_we_len),
        .we_tagged     (bank_we_tagged),
        .we_group      (),
        .we_tag        (bank_we_tag),
        .cmd_valid     (lists_cmd_valid),
        .cmd_ready     (lists_cmd_ready),
        .cmd_op        (lists_cmd_op),
        .cmd_port      (lists_cmd_port),
        .cmd_onu       (lists_cmd_onu),
        .cmd_group     (lists_cmd_group),
        .cmd_done      (lists_cmd_done),
        .cmd_status    (lists_cmd_status),
        .cmd_members   (lists_cmd_members),
        .fanout_limit  (lists_fanout_limit),
        .pool_free     (lists_pool_free)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // No-member drops
    // ========================================================================

    // A request whose members were all deleted after its classifier read
    // reaches booking with a zero count on every port, and booking frees its
    // slot. It is counted with the classifier's NO_MEMBER drops. A drop of
    // each kind in one cycle holds one over, which drains because a lookup
    // starts at most once every 4 cycles and booking takes a request at most
    // once every 15.
    reg        late_no_member;
    reg  [1:0] no_member_held;
    wire       no_member_any = classifier_no_member || late_no_member || (no_member_held != 2'd0);

    always @(posedge clk_core) begin
        if (rst_lists) begin
            late_no_member    <= 1'b0;
            no_member_held    <= 2'd0;
            ingress_no_member <= 1'b0;
        end else begin
            late_no_member    <= bk_valid && bk_ready && !bk_marker &&
                                 (bk_count == {(PORTS*8){1'b0}});
            no_member_held    <= no_member_held + {1'b0, classifier_no_member} +
                                 {1'b0, late_no_member} - {1'b0, no_member_any};
            ingress_no_member <= no_member_any;
        end
    end

    wire unused_store = &{1'b0, rq_count, buffer_packet_aborted, hp_frame[47:3]};

    wire unused_uplink = &{1'b0, up_uplink};

    // ========================================================================
    // Ports
    // ========================================================================

    wire [PORTS-1:0]    clk_link = {clk_link_r, clk_link_r, clk_link_l, clk_link_l};
    wire [PORTS-1:0]    rst_link = {rst_link_r, rst_link_r, rst_link_l, rst_link_l};
    wire [PORTS*12-1:0] lanes;
    wire [PORTS*4-1:0]  return_samples = {link3_return, link2_return, link1_return, link0_return};

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : g_port
            /* verilator lint_off PINCONNECTEMPTY */
            core_port u_port (
                .clk_core            (clk_core),
                .rst_core            (rst_lane[p]),
                .clk_link            (clk_link[p]),
                .rst_link            (rst_link[p]),
                .link_down           (link_down[p]),
                .sram_down           (sram_down),
                .core_time           (port_time[24*p +: 24]),
                .cp_valid            (cp_valid[p]),
                .cp_ready            (cp_ready[p]),
                .cp_slot             (cp_slot[11*p +: 11]),
                .cp_len              (cp_len[11*p +: 11]),
                .cp_tagged           (cp_tagged[p]),
                .cp_onu              (cp_onu[8*p +: 8]),
                .cp_gem_port         (cp_gem_port[16*p +: 16]),
                .cp_vid              (cp_vid[12*p +: 12]),
                .cp_pcp              (cp_pcp[3*p +: 3]),
                .cp_frame            (cp_frame[48*p +: 48]),
                .cp_seq              (cp_seq[16*p +: 16]),
                .cp_bytes            (cp_bytes[11*p +: 11]),
                .cp_first            (cp_first[p]),
                .cp_last             (cp_last[p]),
                .map_valid           (map_valid[p]),
                .map_ready           (map_ready[p]),
                .map_data            (map_data[32*p +: 32]),
                .map_first           (map_first[p]),
                .map_last            (map_last[p]),
                .flush_event         (flush_event[p]),
                .flush_req_valid     (flush_req_valid[p]),
                .flush_req_ready     (flush_req_ready[p]),
                .flush_session       (flush_session[8*p +: 8]),
                .sched_rel_valid     (sched_rel_valid[p]),
                .sched_rel_ready     (sched_rel_ready[p]),
                .sched_rel_slot      (sched_rel_slot[11*p +: 11]),
                .onu_rd              (onu_rd[p]),
                .onu_addr            (onu_addr[8*p +: 8]),
                .onu_gem             (onu_gem[16*p +: 16]),
                .onu_vid             (onu_vid[12*p +: 12]),
                .onu_pcp             (onu_pcp[3*p +: 3]),
                .closed_valid        (closed_valid[p]),
                .closed_frame        (closed_frame[48*p +: 48]),
                .common_closed_valid (common_closed_valid),
                .common_closed_frame (common_closed_frame),
                .dispatch_frame      (dispatch_frame[48*p +: 48]),
                .pend_valid          (pend_valid[p]),
                .flushed             (flushed[p]),
                .newest_valid        (newest_valid[p]),
                .newest_frame        (newest_frame[48*p +: 48]),
                .port_sync           (port_sync[p]),
                .port_run            (port_run[p]),
                .port_credits        (port_credits[16*p +: 16]),
                .drop_packet         (drop_packet),
                .drop_copies         (drop_copies[p]),
                .sync_valid          (sync_valid[p]),
                .sync_frame          (sync_frame[48*p +: 48]),
                .sync_time           (sync_time[24*p +: 24]),
                .link_fault          (link_fault[p]),
                .cr_valid            (cr_valid[p]),
                .cr_units            (cr_units[16*p +: 16]),
                .fa_valid            (fa_valid[p]),
                .fa_session          (fa_session[8*p +: 8]),
                .fa_credits          (fa_credits[16*p +: 16]),
                .req_valid           (req_valid[p]),
                .req_ready           (req_ready[p]),
                .req_slot            (req_slot[11*p +: 11]),
                .req_len             (req_len[11*p +: 11]),
                .rd_valid            (rd_valid[p]),
                .rd_ready            (rd_ready[p]),
                .rd_data             (rd_data[64*p +: 64]),
                .rd_eop              (rd_eop[p]),
                .rel_valid           (rel_valid[p]),
                .rel_ready           (rel_ready[p]),
                .rel_slot            (rel_slot[11*p +: 11]),
                .key_stage_write     (keys_stage_write),
                .key_stage_word      (keys_stage_word),
                .key_stage_data      (keys_stage_data),
                .key_cmd_valid       (keys_cmd_valid[p]),
                .key_cmd_ready       (keys_cmd_ready[p]),
                .key_cmd_op          (keys_cmd_op),
                .key_cmd_onu         (keys_cmd_onu),
                .key_cmd_frame       (keys_cmd_frame),
                .key_cmd_done        (keys_cmd_done[p]),
                .key_cmd_status      (keys_cmd_status[2*p +: 2]),
                .key_cmd_armed       (keys_cmd_armed[p]),
                .key_cmd_current     (keys_cmd_current[p]),
                .key_armed_count     (keys_armed_count[9*p +: 9]),
                .onu_host_valid      (onu_host_valid[p]),
                .onu_host_write      (onu_host_write),
                .onu_host_onu        (onu_host_onu),
                .onu_host_wdata      (onu_host_wdata),
                .onu_host_done       (onu_host_done[p]),
                .onu_host_rdata      (onu_host_rdata[32*p +: 32]),
                .link_enable         (link_enable[p]),
                .link_resync         (link_resync[p]),
                .sync_state          (sched_sync_state[3*p +: 3]),
                .period              (sched_period[16*p +: 16]),
                .last_frame          (sched_last_frame[48*p +: 48]),
                .link_state          (link_state[2*p +: 2]),
                .link_phase          (link_phase[2*p +: 2]),
                .link_credits        (link_credits[10*p +: 10]),
                .link_session        (link_session[8*p +: 8]),
                .link_acked          (link_acked[p]),
                .link_mac_status     (link_mac_status[8*p +: 8]),
                .link_underrun       (link_underrun[p]),
                .ev_map_sent         (sched_map_sent[p]),
                .ev_late_map         (sched_late_map[p]),
                .ev_sync_loss        (sched_sync_loss[p]),
                .ev_no_frame         (sched_no_frame[p]),
                .ev_out_of_sync      (sched_out_of_sync[p]),
                .ev_copy_sent        (link_copy_sent[p]),
                .ev_copy_bytes       (link_copy_bytes[11*p +: 11]),
                .ev_flush_sent       (link_flush_sent[p]),
                .ev_code_error       (link_code_error[p]),
                .ev_underrun         (link_underrun_event[p]),
                .ev_ks_error         (framer_ks_error[p]),
                .ev_key_check_error  (keys_check_error[p]),
                .lanes               (lanes[12*p +: 12]),
                .return_samples      (return_samples[4*p +: 4])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    assign link0_lanes = lanes[11:0];
    assign link1_lanes = lanes[23:12];
    assign link2_lanes = lanes[35:24];
    assign link3_lanes = lanes[47:36];

endmodule
