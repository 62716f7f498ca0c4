// ============================================================================
// tb_regs.sv : register port testbench with a QSPI master
// ============================================================================

`timescale 1ns/1ps

module tb_regs;

`include "regmap.vh"

    // ------------------------------------------------------------------------
    // Clock, reset and bookkeeping
    // ------------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg rst_core = 1'b1;

    always #5.555 clk_core = ~clk_core;

    integer errors = 0;
    integer checks = 0;

    task check;
        input        condition;
        input [8*72-1:0] what;
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ns: %0s", $time, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // QSPI bus
    // ------------------------------------------------------------------------

    reg        qspi_sck  = 1'b0;
    reg        qspi_cs_n = 1'b1;
    reg        master_drive = 1'b0;
    reg [3:0]  master_out = 4'h0;
    wire [3:0] qspi_io_out;
    wire [3:0] qspi_io_oe;
    wire [3:0] qspi_bus = master_drive ? master_out : (|qspi_io_oe ? qspi_io_out : 4'hF);

    always @(*) begin
        if (master_drive && |qspi_io_oe) begin
            errors = errors + 1;
            $display("ERROR %0t ns: QSPI bus driven from both sides", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Flash and PHY models
    // ------------------------------------------------------------------------

    wire       flash_clk;
    wire       flash_cs_n;
    wire [3:0] flash_io_out;
    wire [3:0] flash_io_oe;
    wire       flash_miso;

    regs_flash_model u_flash (
        .flash_clk  (flash_clk),
        .flash_cs_n (flash_cs_n),
        .mosi       (flash_io_out[0]),
        .miso       (flash_miso)
    );

    wire [1:0] phy_mdc;
    wire [1:0] phy_mdio_out;
    wire [1:0] phy_mdio_oe;
    wire [1:0] phy_drive;
    wire [1:0] phy_value;
    wire [1:0] mdio_line;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_phy
            assign mdio_line[b] = phy_mdio_oe[b] ? phy_mdio_out[b] : phy_drive[b] ? phy_value[b] : 1'b1;
            regs_phy_model #(.ADDRESS(5'd1 + b[4:0])) u_phy (
                .mdc        (phy_mdc[b]),
                .mdio_line  (mdio_line[b]),
                .mdio_drive (phy_drive[b]),
                .mdio_value (phy_value[b])
            );
        end
    endgenerate

    always @(*) begin
        if (|(phy_mdio_oe & phy_drive)) begin
            errors = errors + 1;
            $display("ERROR %0t ns: MDIO driven from both sides", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Unit models
    // ------------------------------------------------------------------------

    wire        cpu_irq_n;
    wire [1:0]  uplink_enable;
    wire [1:0]  uplink_mb_write;
    wire [17:0] uplink_mb_address;
    wire [31:0] uplink_mb_data;
    wire [1:0]  uplink_mb_start;
    wire [10:0] uplink_mb_length;
    wire [1:0]  uplink_mb_busy;
    wire [1:0]  uplink_mb_done;
    wire [1:0]  uplink_mb_refused;

    wire        classifier_cmd_valid;
    wire [1:0]  classifier_cmd_op;
    wire [11:0] classifier_cmd_vid;
    wire [31:0] classifier_cmd_da;
    wire [11:0] classifier_cmd_group;
    reg         classifier_cmd_done = 1'b0;

    wire        buffer_low_water_clear;

    wire        lists_cmd_valid;
    wire [1:0]  lists_cmd_op;
    wire [1:0]  lists_cmd_port;
    wire [7:0]  lists_cmd_onu;
    wire [11:0] lists_cmd_group;
    reg         lists_cmd_done = 1'b0;
    wire [31:0] lists_fanout_limit;

    wire [63:0] sched_frame_budget;
    wire [15:0] sched_cutoff_lead;
    wire [15:0] sched_skew_limit;

    wire        keys_stage_write;
    wire [1:0]  keys_stage_word;
    wire [31:0] keys_stage_data;
    wire [3:0]  keys_cmd_valid;
    wire [1:0]  keys_cmd_op;
    wire [7:0]  keys_cmd_onu;
    wire [47:0] keys_cmd_frame;
    reg  [3:0]  keys_cmd_done = 4'd0;
    reg  [7:0]  keys_cmd_status = 8'd0;

    wire [3:0]  onu_host_valid;
    wire        onu_host_write;
    wire [7:0]  onu_host_onu;
    wire [31:0] onu_host_wdata;
    reg  [3:0]  onu_host_done = 4'd0;

    wire [3:0]  link_enable;
    wire [3:0]  link_resync;

    // events driven by the counter test
    reg  [1:0]  uplink_good_frame   = 2'd0;
    reg  [21:0] uplink_good_bytes   = 22'd0;
    reg  [1:0]  uplink_fcs_error    = 2'd0;
    reg  [1:0]  uplink_length_error = 2'd0;
    reg  [1:0]  uplink_overflow     = 2'd0;
    reg         classifier_no_group = 1'b0;
    reg         classifier_no_member = 1'b0;
    reg         buffer_slot_exhausted = 1'b0;
    reg  [3:0]  sched_map_sent = 4'd0;
    reg  [3:0]  sched_late_map = 4'd0;
    reg  [3:0]  sched_sync_loss = 4'd0;
    reg  [3:0]  sched_no_frame = 4'd0;
    reg  [3:0]  sched_out_of_sync = 4'd0;
    reg  [3:0]  link_copy_sent = 4'd0;
    reg  [43:0] link_copy_bytes = 44'd0;
    reg  [3:0]  link_flush_sent = 4'd0;
    reg  [3:0]  link_code_error = 4'd0;
    reg  [11:0] sched_sync_state = 12'd0;
    reg  [31:0] sram_counts = 32'hF0C0_8040;

    // fault and status sources
    reg  [3:0]  sched_skew_event = 4'd0;
    reg         sched_skew_last = 1'b0;
    reg         sched_epoch_mismatch = 1'b0;
    reg  [3:0]  sched_list_overflow = 4'd0;
    reg  [3:0]  sched_stall_flush = 4'd0;
    reg  [3:0]  framer_ks_error = 4'd0;
    reg  [3:0]  keys_check_error = 4'd0;
    reg  [3:0]  link_underrun_event = 4'd0;
    reg         buffer_ref_error = 1'b0;

    // Command units answer after a fixed delay
    integer classifier_wait = 0;
    integer lists_wait = 0;
    integer keys_wait [0:3];
    integer onu_wait [0:3];
    integer port;

    initial begin
        for (port = 0; port < 4; port = port + 1) begin
            keys_wait[port] = 0;
            onu_wait[port]  = 0;
        end
    end

    always @(posedge clk_core) begin : unit_models
        integer p;
        classifier_cmd_done <= (classifier_wait == 1);
        if (classifier_cmd_valid)
            classifier_wait = 100;
        else if (classifier_wait > 0)
            classifier_wait = classifier_wait - 1;

        lists_cmd_done <= (lists_wait == 1);
        if (lists_cmd_valid)
            lists_wait = 20;
        else if (lists_wait > 0)
            lists_wait = lists_wait - 1;

        for (p = 0; p < 4; p = p + 1) begin
            keys_cmd_done[p] <= (keys_wait[p] == 1);
            if (keys_cmd_valid[p]) begin
                keys_cmd_status[2*p +: 2] <= (keys_cmd_op == 2'd2) ? 2'd2 : 2'd0;
                keys_wait[p] = 5;
            end else if (keys_wait[p] > 0) begin
                keys_wait[p] = keys_wait[p] - 1;
            end

            onu_host_done[p] <= (onu_wait[p] == 1);
            if (onu_host_valid[p] && onu_wait[p] == 0 && !onu_host_done[p])
                onu_wait[p] = 3;
            else if (onu_wait[p] > 0)
                onu_wait[p] = onu_wait[p] - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    regs_top u_dut (
        .clk_core                   (clk_core),
        .rst_core                   (rst_core),
        .qspi_sck                   (qspi_sck),
        .qspi_cs_n                  (qspi_cs_n),
        .qspi_io_in                 (qspi_bus),
        .qspi_io_out                (qspi_io_out),
        .qspi_io_oe                 (qspi_io_oe),
        .status_resets              (6'b000001),
        .status_locks               (4'b1111),
        .cpu_irq_n                  (cpu_irq_n),
        .uplink_enable              (uplink_enable),
        .uplink_rx_clock            (2'b11),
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
        .classifier_cmd_ready       (1'b1),
        .classifier_cmd_op          (classifier_cmd_op),
        .classifier_cmd_vid         (classifier_cmd_vid),
        .classifier_cmd_da          (classifier_cmd_da),
        .classifier_cmd_group       (classifier_cmd_group),
        .classifier_cmd_done        (classifier_cmd_done),
        .classifier_cmd_status      (4'd0),
        .classifier_cmd_found_group (12'h5A5),
        .classifier_entries         (13'd1234),
        .classifier_overflow_used   (5'd3),
        .classifier_insert_moves    (9'd17),
        .classifier_no_group        (classifier_no_group),
        .classifier_no_member       (classifier_no_member),
        .buffer_free_slots          (12'd2000),
        .buffer_low_water           (12'd1500),
        .buffer_low_water_clear     (buffer_low_water_clear),
        .buffer_slot_exhausted      (buffer_slot_exhausted),
        .buffer_parity_error        (1'b0),
        .buffer_ref_error           (buffer_ref_error),
        .buffer_stat_counts         (sram_counts),
        .lists_cmd_valid            (lists_cmd_valid),
        .lists_cmd_ready            (1'b1),
        .lists_cmd_op               (lists_cmd_op),
        .lists_cmd_port             (lists_cmd_port),
        .lists_cmd_onu              (lists_cmd_onu),
        .lists_cmd_group            (lists_cmd_group),
        .lists_cmd_done             (lists_cmd_done),
        .lists_cmd_status           (4'd2),
        .lists_cmd_members          (8'd10),
        .lists_fanout_limit         (lists_fanout_limit),
        .lists_pool_free            ({4{13'd4096}}),
        .sched_frame_budget         (sched_frame_budget),
        .sched_cutoff_lead          (sched_cutoff_lead),
        .sched_skew_limit           (sched_skew_limit),
        .sched_skew_event           (sched_skew_event),
        .sched_skew_last            (sched_skew_last),
        .sched_sync_state           (sched_sync_state),
        .sched_period               ({4{16'd11250}}),
        .sched_last_frame           ({4{48'h1234_5678_9ABC}}),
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
        .keys_cmd_ready             (4'hF),
        .keys_cmd_op                (keys_cmd_op),
        .keys_cmd_onu               (keys_cmd_onu),
        .keys_cmd_frame             (keys_cmd_frame),
        .keys_cmd_done              (keys_cmd_done),
        .keys_cmd_status            (keys_cmd_status),
        .keys_cmd_armed             (4'd0),
        .keys_cmd_current           (4'd0),
        .keys_armed_count           (36'd0),
        .keys_check_error           (keys_check_error),
        .framer_ks_error            (framer_ks_error),
        .onu_host_valid             (onu_host_valid),
        .onu_host_write             (onu_host_write),
        .onu_host_onu               (onu_host_onu),
        .onu_host_wdata             (onu_host_wdata),
        .onu_host_done              (onu_host_done),
        .onu_host_rdata             ({32'hD3D3D3D3, 32'hC2C2C2C2, 32'hB1B1B1B1, 32'hA0A0A0A0}),
        .link_enable                (link_enable),
        .link_resync                (link_resync),
        .link_state                 (8'hFF),
        .link_phase                 (8'h1B),
        .link_credits               ({4{10'd512}}),
        .link_session               (32'h04030201),
        .link_acked                 (4'hF),
        .link_copy_sent             (link_copy_sent),
        .link_copy_bytes            (link_copy_bytes),
        .link_flush_sent            (link_flush_sent),
        .link_code_error            (link_code_error),
        .link_mac_status            (32'hA4A3_A2A1),
        .link_underrun              (4'b0100),
        .link_underrun_event        (link_underrun_event),
        .flash_clk                  (flash_clk),
        .flash_cs_n                 (flash_cs_n),
        .flash_io_in                ({2'b11, flash_miso, 1'b0}),
        .flash_io_out               (flash_io_out),
        .flash_io_oe                (flash_io_oe),
        .phy_mdc                    (phy_mdc),
        .phy_mdio_in                (mdio_line),
        .phy_mdio_out               (phy_mdio_out),
        .phy_mdio_oe                (phy_mdio_oe)
    );

    // ------------------------------------------------------------------------
    // Transmit mailboxes
    // ------------------------------------------------------------------------

    reg clk_tx = 1'b0;
    reg rst_tx = 1'b1;

    always #4 clk_tx = ~clk_tx;

    initial begin
        repeat (8) @(posedge clk_tx);
        rst_tx <= 1'b0;
    end

    // Bytes of the last frame of each uplink, preamble and FCS included
    reg [7:0] tx_frame [0:1][0:1599];
    integer   tx_bytes [0:1];

    genvar uplink;
    generate
        for (uplink = 0; uplink < 2; uplink = uplink + 1) begin : g_mailbox
            wire [3:0] data_rise;
            wire [3:0] data_fall;
            wire       ctl_rise;
            wire       ctl_fall;
            reg        ctl_last = 1'b0;

            uplink_tx u_tx (
                .clk_core     (clk_core),
                .rst_core     (rst_core),
                .mb_write     (uplink_mb_write[uplink]),
                .mb_address   (uplink_mb_address[9*uplink +: 9]),
                .mb_data      (uplink_mb_data),
                .mb_start     (uplink_mb_start[uplink]),
                .mb_length    (uplink_mb_length),
                .mb_busy      (uplink_mb_busy[uplink]),
                .mb_done      (uplink_mb_done[uplink]),
                .mb_refused   (uplink_mb_refused[uplink]),
                .clk_tx       (clk_tx),
                .rst_tx       (rst_tx),
                .tx_data_rise (data_rise),
                .tx_data_fall (data_fall),
                .tx_ctl_rise  (ctl_rise),
                .tx_ctl_fall  (ctl_fall)
            );

            always @(posedge clk_tx) begin
                ctl_last <= ctl_rise;
                if (ctl_rise && !ctl_last)
                    tx_bytes[uplink] = 0;
                if (ctl_rise && tx_bytes[uplink] < 1600) begin
                    tx_frame[uplink][tx_bytes[uplink]] = {data_fall, data_rise};
                    tx_bytes[uplink] = tx_bytes[uplink] + 1;
                end
            end

            initial tx_bytes[uplink] = 0;
            wire unused_tx = &{1'b0, ctl_fall};
        end
    endgenerate

    function [31:0] fcs_byte;
        input [31:0] state;
        input [7:0]  data;
        integer      i;
        begin
            fcs_byte = state;
            for (i = 0; i < 8; i = i + 1)
                fcs_byte = {1'b0, fcs_byte[31:1]} ^ (32'hEDB88320 & {32{fcs_byte[0] ^ data[i]}});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Effect monitors
    // ------------------------------------------------------------------------

    integer bus_accesses = 0;
    integer mailbox_writes = 0;
    integer low_water_clears = 0;

    always @(posedge clk_core) begin
        if (u_dut.rb_valid && u_dut.rb_ready)
            bus_accesses = bus_accesses + 1;
        if (uplink_mb_write[0])
            mailbox_writes = mailbox_writes + 1;
        if (buffer_low_water_clear)
            low_water_clears = low_water_clears + 1;
    end

    // ------------------------------------------------------------------------
    // QSPI master
    // ------------------------------------------------------------------------

    localparam real HALF_SCK = 10.0;

    // The master's nibble is valid from its output delay after the falling
    // edge until shortly after the rising edge, and unknown otherwise, so
    // any sample of the lines away from the rising edge reads X.
    localparam real CPU_VALID = 6.0;
    localparam real BUS_HOLD  = 2.0;

    // Chip select rises this long after the last falling edge, the
    // shortest time the CPU may leave.
    localparam real CS_HOLD = 4.0;

    // The image's slowest read path and the CPU's setup take 13.43 ns from
    // the launching SCK edge at the CPU (Clock and Reset Plan, section 6.5).
    // This bench has no pad delays, so a nibble must sit on the lines that
    // long before the edge that samples it.
    localparam real READ_SETTLE = 13.43;

    realtime read_changed_at = 0.0;

    always @(qspi_io_out or qspi_io_oe)
        read_changed_at = $realtime;

    // A nonzero cut ends the transaction after that many clocks.
    task qspi;
        input  [7:0]  opcode;
        input  [15:0] address;
        input  [31:0] wdata;
        input integer cut;
        output [31:0] rdata;
        reg    [55:0] nibbles;
        integer       total;
        integer       k;
        reg           reading;
        reg           driving;
        begin
            reading = (opcode == QSPI_OP_READ);
            total   = reading ? 26 : 14;
            nibbles = {opcode, address, wdata};
            rdata   = 32'd0;
            qspi_cs_n = 1'b0;
            #(HALF_SCK);
            for (k = 1; k <= total; k = k + 1) begin
                if (cut == 0 || k <= cut) begin
                    driving = (k <= 6 || !reading);
                    if (driving) begin
                        master_drive = 1'b1;
                        master_out   = 4'hx;
                        #(CPU_VALID) master_out = nibbles[55:52];
                        nibbles = {nibbles[51:0], 4'h0};
                        #(HALF_SCK - CPU_VALID) qspi_sck = 1'b1;
                        fork
                            #(BUS_HOLD) master_out = 4'hx;
                        join_none
                    end else begin
                        master_drive = 1'b0;
                        #(HALF_SCK) qspi_sck = 1'b1;
                    end
                    if (reading && k >= 7 && k <= 18 && |qspi_io_oe) begin
                        errors = errors + 1;
                        $display("ERROR %0t ns: data lines driven in dummy clock %0d", $time, k);
                    end
                    if (reading && k >= 19) begin
                        rdata = {rdata[27:0], qspi_bus};
                        if ($realtime - read_changed_at < READ_SETTLE) begin
                            errors = errors + 1;
                            $display("ERROR %0t ns: read nibble of clock %0d changed %0.2f ns before its edge",
                                     $time, k, $realtime - read_changed_at);
                        end
                    end
                    #(HALF_SCK);
                    if (reading && k >= 7 && k <= 17 && |qspi_io_oe) begin
                        errors = errors + 1;
                        $display("ERROR %0t ns: data lines driven before the last dummy edge", $time);
                    end
                    if (reading && k >= 18 && qspi_io_oe != 4'hF) begin
                        errors = errors + 1;
                        $display("ERROR %0t ns: data lines not driven after rising edge %0d", $time, k);
                    end
                    qspi_sck = 1'b0;
                end
            end
            master_drive = 1'b0;
            #(CS_HOLD) qspi_cs_n = 1'b1;
            #11;
            if (|qspi_io_oe) begin
                errors = errors + 1;
                $display("ERROR %0t ns: data lines still driven after chip select", $time);
            end
            #50;
        end
    endtask

    task write_reg;
        input [15:0] address;
        input [31:0] value;
        reg   [31:0] unused;
        begin
            qspi(QSPI_OP_WRITE, address, value, 0, unused);
        end
    endtask

    task read_reg;
        input  [15:0] address;
        output [31:0] value;
        begin
            qspi(QSPI_OP_READ, address, 32'd0, 0, value);
        end
    endtask

    task expect_reg;
        input [15:0]     address;
        input [31:0]     value;
        input [8*72-1:0] what;
        reg   [31:0]     seen;
        begin
            read_reg(address, seen);
            if (seen !== value)
                $display("       read 0x%08h at 0x%04h, expected 0x%08h", seen, address, value);
            check(seen === value, what);
        end
    endtask

    task poll_idle;
        input [15:0] address;
        output [31:0] value;
        integer tries;
        begin
            value = 32'd1;
            tries = 0;
            while (value[0] && tries < 2000) begin
                read_reg(address, value);
                tries = tries + 1;
            end
            check(!value[0], "command did not end");
        end
    endtask

    // Effects of a write land after its transaction ends
    task settle;
        begin
            #300;
        end
    endtask

    task core_reset;
        input integer cycles;
        begin
            @(posedge clk_core) rst_core <= 1'b1;
            repeat (cycles) @(posedge clk_core);
            rst_core <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    reg [63:0] expected [0:CNT_COUNT-1];
    reg        events_on = 1'b0;
    reg        events_full = 1'b0;
    integer    n;

    task add_event;
        input integer index;
        input integer amount;
        begin
            expected[index] = expected[index] + amount;
        end
    endtask

    // Random events on every counter input, many in one cycle
    always @(posedge clk_core) begin : event_driver
        integer u;
        integer amount;
        if (events_full) begin
            uplink_good_frame <= 2'b11; uplink_good_bytes <= {2{11'd2047}};
            uplink_fcs_error <= 2'b11; uplink_length_error <= 2'b11; uplink_overflow <= 2'b11;
            classifier_no_group <= 1'b1; classifier_no_member <= 1'b1; buffer_slot_exhausted <= 1'b1;
            sched_map_sent <= 4'hF; sched_late_map <= 4'hF; sched_sync_loss <= 4'hF;
            sched_no_frame <= 4'hF; sched_out_of_sync <= 4'hF;
            link_copy_sent <= 4'hF; link_copy_bytes <= {4{11'd2047}};
            link_flush_sent <= 4'hF; link_code_error <= 4'hF;
        end else if (events_on) begin
            for (u = 0; u < 2; u = u + 1) begin
                uplink_good_frame[u]   <= $urandom % 2;
                amount = 60 + $urandom % 1988;
                uplink_good_bytes[11*u +: 11] <= amount;
                uplink_fcs_error[u]    <= $urandom % 2;
                uplink_length_error[u] <= $urandom % 4 == 0;
                uplink_overflow[u]     <= 1'b1;
            end
            classifier_no_group   <= $urandom % 2;
            classifier_no_member  <= $urandom % 2;
            buffer_slot_exhausted <= 1'b1;
            sched_map_sent    <= $urandom;
            sched_late_map    <= $urandom;
            sched_sync_loss   <= $urandom;
            sched_no_frame    <= 4'hF;
            sched_out_of_sync <= $urandom;
            link_copy_sent    <= $urandom;
            for (u = 0; u < 4; u = u + 1)
                link_copy_bytes[11*u +: 11] <= ($urandom % 2 == 0) ? 11'd2047 : 72 + $urandom % 1459;
            link_flush_sent   <= $urandom;
            link_code_error   <= $urandom;
        end else begin
            uplink_good_frame <= 0; uplink_fcs_error <= 0; uplink_length_error <= 0;
            uplink_overflow <= 0; classifier_no_group <= 0; classifier_no_member <= 0;
            buffer_slot_exhausted <= 0; sched_map_sent <= 0; sched_late_map <= 0;
            sched_sync_loss <= 0; sched_no_frame <= 0; sched_out_of_sync <= 0;
            link_copy_sent <= 0; link_flush_sent <= 0; link_code_error <= 0;
        end
    end

    // The SRAM counts move by at most two per core cycle, as the sram
    // domain does at 150 MHz. Each byte steps at its own rate.
    always @(posedge clk_core) begin : sram_driver
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (events_full)
                sram_counts[8*k +: 8] <= sram_counts[8*k +: 8] + 8'd2;
            else if (events_on)
                sram_counts[8*k +: 8] <= sram_counts[8*k +: 8] + ($urandom % 3);
        end
    end

    reg [31:0] sram_seen = 32'hF0C0_8040;

    always @(posedge clk_core) begin : sram_tally
        integer   k;
        reg [7:0] step;
        for (k = 0; k < 4; k = k + 1) begin
            step = sram_counts[8*k +: 8] - sram_seen[8*k +: 8];
            if (!rst_core)
                add_event(CNT_SRAM_BASE + k, step);
        end
        sram_seen <= sram_counts;
    end

    // Expected counts follow the inputs as the DUT sees them
    always @(posedge clk_core) begin : event_tally
        integer u;
        integer base;
        if (!rst_core) begin
            for (u = 0; u < 2; u = u + 1) begin
                base = CNT_UPLINK_BASE + u * CNT_UPLINK_STRIDE;
                if (uplink_good_frame[u]) begin
                    add_event(base + CNT_UPLINK_GOOD_FRAMES_OFFSET, 1);
                    add_event(base + CNT_UPLINK_GOOD_BYTES_OFFSET, uplink_good_bytes[11*u +: 11]);
                end
                if (uplink_fcs_error[u])    add_event(base + CNT_UPLINK_FCS_ERRORS_OFFSET, 1);
                if (uplink_length_error[u]) add_event(base + CNT_UPLINK_LENGTH_ERRORS_OFFSET, 1);
                if (uplink_overflow[u])     add_event(base + CNT_UPLINK_FIFO_OVERFLOWS_OFFSET, 1);
            end
            if (classifier_no_group)   add_event(CNT_INGRESS_NO_GROUP, 1);
            if (classifier_no_member)  add_event(CNT_INGRESS_NO_MEMBER, 1);
            if (buffer_slot_exhausted) add_event(CNT_INGRESS_SLOT_EXHAUSTED, 1);
            for (u = 0; u < 4; u = u + 1) begin
                base = CNT_PORT_BASE + u * CNT_PORT_STRIDE;
                if (link_copy_sent[u]) begin
                    add_event(base + CNT_PORT_COPIES_SENT_OFFSET, 1);
                    add_event(base + CNT_PORT_BYTES_SENT_OFFSET, link_copy_bytes[11*u +: 11]);
                end
                if (sched_map_sent[u])    add_event(base + CNT_PORT_MAPS_SENT_OFFSET, 1);
                if (sched_late_map[u])    add_event(base + CNT_PORT_LATE_MAPS_OFFSET, 1);
                if (sched_sync_loss[u])   add_event(base + CNT_PORT_SYNC_LOSSES_OFFSET, 1);
                if (link_flush_sent[u])   add_event(base + CNT_PORT_FLUSHES_OFFSET, 1);
                if (link_code_error[u])   add_event(base + CNT_PORT_CODE_ERRORS_OFFSET, 1);
                if (sched_no_frame[u])    add_event(base + CNT_PORT_NO_FRAME_OFFSET, 1);
                if (sched_out_of_sync[u]) add_event(base + CNT_PORT_OUT_OF_SYNC_OFFSET, 1);
                if (keys_cmd_done[u] && keys_cmd_op == 2'd2) add_event(base + CNT_PORT_ARM_REFUSALS_OFFSET, 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fault sources
    // ------------------------------------------------------------------------

    // A pulse is high for exactly one rising edge. LIST_OVERFLOW is a level
    // that its unit holds, so it is raised and left up.
    task raise_fault;
        input integer position;
        integer port_bit;
        begin
            port_bit = position % 4;
            @(negedge clk_core);
            if (position < REG_GLOBAL_FAULT_STATUS_STALL_FLUSH_LSB)
                sched_list_overflow[port_bit] = 1'b1;
            else if (position < REG_GLOBAL_FAULT_STATUS_KS_ERROR_LSB)
                sched_stall_flush[port_bit] = 1'b1;
            else if (position < REG_GLOBAL_FAULT_STATUS_KEY_CHECK_LSB)
                framer_ks_error[port_bit] = 1'b1;
            else if (position < REG_GLOBAL_FAULT_STATUS_UNDERRUN_LSB)
                keys_check_error[port_bit] = 1'b1;
            else if (position < REG_GLOBAL_FAULT_STATUS_EPOCH_MISMATCH_LSB)
                link_underrun_event[port_bit] = 1'b1;
            else if (position == REG_GLOBAL_FAULT_STATUS_EPOCH_MISMATCH_LSB)
                sched_epoch_mismatch = 1'b1;
            else
                buffer_ref_error = 1'b1;
            @(negedge clk_core);
            sched_stall_flush    = 4'd0;
            framer_ks_error      = 4'd0;
            keys_check_error     = 4'd0;
            link_underrun_event  = 4'd0;
            sched_epoch_mismatch = 1'b0;
            buffer_ref_error     = 1'b0;
        end
    endtask

    // Every configuration register, as address, bits held and reset value
    localparam CONFIGS = 26;

    reg [15:0] config_address [0:CONFIGS-1];
    reg [31:0] config_mask    [0:CONFIGS-1];
    reg [31:0] config_reset   [0:CONFIGS-1];

    task config_entry;
        input integer index;
        input [15:0]  address;
        input [31:0]  mask;
        input [31:0]  reset_value;
        begin
            config_address[index] = address;
            config_mask[index]    = mask;
            config_reset[index]   = reset_value;
        end
    endtask

    initial begin : config_table
        integer i;
        config_entry(0,  REG_GLOBAL_SCRATCH,         32'hFFFF_FFFF, 32'd0);
        config_entry(1,  REG_GLOBAL_IRQ_ENABLE,      32'h0000_7FFF, 32'd0);
        config_entry(2,  REG_GLOBAL_FAULT_ENABLE,    32'h003F_FFFF, 32'd0);
        config_entry(3,  REG_CLASSIFIER_KEY_VID,     32'h0000_0FFF, 32'd0);
        config_entry(4,  REG_CLASSIFIER_KEY_DA,      32'hFFFF_FFFF, 32'd0);
        config_entry(5,  REG_CLASSIFIER_GROUP,       32'h0000_0FFF, 32'd0);
        config_entry(6,  REG_SCHEDULER_CUTOFF_LEAD,  32'h0000_FFFF, 32'd1440);
        config_entry(7,  REG_SCHEDULER_SKEW_LIMIT,   32'h0000_FFFF, 32'd180);
        config_entry(8,  REG_KEYS_ARM_FRAME_LOW,     32'hFFFF_FFFF, 32'd0);
        config_entry(9,  REG_KEYS_ARM_FRAME_HIGH,    32'h0000_FFFF, 32'd0);
        config_entry(10, REG_ONU_ADDRESS,            32'h0000_03FF, 32'd0);
        config_entry(11, REG_FLASH_ADDRESS,          32'h00FF_FFFF, 32'd0);
        config_entry(12, REG_UPLINK_CONTROL_0,       32'h0000_0001, 32'd1);
        config_entry(13, REG_UPLINK_CONTROL_1,       32'h0000_0001, 32'd1);
        for (i = 0; i < 4; i = i + 1) begin
            config_entry(14 + i, REG_LISTS_FANOUT_LIMIT_0 + i,     32'h0000_00FF, 32'd10);
            config_entry(18 + i, REG_SCHEDULER_FRAME_BUDGET_0 + i, 32'h0000_FFFF, 32'd15625);
            config_entry(22 + i, REG_LINK_CONTROL_0 + i,           32'h0000_0001, 32'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    reg [31:0] value;
    reg [31:0] other;
    integer    baseline;
    integer    words;
    integer    selects;
    integer    mailbox;
    integer    frame_errors;
    reg [31:0] fcs;

    initial begin
        for (n = 0; n < CNT_COUNT; n = n + 1)
            expected[n] = 64'd0;
        $timeformat(-9, 0, "", 12);

        // The sync states change after time zero, so the DUT's combinational
        // decode of them is evaluated in simulation.
        #1 sched_sync_state = {4{REG_SCHEDULER_SYNC_STATE_STATE_IN_SYNC}};
        repeat (20) @(posedge clk_core);
        rst_core <= 1'b0;
        #1000;

        // reset values
        expect_reg(REG_GLOBAL_ID, DEVICE_ID, "ID");
        expect_reg(REG_GLOBAL_VERSION, REG_GLOBAL_VERSION_RESET, "VERSION");
        expect_reg(REG_GLOBAL_STATUS, 32'h0000_0F01, "GLOBAL STATUS");
        expect_reg(REG_SCHEDULER_FRAME_BUDGET_2, 32'd15625, "FRAME_BUDGET reset");
        expect_reg(REG_SCHEDULER_CUTOFF_LEAD, 32'd1440, "CUTOFF_LEAD reset");
        expect_reg(REG_SCHEDULER_SKEW_LIMIT, 32'd180, "SKEW_LIMIT reset");
        expect_reg(REG_LISTS_FANOUT_LIMIT_1, 32'd10, "FANOUT_LIMIT reset");
        expect_reg(REG_LINK_CONTROL_3, 32'd1, "LINK CONTROL reset");
        expect_reg(REG_UPLINK_CONTROL_0, 32'd1, "UPLINK CONTROL reset");
        expect_reg(REG_SCHEDULER_SYNC_STATE_1, {8'd0, 16'd11250, 8'd5}, "SYNC_STATE");
        expect_reg(REG_LINK_STATUS_1, 32'h0000_A223, "LINK STATUS with MAC_STATUS");
        expect_reg(REG_LINK_STATUS_2, 32'h0001_A313, "LINK STATUS with UNDERRUN");
        expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd0, "FAULT_STATUS reset");
        expect_reg(REG_GLOBAL_FAULT_ENABLE, 32'd0, "FAULT_ENABLE reset");
        expect_reg(REG_SCHEDULER_SKEW_ALARM, 32'd0, "SKEW_ALARM reset");
        expect_reg(REG_LINK_SESSION_2, 32'h0000_0103, "LINK SESSION");
        expect_reg(REG_CLASSIFIER_OCCUPANCY, {11'd0, 5'd3, 3'd0, 13'd1234}, "OCCUPANCY");
        expect_reg(16'h0A7F, 32'd0, "unused address reads zero");
        check(sched_frame_budget == {4{16'd15625}} && lists_fanout_limit == {4{8'd10}},
              "configuration outputs at reset");

        // configuration registers: reset value, own bits only, then a pattern
        for (n = 0; n < CONFIGS; n = n + 1)
            expect_reg(config_address[n], config_reset[n], "configuration register at its reset value");
        for (n = 0; n < CONFIGS; n = n + 1) begin
            write_reg(config_address[n], 32'hFFFF_FFFF);
            expect_reg(config_address[n], config_mask[n], "configuration register holds its own bits");
        end
        for (n = 0; n < CONFIGS; n = n + 1)
            write_reg(config_address[n], 32'h5AC3_3CA5 ^ n);
        for (n = 0; n < CONFIGS; n = n + 1)
            expect_reg(config_address[n], (32'h5AC3_3CA5 ^ n) & config_mask[n],
                       "configuration register keeps its own value");
        check(sched_frame_budget[16*2 +: 16] == (16'h3CA5 ^ 16'd20) && lists_fanout_limit[8*3 +: 8] == (8'hA5 ^ 8'd17),
              "configuration outputs follow their registers");
        for (n = 0; n < CONFIGS; n = n + 1)
            write_reg(config_address[n], config_reset[n]);

        // skew alarm per port, its summary interrupt and the latest outcome
        @(negedge clk_core) sched_skew_event = 4'b0100; sched_skew_last = 1'b1;
        @(negedge clk_core) sched_skew_event = 4'b0000;
        repeat (4) @(negedge clk_core) sched_skew_event = 4'b1001;
        @(negedge clk_core) sched_skew_event = 4'b0000;
        expect_reg(REG_SCHEDULER_SKEW_ALARM, 32'h0000_010D, "SKEW_ALARM of ports 0, 2 and 3 with LAST");
        expect_reg(REG_GLOBAL_IRQ_STATUS, 32'h0000_1000, "SKEW_ALARM raised in IRQ_STATUS");
        write_reg(REG_SCHEDULER_SKEW_ALARM, 32'h0000_0104);
        expect_reg(REG_SCHEDULER_SKEW_ALARM, 32'h0000_0109, "SKEW_ALARM port 2 cleared, LAST kept");
        sched_skew_last = 1'b0;
        write_reg(REG_SCHEDULER_SKEW_ALARM, 32'h0000_000F);
        write_reg(REG_GLOBAL_IRQ_STATUS, 32'h0000_1000);
        expect_reg(REG_SCHEDULER_SKEW_ALARM, 32'd0, "SKEW_ALARM cleared");
        expect_reg(REG_GLOBAL_IRQ_STATUS, 32'd0, "IRQ_STATUS cleared");

        // every fault cause alone: sticky, masked, enabled, cleared by W1C
        write_reg(REG_GLOBAL_FAULT_ENABLE, 32'hFFFF_FFFF);
        expect_reg(REG_GLOBAL_FAULT_ENABLE, 32'h003F_FFFF, "FAULT_ENABLE holds 22 bits");
        write_reg(REG_GLOBAL_FAULT_ENABLE, 32'd0);
        for (n = 0; n < 22; n = n + 1) begin
            raise_fault(n);
            repeat (4) @(posedge clk_core);
            expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd1 << n, "fault cause set alone");
            check(cpu_irq_n === 1'b1, "fault cause masked");
            write_reg(REG_GLOBAL_FAULT_ENABLE, 32'd1 << n);
            settle;
            check(cpu_irq_n === 1'b0, "fault cause enabled onto cpu_irq_n");
            write_reg(REG_GLOBAL_FAULT_STATUS, ~(32'd1 << n));
            expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd1 << n, "W1C of other bits leaves the cause");
            write_reg(REG_GLOBAL_FAULT_STATUS, 32'd1 << n);
            settle;
            check(cpu_irq_n === 1'b1, "cpu_irq_n released by W1C");
            expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd0, "fault cause cleared, a held level not taken again");
            write_reg(REG_GLOBAL_FAULT_ENABLE, 32'd0);
        end
        check(sched_list_overflow == 4'hF, "list overflow levels held through their test");

        // an event in the cycle of the clearing write sets the bit again
        raise_fault(REG_GLOBAL_FAULT_STATUS_REF_ERROR_LSB);
        fork
            write_reg(REG_GLOBAL_FAULT_STATUS, 32'd1 << REG_GLOBAL_FAULT_STATUS_REF_ERROR_LSB);
            begin
                @(negedge clk_core);
                while (!(u_dut.rb_take && u_dut.rb_write))
                    @(negedge clk_core);
                buffer_ref_error = 1'b1;
                @(negedge clk_core) buffer_ref_error = 1'b0;
            end
        join
        expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd1 << REG_GLOBAL_FAULT_STATUS_REF_ERROR_LSB,
                   "event in the cycle of its W1C keeps the bit");
        write_reg(REG_GLOBAL_FAULT_STATUS, 32'h003F_FFFF);
        expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd0, "FAULT_STATUS cleared");

        // a core reset clears the causes, and a level still held rises again
        raise_fault(REG_GLOBAL_FAULT_STATUS_STALL_FLUSH_LSB + 1);
        core_reset(10);
        #1000;
        expect_reg(REG_GLOBAL_FAULT_STATUS, 32'h0000_000F, "after core reset only the held list overflows");
        sched_list_overflow = 4'd0;
        write_reg(REG_GLOBAL_FAULT_STATUS, 32'h003F_FFFF);
        expect_reg(REG_GLOBAL_FAULT_STATUS, 32'd0, "FAULT_STATUS cleared after the reset case");

        // one transaction, one effect
        baseline = bus_accesses;
        write_reg(REG_GLOBAL_SCRATCH, 32'h1234_5678);
        settle;
        expect_reg(REG_GLOBAL_SCRATCH, 32'h1234_5678, "SCRATCH write and read");
        check(bus_accesses == baseline + 2, "two transactions gave two bus accesses");
        baseline = mailbox_writes;
        write_reg(REG_UPLINK_TX_DATA_0, 32'hCAFE_0001);
        settle;
        check(mailbox_writes == baseline + 1 && uplink_mb_data == 32'hCAFE_0001, "TX_DATA write once");
        expect_reg(REG_UPLINK_TX_STATUS_0, 32'h0001_0000, "WORDS after one write");

        // a long idle gap with the serial clock stopped
        #200000;
        baseline = bus_accesses;
        write_reg(REG_UPLINK_TX_DATA_0, 32'hCAFE_0002);
        settle;
        check(bus_accesses == baseline + 1, "access after idle gap, one bus access");
        expect_reg(REG_UPLINK_TX_STATUS_0, 32'h0002_0000, "WORDS after idle gap");
        check(mailbox_writes == 2, "mailbox written exactly twice");

        // transactions cut short by chip select
        baseline = bus_accesses;
        qspi(QSPI_OP_WRITE, REG_UPLINK_TX_DATA_0, 32'hBAD0_0001, 10, value);
        qspi(QSPI_OP_WRITE, REG_UPLINK_TX_DATA_0, 32'hBAD0_0002, 3, value);
        qspi(QSPI_OP_READ, REG_GLOBAL_SCRATCH, 0, 5, value);
        check(bus_accesses == baseline, "cut transactions reach no register");
        write_reg(REG_UPLINK_TX_DATA_0, 32'hCAFE_0003);
        settle;
        check(bus_accesses == baseline + 1 && mailbox_writes == 3, "first access after chip select, one effect");
        check(uplink_mb_data == 32'hCAFE_0003, "first access after chip select, right data");
        baseline = low_water_clears;
        qspi(QSPI_OP_READ, REG_BUFFER_LOW_WATER, 0, 8, value);
        #500;
        check(low_water_clears == baseline + 1, "RC read cut after its address still restarts");
        expect_reg(REG_BUFFER_LOW_WATER, 32'd1500, "LOW_WATER read");
        check(low_water_clears == baseline + 2, "LOW_WATER restarted once per read");
        qspi(8'h5A, REG_GLOBAL_SCRATCH, 32'hBAD0_0003, 0, value);
        expect_reg(REG_GLOBAL_SCRATCH, 32'h1234_5678, "unknown opcode has no effect");

        // core reset alone between transactions: nothing is replayed
        write_reg(REG_LISTS_FANOUT_LIMIT_2, 32'h0000_0033);
        write_reg(REG_GLOBAL_SCRATCH, 32'hA5A5_A5A5);
        #200;
        baseline = bus_accesses;
        words  = mailbox_writes;
        core_reset(30);
        #3000;
        check(bus_accesses == baseline && mailbox_writes == words, "no replay after core reset");
        expect_reg(REG_GLOBAL_SCRATCH, 32'd0, "SCRATCH back at reset value");
        check(bus_accesses == baseline + 1, "first access after core reset, one bus access");
        expect_reg(REG_LISTS_FANOUT_LIMIT_2, 32'd10, "FANOUT_LIMIT back at reset value");
        expect_reg(REG_UPLINK_TX_STATUS_0, 32'd0, "mailbox count cleared by core reset");

        // accesses while the core is in reset
        @(posedge clk_core) rst_core <= 1'b1;
        #200;
        baseline = bus_accesses;
        expect_reg(REG_GLOBAL_ID, CORE_RESET_READ, "read in core reset");
        expect_reg(REG_GLOBAL_SCRATCH, CORE_RESET_READ, "second read in core reset");
        write_reg(REG_GLOBAL_SCRATCH, 32'h0BAD_0BAD);
        expect_reg(REG_GLOBAL_QSPI_STATUS, 32'h3, "refused write flagged, core in reset");
        expect_reg(REG_GLOBAL_QSPI_STATUS, 32'h2, "flag cleared by its read");
        check(bus_accesses == baseline, "no bus access during core reset");
        @(posedge clk_core) rst_core <= 1'b0;
        #500;
        expect_reg(REG_GLOBAL_QSPI_STATUS, 32'h0, "QSPI_STATUS after release");
        expect_reg(REG_GLOBAL_SCRATCH, 32'd0, "refused write had no effect");

        // a read whose address phase ends right at the release
        @(posedge clk_core) rst_core <= 1'b1;
        #300;
        baseline = bus_accesses;
        fork
            read_reg(REG_GLOBAL_ID, value);
            begin
                #(HALF_SCK * 11);
                @(posedge clk_core) rst_core <= 1'b0;
            end
        join
        check(value == DEVICE_ID || value == CORE_RESET_READ, "read at the release");
        check(bus_accesses <= baseline + 1, "read at the release, at most one access");
        expect_reg(REG_GLOBAL_ID, DEVICE_ID, "read after the release");

        // a write whose data ends right at the release: done or flagged
        write_reg(REG_GLOBAL_SCRATCH, 32'd0);
        expect_reg(REG_GLOBAL_QSPI_STATUS, 32'h0, "flag clear baseline the race");
        @(posedge clk_core) rst_core <= 1'b1;
        #300;
        fork
            write_reg(REG_GLOBAL_SCRATCH, 32'h7777_7777);
            begin
                #(HALF_SCK * 27);
                @(posedge clk_core) rst_core <= 1'b0;
            end
        join
        read_reg(REG_GLOBAL_SCRATCH, value);
        read_reg(REG_GLOBAL_QSPI_STATUS, other);
        check((value == 32'h7777_7777) != (other[0] == 1'b1), "write at the release, done or flagged");

        // a write that meets the start of a core reset: reset value or flagged
        write_reg(REG_GLOBAL_SCRATCH, 32'h1111_1111);
        fork
            write_reg(REG_GLOBAL_SCRATCH, 32'h2222_2222);
            begin
                #(HALF_SCK * 28 + 12);
                core_reset(20);
            end
        join
        #1000;
        read_reg(REG_GLOBAL_SCRATCH, value);
        check(value == 32'd0, "write meeting a core reset leaves the reset value");
        expect_reg(REG_GLOBAL_ID, DEVICE_ID, "port usable after the race");

        // counters: many simultaneous events, one near its 32-bit carry
        core_reset(10);
        for (n = 0; n < CNT_COUNT; n = n + 1)
            expected[n] = 64'd0;
        #5000;
        wait (u_dut.u_counters.scan_index == CNT_PORT1_OUT_OF_SYNC);
        u_dut.u_counters.counter_ram[CNT_UPLINK0_GOOD_BYTES] = 64'h0000_0001_FFFF_F000;
        expected[CNT_UPLINK0_GOOD_BYTES] = 64'h0000_0001_FFFF_F000;
        u_dut.u_counters.counter_ram[CNT_PORT3_OUT_OF_SYNC] = 64'h0000_0000_FFFF_FFF0;
        expected[CNT_PORT3_OUT_OF_SYNC] = 64'h0000_0000_FFFF_FFF0;
        @(posedge clk_core) events_on <= 1'b1;
        repeat (3000) @(posedge clk_core);
        events_on <= 1'b0;

        // keys: an ARM refused with ARM_LATE counts on its port
        write_reg(REG_KEYS_COMMAND, {16'd0, 8'd7, 2'd0, 2'd2, 2'd0, 2'd2});
        poll_idle(REG_KEYS_STATUS, value);
        if (value[7:4] != REG_KEYS_STATUS_RESULT_ARM_LATE)
            $display("       KEYS STATUS 0x%08h", value);
        check(value[7:4] == REG_KEYS_STATUS_RESULT_ARM_LATE, "ARM_LATE result in the map's code");
        #2000;

        for (n = 0; n < CNT_COUNT; n = n + 1) begin
            read_reg(REG_COUNTERS_BASE + 2 * n, value);
            read_reg(REG_COUNTERS_BASE + 2 * n + 1, other);
            if ({other, value} !== expected[n])
                $display("       counter %0d reads 0x%08h_%08h, expected 0x%016h", n, other, value, expected[n]);
            check({other, value} === expected[n], "counter value");
        end
        check(expected[CNT_UPLINK0_GOOD_BYTES][63:32] == 32'd2, "byte counter carried into its high word");
        check(expected[CNT_PORT3_OUT_OF_SYNC][63:32] == 32'd1, "event counter carried into its high word");
        check(expected[CNT_PORT2_ARM_REFUSALS] == 64'd1, "ARM refusal counted once");
        expect_reg(REG_COUNTERS_BASE + 16'h0F00, 32'd0, "counter window above the RAM reads zero");

        // counters: every input in every cycle with the largest amount,
        // from the first cycle after a core reset, over nine scan periods
        core_reset(10);
        for (n = 0; n < CNT_COUNT; n = n + 1)
            expected[n] = 64'd0;
        events_full <= 1'b1;
        repeat (1000) @(posedge clk_core);
        events_full <= 1'b0;
        #2000;
        check(expected[CNT_UPLINK1_GOOD_BYTES] == 64'd1000 * 2047, "full-rate bytes driven in every cycle");
        check(expected[CNT_PORT0_CODE_ERRORS] == 64'd1000, "full-rate events driven in every cycle");
        check(expected[CNT_SRAM_WORDS_READ] == 64'd2000, "full-rate SRAM counts driven in every cycle");
        for (n = 0; n < CNT_COUNT; n = n + 1) begin
            read_reg(REG_COUNTERS_BASE + 2 * n, value);
            read_reg(REG_COUNTERS_BASE + 2 * n + 1, other);
            if ({other, value} !== expected[n])
                $display("       counter %0d reads 0x%08h_%08h, expected 0x%016h", n, other, value, expected[n]);
            check({other, value} === expected[n], "counter value at full rate");
        end

        // flash: refusals at and above the fallback base
        selects = u_flash.selects;
        write_reg(REG_FLASH_ADDRESS, FLASH_FALLBACK_BASE);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_ERASE);
        expect_reg(REG_FLASH_STATUS, {24'd0, REG_FLASH_STATUS_RESULT_PROTECTED, 4'd0}, "ERASE of the fallback base refused");
        write_reg(REG_FLASH_ADDRESS, FLASH_FALLBACK_BASE + 32'h100);
        write_reg(REG_FLASH_DATA, 32'h0000_0000);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_PROGRAM);
        expect_reg(REG_FLASH_STATUS, {24'd0, REG_FLASH_STATUS_RESULT_PROTECTED, 4'd0}, "PROGRAM above the base refused");
        write_reg(REG_FLASH_ADDRESS, 32'h00FF_FF00);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_PROGRAM);
        expect_reg(REG_FLASH_STATUS, {24'd0, REG_FLASH_STATUS_RESULT_PROTECTED, 4'd0}, "PROGRAM of the boot jump refused");
        check(u_flash.selects == selects, "refused commands leave the flash untouched");
        write_reg(REG_FLASH_ADDRESS, 32'h003F_0001);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_READ);
        expect_reg(REG_FLASH_STATUS, {24'd0, REG_FLASH_STATUS_RESULT_BAD_ARGUMENT, 4'd0}, "unaligned READ refused");

        // flash: erase, program and read back in the top sector of the primary slot
        write_reg(REG_FLASH_ADDRESS, 32'h003F_0000);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_ERASE);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_READ_ID);
        read_reg(REG_FLASH_STATUS, value);
        check(value[1:0] == 2'b11, "command while BUSY dropped");
        poll_idle(REG_FLASH_STATUS, value);
        check(value[7:4] == REG_FLASH_STATUS_RESULT_OK && value[1] == 1'b1, "ERASE ended OK, DROPPED kept");
        write_reg(REG_FLASH_ADDRESS, 32'h003F_FFFC);
        write_reg(REG_FLASH_DATA, 32'h1234_5678);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_PROGRAM);
        poll_idle(REG_FLASH_STATUS, value);
        check(value[7:0] == 8'h00, "PROGRAM of the last word below the base ended OK, DROPPED cleared");
        write_reg(REG_FLASH_DATA, 32'd0);
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_READ);
        poll_idle(REG_FLASH_STATUS, value);
        expect_reg(REG_FLASH_DATA, 32'h1234_5678, "flash word read back");
        write_reg(REG_FLASH_COMMAND, REG_FLASH_COMMAND_OP_READ_ID);
        poll_idle(REG_FLASH_STATUS, value);
        expect_reg(REG_FLASH_DATA, 32'hEF40_1800, "flash ID");
        check(u_flash.programs == 1 && u_flash.erases == 1 && u_flash.protected_writes == 0,
              "flash saw one program, one erase, none at or above the base");

        // PHY management and the interrupt
        write_reg(REG_GLOBAL_IRQ_ENABLE, 32'h0000_0010);
        check(cpu_irq_n === 1'b1, "interrupt idle");
        write_reg(REG_MDIO_COMMAND, {2'd0, REG_MDIO_COMMAND_OP_WRITE, 1'b0, 1'b0, 5'd1, 5'd4, 16'hBEEF});
        poll_idle(REG_MDIO_STATUS, value);
        check(g_phy[0].u_phy.registers[4] == 16'hBEEF, "MDIO write reached PHY 1 on bus 0");
        check(cpu_irq_n === 1'b0, "interrupt asserted by MDIO_DONE");
        write_reg(REG_GLOBAL_IRQ_STATUS, 32'h0000_0010);
        #200;
        check(cpu_irq_n === 1'b1, "interrupt cleared by W1C");
        write_reg(REG_MDIO_COMMAND, {2'd0, REG_MDIO_COMMAND_OP_READ, 1'b0, 1'b1, 5'd2, 5'd7, 16'd0});
        poll_idle(REG_MDIO_STATUS, value);
        if (value != {16'h1007, 8'd0, REG_MDIO_STATUS_RESULT_OK, 4'd0})
            $display("       MDIO STATUS 0x%08h", value);
        check(value == {16'h1007, 8'd0, REG_MDIO_STATUS_RESULT_OK, 4'd0}, "MDIO read of PHY 2 on bus 1");
        write_reg(REG_MDIO_COMMAND, {2'd0, REG_MDIO_COMMAND_OP_READ, 1'b0, 1'b0, 5'd9, 5'd7, 16'd0});
        poll_idle(REG_MDIO_STATUS, value);
        check(value[7:4] == REG_MDIO_STATUS_RESULT_NO_RESPONSE, "MDIO read of an absent PHY");

        // command protocol of the classifier
        write_reg(REG_CLASSIFIER_KEY_DA, 32'hE000_0101);
        write_reg(REG_CLASSIFIER_COMMAND, REG_CLASSIFIER_COMMAND_OP_LOOKUP);
        write_reg(REG_CLASSIFIER_COMMAND, REG_CLASSIFIER_COMMAND_OP_LOOKUP);
        check(classifier_cmd_da == 32'hE000_0101, "classifier key on its port");
        poll_idle(REG_CLASSIFIER_STATUS, value);
        if (value != {4'd0, 12'h5A5, 8'd0, 4'd0, 2'd0, 1'b1, 1'b0})
            $display("       CLASSIFIER STATUS 0x%08h", value);
        check(value == {4'd0, 12'h5A5, 8'd0, 4'd0, 2'd0, 1'b1, 1'b0}, "classifier DROPPED, then OK with group");
        write_reg(REG_LISTS_COMMAND, {4'd0, 12'd33, 8'd99, 2'd0, 2'd1, 2'd0, 2'd1});
        poll_idle(REG_LISTS_STATUS, value);
        check(value == {8'd0, 8'd10, 8'd0, REG_LISTS_STATUS_RESULT_FANOUT_LIMIT, 4'd0}, "list command result");

        // ONU table access
        write_reg(REG_ONU_ADDRESS, {22'd0, 2'd2, 8'd5});
        write_reg(REG_ONU_COMMAND, REG_ONU_COMMAND_OP_READ);
        #200;
        expect_reg(REG_ONU_DATA, 32'hC2C2_C2C2, "ONU read from port 2");

        // A mailbox frame of sixteen words on each uplink
        for (mailbox = 0; mailbox < 2; mailbox = mailbox + 1) begin
            write_reg(REG_UPLINK_TX_COMMAND + mailbox[15:0], 32'd1 << REG_UPLINK_TX_COMMAND_CLEAR_LSB);
            for (n = 0; n < 16; n = n + 1)
                write_reg(REG_UPLINK_TX_DATA + mailbox[15:0], 32'h1000_0000 * (mailbox + 1) + 32'h0101_0101 * n);
            expect_reg(REG_UPLINK_TX_STATUS + mailbox[15:0], 32'h0010_0000, "WORDS after sixteen writes");
            write_reg(REG_UPLINK_TX_COMMAND + mailbox[15:0],
                      (32'd1 << REG_UPLINK_TX_COMMAND_START_LSB) | 32'd64);
            poll_idle(REG_UPLINK_TX_STATUS + mailbox[15:0], value);
            #500;
            check(tx_bytes[mailbox] == 76, "mailbox frame of 8 + 64 + 4 bytes");
            for (n = 0; n < 8; n = n + 1)
                check(tx_frame[mailbox][n] == (n == 7 ? 8'hD5 : 8'h55), "mailbox frame preamble and SFD");
            frame_errors = 0;
            fcs = 32'hFFFF_FFFF;
            for (n = 0; n < 64; n = n + 1) begin
                other = 32'h1000_0000 * (mailbox + 1) + 32'h0101_0101 * (n / 4);
                if (tx_frame[mailbox][8 + n] !== other[31 - 8 * (n % 4) -: 8]) begin
                    if (frame_errors < 6)
                        $display("       uplink %0d byte %0d sent 0x%02h, written 0x%02h", mailbox, n,
                                 tx_frame[mailbox][8 + n], other[31 - 8 * (n % 4) -: 8]);
                    frame_errors = frame_errors + 1;
                end
                fcs = fcs_byte(fcs, other[31 - 8 * (n % 4) -: 8]);
            end
            check(frame_errors == 0, "mailbox frame carries the sixteen written words in order");
            check({tx_frame[mailbox][75], tx_frame[mailbox][74], tx_frame[mailbox][73], tx_frame[mailbox][72]}
                  === ~fcs, "mailbox frame FCS over the written words");
        end
        write_reg(REG_GLOBAL_IRQ_STATUS, 32'd1 << REG_GLOBAL_IRQ_STATUS_MAILBOX_DONE_LSB);

        $display("regs-tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("regs-tb: PASS");
        else
            $display("regs-tb: FAIL");
        $finish;
    end

    // A run this far gone stops at once, so a planted fault that leaves
    // the bus unknown fails in seconds rather than at the time-out.
    always @(errors)
        if (errors >= 200) begin
            $display("regs-tb: %0d checks, %0d errors, stopped", checks, errors);
            $display("regs-tb: FAIL");
            $finish;
        end

    initial begin
        #20_000_000;
        $display("ERROR: time-out");
        $display("regs-tb: FAIL");
        $finish;
    end

endmodule
