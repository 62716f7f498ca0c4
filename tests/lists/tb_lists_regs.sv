// ============================================================================
// tb_lists_regs.sv : list commands through the register port
// ============================================================================

`timescale 1ns/1ps

module tb_lists_regs;

`include "regmap.vh"

    localparam PORTS = 4;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.5555 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ns: %s", $time, what);
    endtask

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition)
            fail(what);
    endtask

    // ========================================================================
    // Register port and copy-list store
    // ========================================================================

    reg        qspi_sck     = 1'b0;
    reg        qspi_cs_n    = 1'b1;
    reg        master_drive = 1'b0;
    reg  [3:0] master_out   = 4'h0;
    wire [3:0] qspi_io_out;
    wire [3:0] qspi_io_oe;
    wire [3:0] qspi_bus = master_drive ? master_out : (|qspi_io_oe ? qspi_io_out : 4'hF);

    wire        cmd_valid;
    wire        cmd_ready;
    wire [1:0]  cmd_op;
    wire [1:0]  cmd_port;
    wire [7:0]  cmd_onu;
    wire [11:0] cmd_group;
    wire        cmd_done;
    wire [3:0]  cmd_status;
    wire [7:0]  cmd_members;
    wire [31:0] fanout_limit;
    wire [51:0] pool_free;

    /* verilator lint_off PINCONNECTEMPTY */
    regs_top u_regs (
        .clk_core                   (clk),
        .rst_core                   (rst),
        .qspi_sck                   (qspi_sck),
        .qspi_cs_n                  (qspi_cs_n),
        .qspi_io_in                 (qspi_bus),
        .qspi_io_out                (qspi_io_out),
        .qspi_io_oe                 (qspi_io_oe),
        .status_resets              (6'd0),
        .status_locks               (4'hF),
        .cpu_irq_n                  (),
        .uplink_enable              (),
        .uplink_rx_clock            (2'b11),
        .uplink_mb_write            (),
        .uplink_mb_address          (),
        .uplink_mb_data             (),
        .uplink_mb_start            (),
        .uplink_mb_length           (),
        .uplink_mb_busy             (2'b00),
        .uplink_mb_done             (2'b00),
        .uplink_mb_refused          (2'b00),
        .uplink_good_frame          (2'b00),
        .uplink_good_bytes          (22'd0),
        .uplink_fcs_error           (2'b00),
        .uplink_length_error        (2'b00),
        .uplink_overflow            (2'b00),
        .classifier_cmd_valid       (),
        .classifier_cmd_ready       (1'b1),
        .classifier_cmd_op          (),
        .classifier_cmd_vid         (),
        .classifier_cmd_da          (),
        .classifier_cmd_group       (),
        .classifier_cmd_done        (1'b0),
        .classifier_cmd_status      (4'd0),
        .classifier_cmd_found_group (12'd0),
        .classifier_entries         (13'd0),
        .classifier_overflow_used   (5'd0),
        .classifier_insert_moves    (9'd0),
        .classifier_no_group        (1'b0),
        .classifier_no_member       (1'b0),
        .buffer_free_slots          (12'd2048),
        .buffer_low_water           (12'd2048),
        .buffer_low_water_clear     (),
        .buffer_slot_exhausted      (1'b0),
        .buffer_parity_error        (1'b0),
        .buffer_ref_error           (1'b0),
        .buffer_stat_counts         (32'd0),
        .lists_cmd_valid            (cmd_valid),
        .lists_cmd_ready            (cmd_ready),
        .lists_cmd_op               (cmd_op),
        .lists_cmd_port             (cmd_port),
        .lists_cmd_onu              (cmd_onu),
        .lists_cmd_group            (cmd_group),
        .lists_cmd_done             (cmd_done),
        .lists_cmd_status           (cmd_status),
        .lists_cmd_members          (cmd_members),
        .lists_fanout_limit         (fanout_limit),
        .lists_pool_free            (pool_free),
        .sched_frame_budget         (),
        .sched_cutoff_lead          (),
        .sched_skew_limit           (),
        .sched_skew_event           (4'd0),
        .sched_skew_last            (1'b0),
        .sched_sync_state           (12'd0),
        .sched_period               (64'd0),
        .sched_last_frame           (192'd0),
        .sched_map_sent             (4'd0),
        .sched_late_map             (4'd0),
        .sched_sync_loss            (4'd0),
        .sched_no_frame             (4'd0),
        .sched_out_of_sync          (4'd0),
        .sched_epoch_mismatch       (1'b0),
        .sched_list_overflow        (4'd0),
        .sched_stall_flush          (4'd0),
        .keys_stage_write           (),
        .keys_stage_word            (),
        .keys_stage_data            (),
        .keys_cmd_valid             (),
        .keys_cmd_ready             (4'hF),
        .keys_cmd_op                (),
        .keys_cmd_onu               (),
        .keys_cmd_frame             (),
        .keys_cmd_done              (4'd0),
        .keys_cmd_status            (8'd0),
        .keys_cmd_armed             (4'd0),
        .keys_cmd_current           (4'd0),
        .keys_armed_count           (36'd0),
        .keys_check_error           (4'd0),
        .framer_ks_error            (4'd0),
        .onu_host_valid             (),
        .onu_host_write             (),
        .onu_host_onu               (),
        .onu_host_wdata             (),
        .onu_host_done              (4'd0),
        .onu_host_rdata             (128'd0),
        .link_enable                (),
        .link_resync                (),
        .link_state                 (8'd0),
        .link_phase                 (8'd0),
        .link_credits               (40'd0),
        .link_session               (32'd0),
        .link_acked                 (4'd0),
        .link_copy_sent             (4'd0),
        .link_copy_bytes            (44'd0),
        .link_flush_sent            (4'd0),
        .link_code_error            (4'd0),
        .link_mac_status            (32'd0),
        .link_underrun              (4'd0),
        .link_underrun_event        (4'd0),
        .flash_clk                  (),
        .flash_cs_n                 (),
        .flash_io_in                (4'hF),
        .flash_io_out               (),
        .flash_io_oe                (),
        .phy_mdc                    (),
        .phy_mdio_in                (2'b11),
        .phy_mdio_out               (),
        .phy_mdio_oe                ()
    );

    // The booking side is idle, so every walk queue stays empty.
    lists_top u_lists (
        .clk_core      (clk),
        .rst_core      (rst),
        .ready         (),
        .count_read    (1'b0),
        .count_ready   (),
        .count_group   (12'd0),
        .counts        (),
        .rq_valid      (1'b0),
        .rq_ready      (),
        .rq_marker     (1'b0),
        .rq_slot       (11'd0),
        .rq_len        (11'd0),
        .rq_tagged     (1'b0),
        .rq_group      (12'd0),
        .rq_epoch      (2'd0),
        .bk_valid      (),
        .bk_ready      (1'b1),
        .bk_marker     (),
        .bk_slot       (),
        .bk_len        (),
        .bk_tagged     (),
        .bk_group      (),
        .bk_count      (),
        .bk_epoch      (),
        .book_taken    (1'b0),
        .book_ref      (1'b0),
        .book_pushing  (1'b0),
        .hp_valid      (4'd0),
        .hp_ready      (),
        .hp_slot       (11'd0),
        .hp_len        (11'd0),
        .hp_tagged     (1'b0),
        .hp_group      (12'd0),
        .hp_tag        (3'd0),
        .walk_base_tag (12'd0),
        .walk_empty    (),
        .we_valid      (),
        .we_ready      (4'hF),
        .we_onu        (),
        .we_first      (),
        .we_last       (),
        .we_slot       (),
        .we_len        (),
        .we_tagged     (),
        .we_group      (),
        .we_tag        (),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_op        (cmd_op),
        .cmd_port      (cmd_port),
        .cmd_onu       (cmd_onu),
        .cmd_group     (cmd_group),
        .cmd_done      (cmd_done),
        .cmd_status    (cmd_status),
        .cmd_members   (cmd_members),
        .fanout_limit  (fanout_limit),
        .pool_free     (pool_free)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Store activity
    // ========================================================================

    int  takes       = 0;
    int  commits     = 0;
    real commit_time = 0.0;

    wire [PORTS-1:0] commit = {u_lists.g_bank[3].u_bank.commit, u_lists.g_bank[2].u_bank.commit,
                               u_lists.g_bank[1].u_bank.commit, u_lists.g_bank[0].u_bank.commit};

    always @(posedge clk) begin
        if (cmd_valid && cmd_ready)
            takes++;
        if (commit != 0) begin
            commits++;
            commit_time = $realtime;
        end
    end

    // ========================================================================
    // QSPI master, mode 0 at 50 MHz
    // ========================================================================

    localparam real HALF_SCK = 10.0;

    // Times at the pins of the last clock of the last write, and of the
    // first clock and the 18th clock of the last read. A read loads its
    // answer at the 18th clock, the last dummy clock.
    real write_end   = 0.0;
    real read_start  = 0.0;
    real read_answer = 0.0;

    task automatic transfer(input bit read, input [15:0] address, input [31:0] wdata,
                            output [31:0] rdata);
        bit [55:0] nibbles = {read ? QSPI_OP_READ : QSPI_OP_WRITE, address, wdata};
        int        clocks  = read ? 26 : 14;
        rdata = 32'd0;
        qspi_cs_n = 1'b0;
        #(HALF_SCK);
        for (int k = 1; k <= clocks; k++) begin
            master_drive = !read || k <= 6;
            master_out   = nibbles[55:52];
            nibbles      = nibbles << 4;
            #(HALF_SCK) qspi_sck = 1'b1;
            if (k == 1)
                read_start = $realtime;
            if (k == 18)
                read_answer = $realtime;
            if (k == clocks && !read)
                write_end = $realtime;
            if (read && k >= 19)
                rdata = {rdata[27:0], qspi_bus};
            #(HALF_SCK) qspi_sck = 1'b0;
        end
        master_drive = 1'b0;
        #5 qspi_cs_n = 1'b1;
        #60;
    endtask

    task automatic write_reg(input [15:0] address, input [31:0] value);
        bit [31:0] unused;
        transfer(1'b0, address, value, unused);
    endtask

    task automatic read_reg(input [15:0] address, output [31:0] value);
        transfer(1'b1, address, 32'd0, value);
    endtask

    function automatic [31:0] command(input [1:0] op, input int port, input int group, input int onu);
        command = 32'd0;
        command[REG_LISTS_COMMAND_OP_LSB +: 2]     = op;
        command[REG_LISTS_COMMAND_PORT_LSB +: 2]   = port[1:0];
        command[REG_LISTS_COMMAND_ONU_LSB +: 8]    = onu[7:0];
        command[REG_LISTS_COMMAND_GROUP_LSB +: 12] = group[11:0];
    endfunction

    // Poll until BUSY reads clear. An edit that changes its list commits
    // once, after the last clock of its command write and before the 18th
    // clock of the status read that shows BUSY clear. The commit can follow
    // the first clock of that read, so the latest such commit is kept.
    int  commits_at_write = 0;
    real commit_late      = -1.0e9;

    task automatic finish(input string name, input [3:0] result, input int members,
                          input bit changes, output [31:0] status);
        real w = write_end;
        int  polls = 0;
        do begin
            read_reg(REG_LISTS_STATUS, status);
            polls++;
        end while (status[REG_LISTS_STATUS_BUSY_LSB] && polls < 1000);
        check(!status[REG_LISTS_STATUS_BUSY_LSB], {name, ": BUSY never cleared"});
        check(status[REG_LISTS_STATUS_RESULT_LSB +: 4] == result &&
              status[REG_LISTS_STATUS_MEMBERS_LSB +: 8] == members[7:0],
              $sformatf("%s: result %0d members %0d, expected %0d and %0d", name,
                        status[REG_LISTS_STATUS_RESULT_LSB +: 4],
                        status[REG_LISTS_STATUS_MEMBERS_LSB +: 8], result, members));
        check(commits == commits_at_write + (changes ? 1 : 0),
              $sformatf("%s: %0d commits", name, commits - commits_at_write));
        if (changes) begin
            check(commit_time > w && commit_time < read_answer,
                  $sformatf("%s: commit at %0.1f ns outside the write end %0.1f ns and the answer of the status read %0.1f ns",
                            name, commit_time, w, read_answer));
            if (commit_time - read_start > commit_late)
                commit_late = commit_time - read_start;
        end
    endtask

    task automatic run(input [1:0] op, input int port, input int group, input int onu,
                       input [3:0] result, input int members, input string name);
        bit [31:0] status;
        commits_at_write = commits;
        write_reg(REG_LISTS_COMMAND, command(op, port, group, onu));
        finish(name, result, members, result == REG_LISTS_STATUS_RESULT_OK && op != 2'd0, status);
        check(!status[REG_LISTS_STATUS_DROPPED_LSB], {name, ": DROPPED set after an accepted command"});
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    localparam [1:0] OP_INSERT = REG_LISTS_COMMAND_OP_INSERT;
    localparam [1:0] OP_DELETE = REG_LISTS_COMMAND_OP_DELETE;
    localparam [1:0] OP_CLEAR  = REG_LISTS_COMMAND_OP_CLEAR;

    // A command written while BUSY is set is dropped and sets DROPPED. The
    // store sees only the first command, BUSY and RESULT belong to it, and
    // the next accepted command clears DROPPED.
    task automatic case_write_while_busy();
        bit [31:0] status;
        int        taken_before;
        real       w;

        write_reg(REG_LISTS_FANOUT_LIMIT_1, 32'd255);
        for (int o = 0; o < 100; o++)
            run(OP_INSERT, 1, 50, o, REG_LISTS_STATUS_RESULT_OK, o + 1, "provisioning insert");
        read_reg(REG_LISTS_POOL_FREE_1, status);
        check(status[12:0] == 13'd3996, $sformatf("pool of port 1 holds %0d free nodes, expected 3996", status[12:0]));

        // the delete of the tail searches 100 nodes, 300 cycles or more
        taken_before = takes;
        commits_at_write = commits;
        write_reg(REG_LISTS_COMMAND, command(OP_DELETE, 1, 50, 99));
        w = write_end;
        write_reg(REG_LISTS_COMMAND, command(OP_INSERT, 1, 51, 7));
        read_reg(REG_LISTS_STATUS, status);
        check(status[REG_LISTS_STATUS_BUSY_LSB] && status[REG_LISTS_STATUS_DROPPED_LSB] &&
              status[REG_LISTS_STATUS_RESULT_LSB +: 4] == REG_LISTS_STATUS_RESULT_BUSY,
              $sformatf("status 0x%08h while the delete runs, expected BUSY, DROPPED and RESULT BUSY", status));
        write_end = w;
        finish("delete with a dropped insert", REG_LISTS_STATUS_RESULT_OK, 99, 1'b1, status);
        check(status[REG_LISTS_STATUS_DROPPED_LSB], "DROPPED cleared before the next accepted command");
        #2000;
        check(takes == taken_before + 1, $sformatf("store took %0d commands for one accepted write", takes - taken_before));

        // the dropped insert left no trace
        read_reg(REG_LISTS_POOL_FREE_1, status);
        check(status[12:0] == 13'd3997, $sformatf("pool of port 1 holds %0d free nodes, expected 3997", status[12:0]));
        run(OP_DELETE, 1, 51, 7, REG_LISTS_STATUS_RESULT_NOT_FOUND, 0, "delete of the dropped insert");

        run(OP_CLEAR, 1, 50, 0, REG_LISTS_STATUS_RESULT_OK, 0, "clear");
        read_reg(REG_LISTS_POOL_FREE_1, status);
        check(status[12:0] == 13'd4096, $sformatf("pool of port 1 holds %0d free nodes after the clear", status[12:0]));
    endtask

    // DELETE and INSERT of one ONU written back to back, the insert in the
    // transaction after the status read that shows the delete done
    task automatic case_back_to_back();
        bit [31:0] status;
        write_reg(REG_LISTS_FANOUT_LIMIT_3, 32'd41);
        for (int o = 0; o < 40; o++)
            run(OP_INSERT, 3, 60, o, REG_LISTS_STATUS_RESULT_OK, o + 1, "provisioning insert");
        for (int k = 0; k < 3; k++) begin
            int onu = (k == 0) ? 0 : (k == 1) ? 20 : 39;
            run(OP_DELETE, 3, 60, onu, REG_LISTS_STATUS_RESULT_OK, 39, "delete");
            run(OP_INSERT, 3, 60, onu, REG_LISTS_STATUS_RESULT_OK, 40, "insert after the delete");
        end
        run(OP_INSERT, 3, 60, 20, REG_LISTS_STATUS_RESULT_DUPLICATE, 40, "insert of a member");
        run(OP_CLEAR, 3, 60, 0, REG_LISTS_STATUS_RESULT_OK, 0, "clear");
        read_reg(REG_LISTS_POOL_FREE_3, status);
        check(status[12:0] == 13'd4096, $sformatf("pool of port 3 holds %0d free nodes after the clear", status[12:0]));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #100;
        rst = 1'b0;
        // the store clears its tables in 4,096 cycles
        #50000;

        $display("case write while busy");
        case_write_while_busy();
        $display("case back to back");
        case_back_to_back();

        $display("  latest commit %0.1f ns after the first clock of the status read that showed it done",
                 commit_late);
        if (errors == 0)
            $display("LISTS REGS TB PASS: %0d checks, %0d commands taken", checks, takes);
        else
            $display("LISTS REGS TB FAIL: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ERROR watchdog");
        $display("LISTS REGS TB FAIL: %0d errors in %0d checks", errors + 1, checks);
        $finish;
    end

endmodule
