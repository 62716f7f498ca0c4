// ============================================================================
// tb_lists.sv : copy-list store testbench against reference lists
// ============================================================================

`timescale 1ns/1ps

module tb_lists;

    localparam PORTS   = 4;
    localparam MAXLIST = 256;
    localparam PKTS    = 2048;

    // longest edit of the Specification, section 3.5, in cycles
    localparam EDIT_BOUND = 9268;

    // result codes
    localparam [3:0] ST_OK           = 4'd0;
    localparam [3:0] ST_FANOUT_LIMIT = 4'd2;
    localparam [3:0] ST_POOL_EMPTY   = 4'd3;
    localparam [3:0] ST_DUPLICATE    = 4'd4;
    localparam [3:0] ST_NOT_FOUND    = 4'd5;
    localparam [3:0] ST_BAD_ARGUMENT = 4'd6;

    localparam [1:0] OP_INSERT = 2'd1;
    localparam [1:0] OP_DELETE = 2'd2;
    localparam [1:0] OP_CLEAR  = 2'd3;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    wire                 ready;
    reg                  count_read  = 1'b0;
    wire                 count_ready;
    reg  [11:0]          count_group = 12'd0;
    wire [PORTS*8-1:0]   counts;

    reg                  rq_valid    = 1'b0;
    wire                 rq_ready;
    reg                  rq_marker   = 1'b0;
    reg  [10:0]          rq_slot     = 0;
    reg  [10:0]          rq_len      = 0;
    reg                  rq_tagged   = 0;
    reg  [11:0]          rq_group    = 0;
    reg  [1:0]           rq_epoch    = 0;

    wire                 bk_valid;
    reg                  bk_ready    = 1'b0;
    wire                 bk_marker;
    wire [10:0]          bk_slot;
    wire [10:0]          bk_len;
    wire                 bk_tagged;
    wire [11:0]          bk_group;
    wire [PORTS*8-1:0]   bk_count;
    wire [1:0]           bk_epoch;
    reg                  ref_valid   = 1'b0;
    reg                  book_taken  = 1'b0;

    reg  [PORTS-1:0]     hp_valid    = 0;
    wire [PORTS-1:0]     hp_ready;
    reg  [10:0]          hp_slot     = 0;
    reg  [10:0]          hp_len      = 0;
    reg                  hp_tagged   = 0;
    reg  [11:0]          hp_group    = 0;
    reg  [2:0]           hp_tag      = 0;
    reg  [PORTS*3-1:0]   walk_base_tag = 0;
    wire [PORTS*8-1:0]   walk_empty;

    wire [PORTS-1:0]     we_valid;
    reg  [PORTS-1:0]     we_ready    = {PORTS{1'b1}};
    wire [PORTS*8-1:0]   we_onu;
    wire [PORTS-1:0]     we_first;
    wire [PORTS-1:0]     we_last;
    wire [PORTS*11-1:0]  we_slot;
    wire [PORTS*11-1:0]  we_len;
    wire [PORTS-1:0]     we_tagged;
    wire [PORTS*12-1:0]  we_group;
    wire [PORTS*3-1:0]   we_tag;

    reg                  cmd_valid   = 1'b0;
    wire                 cmd_ready;
    reg  [1:0]           cmd_op      = 0;
    reg  [1:0]           cmd_port    = 0;
    reg  [7:0]           cmd_onu     = 0;
    reg  [11:0]          cmd_group   = 0;
    wire                 cmd_done;
    wire [3:0]           cmd_status;
    wire [7:0]           cmd_members;
    reg  [PORTS*8-1:0]   fanout_limit = {PORTS{8'd10}};
    wire [PORTS*13-1:0]  pool_free;

    lists_top dut (
        .clk_core      (clk),
        .rst_core      (rst),
        .ready         (ready),
        .count_read    (count_read),
        .count_ready   (count_ready),
        .count_group   (count_group),
        .counts        (counts),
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
        .book_taken    (book_taken),
        .book_ref      (ref_valid),
        .book_pushing  (|hp_valid),
        .hp_valid      (hp_valid),
        .hp_ready      (hp_ready),
        .hp_slot       (hp_slot),
        .hp_len        (hp_len),
        .hp_tagged     (hp_tagged),
        .hp_group      (hp_group),
        .hp_tag        (hp_tag),
        .walk_base_tag (walk_base_tag),
        .walk_empty    (walk_empty),
        .we_valid      (we_valid),
        .we_ready      (we_ready),
        .we_onu        (we_onu),
        .we_first      (we_first),
        .we_last       (we_last),
        .we_slot       (we_slot),
        .we_len        (we_len),
        .we_tagged     (we_tagged),
        .we_group      (we_group),
        .we_tag        (we_tag),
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

    // The version events of the Specification, section 3.5: the booking
    // count read and the commit of each bank.
    wire [PORTS-1:0] book_read = {dut.g_bank[3].u_bank.book_read, dut.g_bank[2].u_bank.book_read,
                                  dut.g_bank[1].u_bank.book_read, dut.g_bank[0].u_bank.book_read};
    wire [PORTS-1:0] commit    = {dut.g_bank[3].u_bank.commit, dut.g_bank[2].u_bank.commit,
                                  dut.g_bank[1].u_bank.commit, dut.g_bank[0].u_bank.commit};

    // ========================================================================
    // Reference lists
    // ========================================================================

    integer errors = 0;
    integer checks = 0;
    longint cycle  = 0;

    int     ref_len  [PORTS][4096];
    byte    ref_onu  [PORTS][4096][MAXLIST];
    int     ref_free [PORTS];

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    function automatic int ref_find(input int p, input int g, input int o);
        for (int i = 0; i < ref_len[p][g]; i++)
            if (ref_onu[p][g][i] == o[7:0])
                return i;
        return -1;
    endfunction

    // ========================================================================
    // Packets
    // ========================================================================

    // Packets are numbered by their slot. Each keeps the lists it was
    // counted against and how far each port has walked it.
    int     pkt_group  [PKTS];
    int     pkt_tag    [PKTS];
    int     pkt_len    [PKTS];
    bit     pkt_tagged [PKTS];
    bit     pkt_drop   [PKTS];
    bit     snapped    [PKTS];
    longint snap_cycle [PKTS];
    int     snap_len   [PKTS][PORTS];
    byte    snap_onu   [PKTS][PORTS][MAXLIST];
    int     walked     [PKTS][PORTS];
    bit     pushed     [PKTS][PORTS];
    int     start_seq  [PKTS][PORTS];
    int     starts     = 0;

    int     next_pkt   = 0;

    // requests not yet taken by the booking stage
    int     rq_ids [$];

    // per port and tag: pushed handles in order, and the handle whose
    // entries are coming out
    int     tag_order  [PORTS][8][$];
    int     tag_open   [PORTS][8];

    // first walk entry of each packet per port, in cycles
    longint push_cycle  [PKTS][PORTS];
    longint first_cycle [PKTS][PORTS];

    int     drop_percent = 10;
    int     tag_spread   = 4;
    int     force_tag    = -1;

    // booking model: takes a request, holds it for book_delay cycles, then
    // sets the reference count and pushes the handles
    bit       bk_busy     = 0;
    int       bk_id       = 0;
    int       bk_wait     = 0;
    bit       bk_pushing  = 0;
    int       book_delay  = -1;
    int       book_low    = 8;
    int       book_high   = 18;
    bit       book_hold   = 0;
    bit [3:0] push_mask   = 0;

    // classifier reads, checked one cycle later
    bit       cl_pending  = 0;
    int       cl_expect [PORTS];
    int       cl_group    = 0;
    int       read_percent = 0;

    // next request: a packet of group g, or a marker for g < 0
    task automatic request(input int g);
        int id;
        if (g < 0) begin
            rq_ids.push_back(-1);
            return;
        end
        id = next_pkt % PKTS;
        next_pkt++;
        pkt_group[id]  = g;
        pkt_tag[id]    = (force_tag >= 0) ? force_tag :
                         (walk_base_tag[2:0] + $urandom_range(tag_spread - 1)) % 8;
        pkt_len[id]    = 60 + $urandom_range(1458);
        pkt_tagged[id] = $urandom_range(1);
        pkt_drop[id]   = ($urandom_range(99) < drop_percent);
        snapped[id]    = 0;
        for (int p = 0; p < PORTS; p++) begin
            walked[id][p]    = 0;
            pushed[id][p]    = 0;
            start_seq[id][p] = -1;
        end
        rq_ids.push_back(id);
    endtask

    task automatic request_at(input int g, input int tag);
        request(g);
        pkt_tag[(next_pkt - 1) % PKTS] = tag % 8;
    endtask

    // requests of group g not yet offered to the store are taken back
    task automatic withdraw(input int g);
        for (int i = rq_ids.size() - 1; i >= 1; i--)
            if (rq_ids[i] >= 0 && pkt_group[rq_ids[i]] == g)
                rq_ids.delete(i);
    endtask

    // ========================================================================
    // Command engine
    // ========================================================================

    bit     cmd_busy     = 0;
    int     cmd_exp_status;
    int     cmd_exp_members;
    int     exp_op, exp_port, exp_group, exp_onu;
    bit     exp_commit   = 0;
    bit     cmd_applied  = 0;
    int     done_count   = 0;
    int     last_status;
    int     last_members;
    longint cmd_start    = 0;
    longint cmd_commit   = 0;
    longint last_length  = 0;
    longint max_length   = 0;

    // Expected outcome against the reference lists, in the order the bank
    // tests them.
    task automatic expect_cmd(input int op, input int p, input int g, input int o);
        int limit = fanout_limit[p*8 +: 8];
        exp_op = op; exp_port = p; exp_group = g; exp_onu = o;
        if (op == 0) begin
            cmd_exp_status  = ST_BAD_ARGUMENT;
            cmd_exp_members = 0;
        end else if (op == OP_INSERT && ref_len[p][g] >= limit) begin
            cmd_exp_status  = ST_FANOUT_LIMIT;
            cmd_exp_members = ref_len[p][g];
        end else if (op == OP_INSERT && ref_free[p] == 0) begin
            cmd_exp_status  = ST_POOL_EMPTY;
            cmd_exp_members = ref_len[p][g];
        end else if (op == OP_INSERT && ref_find(p, g, o) >= 0) begin
            cmd_exp_status  = ST_DUPLICATE;
            cmd_exp_members = ref_len[p][g];
        end else if (op == OP_DELETE && ref_find(p, g, o) < 0) begin
            cmd_exp_status  = ST_NOT_FOUND;
            cmd_exp_members = ref_len[p][g];
        end else if (op == OP_CLEAR && ref_len[p][g] == 0) begin
            cmd_exp_status  = ST_OK;
            cmd_exp_members = 0;
        end else begin
            cmd_exp_status  = ST_OK;
            cmd_exp_members = (op == OP_INSERT) ? ref_len[p][g] + 1 :
                              (op == OP_DELETE) ? ref_len[p][g] - 1 : 0;
        end
        // an edit that changes its list commits exactly once
        exp_commit = (cmd_exp_status == ST_OK) && (op != 0) &&
                     !(op == OP_CLEAR && ref_len[p][g] == 0);
    endtask


    // The reference list changes in the commit cycle, and the pool when the
    // node is allocated or returned, as the bank does.
    task automatic apply_cmd();
        int p = exp_port;
        int g = exp_group;
        int k;
        case (exp_op)
        OP_INSERT: begin
            ref_onu[p][g][ref_len[p][g]] = exp_onu[7:0];
            ref_len[p][g] = ref_len[p][g] + 1;
            ref_free[p] = ref_free[p] - 1;
        end
        OP_DELETE: begin
            k = ref_find(p, g, exp_onu);
            for (int i = k; i + 1 < ref_len[p][g]; i++)
                ref_onu[p][g][i] = ref_onu[p][g][i+1];
            ref_len[p][g] = ref_len[p][g] - 1;
        end
        OP_CLEAR: ref_len[p][g] = 0;
        default: ;
        endcase
    endtask

    int freed_at_done = 0;

    // Takes of the store. A command is outstanding from its take to the
    // bank's result, which the store reports on cmd_done one cycle later. A
    // held command is presented while another runs, and it enters the
    // reference once the result of the one before it has been checked.
    wire    bank_result  = (|dut.bank_done) || dut.bad_pending;
    bit     outstanding  = 0;
    longint take_cycle   = 0;
    longint take_length  = 0;
    longint result_cycle = 0;
    longint last_take    = 0;
    bit     held_armed   = 0;
    bit     held_taken   = 0;
    int     held_op, held_port, held_group, held_onu;
    longint held_gap     = 0;
    int     held_pool    = 0;

    task automatic enter_held();
        expect_cmd(held_op, held_port, held_group, held_onu);
        cmd_busy    = 1;
        cmd_applied = 0;
        cmd_start   = take_cycle;
        held_taken  = 0;
    endtask

    // ========================================================================
    // Clocked model: booking, checker, command tracking
    // ========================================================================

    always @(posedge clk) begin
        int id;
        int p;
        int idx;
        bit [3:0] still;
        cycle = cycle + 1;

        if (!rst) begin
            // --- commits: the reference lists change in this cycle
            for (p = 0; p < PORTS; p++)
                if (commit[p]) begin
                    checks++;
                    if (!cmd_busy || p != exp_port || cmd_applied || !exp_commit)
                        fail($sformatf("port %0d commits without an edit that changes its list", p));
                    else begin
                        freed_at_done = (exp_op == OP_DELETE) ? 1 :
                                        (exp_op == OP_CLEAR) ? ref_len[p][exp_group] : 0;
                        apply_cmd();
                        cmd_applied = 1;
                        cmd_commit  = cycle;
                    end
                end

            // --- booking read: the packet gets the lists as they stand now
            if (book_read != 0) begin
                checks++;
                if (book_read != {PORTS{1'b1}})
                    fail("banks read the booking counts in different cycles");
                if (commit != 0)
                    fail("booking read in a commit cycle");
                id = dut.bk_slot;
                if (snapped[id])
                    fail($sformatf("packet %0d counted twice", id));
                snapped[id]    = 1;
                snap_cycle[id] = cycle;
                for (p = 0; p < PORTS; p++) begin
                    snap_len[id][p] = ref_len[p][pkt_group[id]];
                    for (int i = 0; i < ref_len[p][pkt_group[id]]; i++)
                        snap_onu[id][p][i] = ref_onu[p][pkt_group[id]][i];
                end
            end

            // --- classifier reads: the count as of the end of the read cycle
            if (cl_pending) begin
                for (p = 0; p < PORTS; p++) begin
                    checks++;
                    if (counts[p*8 +: 8] != cl_expect[p][7:0])
                        fail($sformatf("classifier count of group %0d port %0d: %0d, expected %0d",
                                       cl_group, p, counts[p*8 +: 8], cl_expect[p]));
                end
                cl_pending = 0;
            end
            if (count_read) begin
                checks++;
                if (!count_ready)
                    fail("classifier read refused");
                cl_pending = 1;
                cl_group   = count_group;
                for (p = 0; p < PORTS; p++)
                    cl_expect[p] = ref_len[p][count_group];
            end

            // --- command results
            if (cmd_done) begin
                checks++;
                if (!cmd_busy)
                    fail("done without a command");
                if (exp_commit && !cmd_applied)
                    fail($sformatf("op %0d port %0d group %0d done without a commit",
                                   exp_op, exp_port, exp_group));
                if (!cmd_applied && exp_commit)
                    apply_cmd();
                ref_free[exp_port] = ref_free[exp_port] + freed_at_done;
                freed_at_done = 0;
                if (cmd_status != cmd_exp_status[3:0])
                    fail($sformatf("op %0d port %0d group %0d onu %0d: status %0d, expected %0d",
                                   exp_op, exp_port, exp_group, exp_onu, cmd_status, cmd_exp_status));
                if (cmd_members != cmd_exp_members[7:0])
                    fail($sformatf("op %0d port %0d group %0d: members %0d, expected %0d",
                                   exp_op, exp_port, exp_group, cmd_members, cmd_exp_members));
                last_status  = cmd_status;
                last_members = cmd_members;
                last_length  = cycle - cmd_start;
                if (last_length > max_length)
                    max_length = last_length;
                cmd_busy     = 0;
                done_count++;
                take_length  = cycle - (held_taken ? last_take : take_cycle);
                if (held_taken)
                    enter_held();
            end

            // --- takes: one command at a time, never before the bank's
            // result of the one before it
            if (bank_result) begin
                outstanding  = 0;
                result_cycle = cycle;
            end
            if (cmd_valid && cmd_ready) begin
                checks++;
                if (outstanding)
                    fail("command taken before the result of the one before it");
                outstanding = 1;
                last_take   = take_cycle;
                take_cycle  = cycle;
                if (held_armed) begin
                    held_armed = 0;
                    held_gap   = cycle - result_cycle;
                    held_pool  = pool_free[held_port*13 +: 13];
                    cmd_valid <= 1'b0;
                    if (cmd_busy)
                        held_taken = 1;
                    else
                        enter_held();
                end
            end

            // The store accepts a reference count only after the take of its
            // request, and booking reports it 10 cycles after bk_taken at the
            // earliest, so a model that gives both in one cycle is at fault.
            if (book_taken) begin
                checks++;
                if (ref_valid)
                    fail("booking model reports a reference count in the cycle of its take");
            end

            // --- booking takes a request from the stage
            if (bk_valid && bk_ready) begin
                if (!bk_marker) begin
                    id = bk_slot;
                    checks++;
                    if (!snapped[id])
                        fail($sformatf("packet %0d reaches booking without a count read", id));
                    for (p = 0; p < PORTS; p++)
                        if (bk_count[p*8 +: 8] != snap_len[id][p][7:0])
                            fail($sformatf("packet %0d port %0d: booked count %0d, read %0d",
                                           id, p, bk_count[p*8 +: 8], snap_len[id][p]));
                    if (bk_group != pkt_group[id][11:0] || bk_len != pkt_len[id][10:0] ||
                        bk_tagged != pkt_tagged[id])
                        fail($sformatf("packet %0d: request fields differ", id));
                    bk_busy = 1;
                    bk_id   = id;
                    bk_wait = (book_delay >= 0) ? book_delay :
                              book_low + $urandom_range(book_high - book_low);
                    for (p = 0; p < PORTS; p++)
                        push_mask[p] = !pkt_drop[id] && (bk_count[p*8 +: 8] != 0);
                end
            end

            // --- pushes accepted at this edge
            if (bk_pushing) begin
                still = hp_valid;
                for (p = 0; p < PORTS; p++)
                    if (hp_valid[p] && hp_ready[p]) begin
                        still[p]              = 0;
                        pushed[bk_id][p]      = 1;
                        push_cycle[bk_id][p]  = cycle;
                        tag_order[p][pkt_tag[bk_id]].push_back(bk_id);
                    end
                if (still == 0) begin
                    bk_pushing = 0;
                    bk_busy    = 0;
                end
            end

            // --- walk output
            for (p = 0; p < PORTS; p++) begin
                if (we_valid[p] && we_ready[p]) begin
                    id  = we_slot[p*11 +: 11];
                    idx = walked[id][p];
                    checks++;
                    if (!pushed[id][p])
                        fail($sformatf("port %0d walks packet %0d that was not pushed", p, id));
                    else if (idx >= snap_len[id][p])
                        fail($sformatf("port %0d packet %0d: walk longer than booked count %0d",
                                       p, id, snap_len[id][p]));
                    else begin
                        if (we_onu[p*8 +: 8] != snap_onu[id][p][idx][7:0])
                            fail($sformatf("port %0d packet %0d entry %0d: onu %0d, expected %0d",
                                           p, id, idx, we_onu[p*8 +: 8], snap_onu[id][p][idx]));
                        if (we_first[p] != (idx == 0) || we_last[p] != (idx == snap_len[id][p] - 1))
                            fail($sformatf("port %0d packet %0d entry %0d: first/last %b%b",
                                           p, id, idx, we_first[p], we_last[p]));
                        if (we_group[p*12 +: 12] != pkt_group[id][11:0] ||
                            we_len[p*11 +: 11] != pkt_len[id][10:0] ||
                            we_tagged[p] != pkt_tagged[id] ||
                            we_tag[p*3 +: 3] != pkt_tag[id][2:0])
                            fail($sformatf("port %0d packet %0d: handle fields differ", p, id));
                    end
                    if (idx == 0) begin
                        start_seq[id][p]   = starts++;
                        first_cycle[id][p] = cycle;
                    end
                    walked[id][p] = idx + 1;

                    // entries of one handle are contiguous within their tag,
                    // and handles of a tag leave in push order
                    begin
                        int t;
                        t = we_tag[p*3 +: 3];
                        checks++;
                        if (tag_open[p][t] >= 0 && tag_open[p][t] != id)
                            fail($sformatf("port %0d tag %0d: packet %0d interleaved with %0d",
                                           p, t, id, tag_open[p][t]));
                        if (idx == 0) begin
                            if (tag_order[p][t].size() == 0 || tag_order[p][t][0] != id)
                                fail($sformatf("port %0d tag %0d: packet %0d walked out of push order",
                                               p, t, id));
                            if (tag_order[p][t].size() != 0)
                                void'(tag_order[p][t].pop_front());
                        end
                        tag_open[p][t] = we_last[p] ? -1 : id;
                    end
                end
            end
        end

        // --- drive the next cycle
        if (rq_valid && rq_ready)
            void'(rq_ids.pop_front());
        rq_valid <= 1'b0;
        if (!rst && rq_ids.size() != 0) begin
            id = rq_ids[0];
            rq_valid  <= 1'b1;
            rq_marker <= (id < 0);
            if (id >= 0) begin
                rq_slot   <= id[10:0];
                rq_len    <= pkt_len[id][10:0];
                rq_tagged <= pkt_tagged[id];
                rq_group  <= pkt_group[id][11:0];
            end
        end

        bk_ready   <= !rst && !bk_busy;
        book_taken <= !rst && bk_valid && bk_ready && !bk_marker;

        ref_valid <= 1'b0;
        hp_valid  <= hp_valid & ~hp_ready;
        if (!rst && bk_busy && !bk_pushing) begin
            if (bk_wait > 0)
                bk_wait = bk_wait - 1;
            else if (!book_hold) begin
                ref_valid  <= 1'b1;
                hp_valid   <= push_mask;
                hp_slot    <= bk_id[10:0];
                hp_len     <= pkt_len[bk_id][10:0];
                hp_tagged  <= pkt_tagged[bk_id];
                hp_group   <= pkt_group[bk_id][11:0];
                hp_tag     <= pkt_tag[bk_id][2:0];
                bk_pushing = 1;
                if (push_mask == 0) begin
                    bk_pushing = 0;
                    bk_busy    = 0;
                end
            end
        end

        count_read <= 1'b0;
        if (!rst && read_percent > 0 && $urandom_range(99) < read_percent) begin
            count_read  <= 1'b1;
            count_group <= (cmd_busy && $urandom_range(1)) ? exp_group[11:0] :
                           $urandom_range(15);
        end
    end

    // walks that used the count before an edit, passed over a deleted node
    // or over a deleted head, counted at their start
    int old_walks  = 0;
    int skip_walks = 0;
    int head_walks = 0;

    always @(posedge clk)
        for (int p = 0; p < PORTS; p++)
            case (p)
            0: count_walk(dut.g_bank[0].u_bank.ws, dut.g_bank[0].u_bank.head_old,
                          dut.g_bank[0].u_bank.head_skip, dut.g_bank[0].u_bank.pend_head);
            1: count_walk(dut.g_bank[1].u_bank.ws, dut.g_bank[1].u_bank.head_old,
                          dut.g_bank[1].u_bank.head_skip, dut.g_bank[1].u_bank.pend_head);
            2: count_walk(dut.g_bank[2].u_bank.ws, dut.g_bank[2].u_bank.head_old,
                          dut.g_bank[2].u_bank.head_skip, dut.g_bank[2].u_bank.pend_head);
            default: count_walk(dut.g_bank[3].u_bank.ws, dut.g_bank[3].u_bank.head_old,
                                dut.g_bank[3].u_bank.head_skip, dut.g_bank[3].u_bank.pend_head);
            endcase

    task automatic count_walk(input [2:0] ws, input old, input skip, input head);
        if (ws == 3'd3) begin
            old_walks  += old;
            skip_walks += skip;
            head_walks += skip && head;
        end
    endtask

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    task automatic tick(input int n = 1);
        repeat (n) @(posedge clk);
    endtask

    task automatic issue_cmd(input int op, input int p, input int g, input int o);
        while (!cmd_ready || cmd_busy) tick();
        expect_cmd(op, p, g, o);
        cmd_busy    = 1;
        cmd_applied = 0;
        cmd_start   = cycle + 1;
        cmd_valid  <= 1'b1;
        cmd_op     <= op[1:0];
        cmd_port   <= p[1:0];
        cmd_group  <= g[11:0];
        cmd_onu    <= o[7:0];
        tick();
        cmd_valid  <= 1'b0;
    endtask

    task automatic wait_cmd(input int limit = 40000);
        int n = 0;
        while (cmd_busy && n < limit) begin
            tick();
            n++;
        end
        if (cmd_busy) begin
            $display("edit states %0d %0d %0d %0d, walker %0d %0d %0d %0d, booking busy %0d",
                dut.g_bank[0].u_bank.es, dut.g_bank[1].u_bank.es, dut.g_bank[2].u_bank.es,
                dut.g_bank[3].u_bank.es, dut.g_bank[0].u_bank.ws, dut.g_bank[1].u_bank.ws,
                dut.g_bank[2].u_bank.ws, dut.g_bank[3].u_bank.ws, bk_busy);
            fail("command timed out");
            cmd_busy = 0;
        end
    endtask

    task automatic run_cmd(input int op, input int p, input int g, input int o);
        issue_cmd(op, p, g, o);
        wait_cmd();
    endtask

    // Present the next command from the next cycle on, while the last one
    // may still run. It is held until the store takes it. The falling edge
    // keeps the arming out of the rising edge at which the last command may
    // just have been taken.
    task automatic hold_cmd(input int op, input int p, input int g, input int o);
        @(negedge clk);
        held_op    = op;
        held_port  = p;
        held_group = g;
        held_onu   = o;
        held_armed = 1;
        cmd_valid  = 1'b1;
        cmd_op     = op[1:0];
        cmd_port   = p[1:0];
        cmd_group  = g[11:0];
        cmd_onu    = o[7:0];
    endtask

    // until the held command is taken and the result before it checked
    task automatic wait_held(input int limit = 40000);
        int n = 0;
        while ((held_armed || held_taken) && n < limit) begin
            tick();
            n++;
        end
        if (held_armed || held_taken) begin
            fail("held command never taken");
            held_armed = 0;
            held_taken = 0;
            cmd_valid <= 1'b0;
        end
    endtask

    // requests still in the source, the booking stage or booking
    function automatic bit booking_busy();
        return rq_ids.size() != 0 || dut.st_full || bk_busy;
    endfunction

    // one packet of group g through the stage and booking
    task automatic send(input int g);
        request(g);
        while (booking_busy()) tick();
        tick(2);
    endtask

    task automatic drain(input int limit = 200000);
        int n = 0;
        bit busy;
        do begin
            tick();
            n++;
            busy = cmd_busy || booking_busy() || (walk_empty != {(PORTS*8){1'b1}});
        end while (busy && n < limit);
        if (busy)
            fail("store did not drain");
    endtask

    // every pushed packet walked to its booked count
    task automatic check_walks();
        for (int id = 0; id < PKTS && id < next_pkt; id++)
            for (int p = 0; p < PORTS; p++)
                if (pushed[id][p]) begin
                    checks++;
                    if (walked[id][p] != snap_len[id][p])
                        fail($sformatf("port %0d packet %0d walked %0d of %0d",
                                       p, id, walked[id][p], snap_len[id][p]));
                end
    endtask

    task automatic check_pools();
        for (int p = 0; p < PORTS; p++) begin
            checks++;
            if (pool_free[p*13 +: 13] != ref_free[p][12:0])
                fail($sformatf("port %0d pool free %0d, expected %0d",
                               p, pool_free[p*13 +: 13], ref_free[p]));
        end
    endtask

    task automatic expect_status(input string name, input int status, input int members);
        checks++;
        if (last_status != status || last_members != members)
            fail($sformatf("%s: status %0d members %0d, expected %0d and %0d",
                           name, last_status, last_members, status, members));
    endtask

    // ========================================================================
    // Directed cases
    // ========================================================================

    // Fan-out limit (R10), duplicate, not found, bad argument.
    task automatic case_status_codes();
        for (int o = 0; o < 10; o++)
            run_cmd(OP_INSERT, 0, 100, o);
        expect_status("tenth insert", ST_OK, 10);
        run_cmd(OP_INSERT, 0, 100, 10);
        expect_status("insert past the fan-out limit", ST_FANOUT_LIMIT, 10);
        send(100);
        run_cmd(OP_INSERT, 0, 101, 5);
        run_cmd(OP_INSERT, 0, 101, 5);
        expect_status("duplicate insert", ST_DUPLICATE, 1);
        run_cmd(OP_DELETE, 0, 101, 7);
        expect_status("delete of a non-member", ST_NOT_FOUND, 1);
        run_cmd(OP_DELETE, 0, 101, 5);
        expect_status("delete of the last member", ST_OK, 0);
        run_cmd(0, 0, 101, 5);
        expect_status("opcode zero", ST_BAD_ARGUMENT, 0);
        run_cmd(OP_CLEAR, 0, 102, 0);
        expect_status("clear of an empty group", ST_OK, 0);
        run_cmd(OP_DELETE, 0, 100, 0);
        run_cmd(OP_DELETE, 0, 100, 9);
        run_cmd(OP_DELETE, 0, 100, 4);
        expect_status("delete from the middle", ST_OK, 7);
        send(100);
        drain();
    endtask

    // Classifier reads of the group under edit are never refused, and a read
    // in the commit cycle returns the new count through the bypass.
    task automatic case_read_during_edit();
        int hits = 0;
        int rounds = 0;
        read_percent = 100;
        while (hits == 0 && rounds < 40) begin
            issue_cmd(OP_INSERT, 1, 200, rounds % 12);
            while (cmd_busy) begin
                if (commit[1] && count_read && count_group == 12'd200)
                    hits++;
                tick();
            end
            issue_cmd(OP_DELETE, 1, 200, rounds % 12);
            while (cmd_busy) begin
                if (commit[1] && count_read && count_group == 12'd200)
                    hits++;
                tick();
            end
            rounds++;
        end
        read_percent = 0;
        $display("  %0d classifier reads in a commit cycle in %0d rounds", hits, rounds);
        checks++;
        if (hits == 0)
            fail("no classifier read met a commit");
        drain();
    endtask

    // Model run 2 of the fence scheme: an edit meets a walk of its group that
    // the output holds. The walk shows the list before the edit, and the
    // edit commits between walks once the output moves.
    task automatic case_edit_behind_walk();
        int id;
        for (int o = 0; o < 6; o++)
            run_cmd(OP_INSERT, 2, 300, 20 + o);
        drop_percent = 0;
        we_ready[2] = 1'b0;
        send(300);
        id = (next_pkt - 1) % PKTS;
        tick(20);
        issue_cmd(OP_DELETE, 2, 300, 22);
        tick(100);
        checks++;
        if (cmd_applied)
            fail("delete committed inside a walk of its group");
        we_ready[2] = 1'b1;
        wait_cmd();
        expect_status("delete behind a walk", ST_OK, 5);
        drop_percent = 10;
        drain();
        checks++;
        if (walked[id][2] != 6)
            fail("held walk did not see the list before the delete");
        run_cmd(OP_CLEAR, 2, 300, 0);
    endtask

    // The walker serves the lowest frame first. A long walk is held by the
    // output while a handle of tag 2 and then one of tag 0 are queued.
    task automatic case_frame_order();
        int early, late;
        for (int o = 0; o < 10; o++)
            run_cmd(OP_INSERT, 3, 400, o);
        run_cmd(OP_INSERT, 3, 401, 50);
        drop_percent = 0;
        we_ready[3] = 1'b0;
        force_tag = 0;
        send(400);
        tick(10);
        force_tag = 2;
        send(401);
        late = (next_pkt - 1) % PKTS;
        force_tag = 0;
        send(401);
        early = (next_pkt - 1) % PKTS;
        tick(10);
        we_ready[3] = 1'b1;
        force_tag = -1;
        drain();
        checks++;
        if (start_seq[early][3] < 0 || start_seq[late][3] < 0)
            fail("frame order packets not walked");
        else if (start_seq[early][3] > start_seq[late][3])
            fail("tag 2 walked before tag 0");
        drop_percent = 10;
        run_cmd(OP_CLEAR, 3, 400, 0);
        run_cmd(OP_CLEAR, 3, 401, 0);
    endtask

    // A 217-member walk of frame N+1 is in progress when a handle of frame
    // N arrives. The walk of N must start at once, and the long walk must
    // resume where it stopped.
    task automatic case_suspend();
        int     long_id, short_id, long_done;
        longint wait_cycles;
        fanout_limit[7:0] = 8'd217;
        for (int o = 0; o < 217; o++)
            run_cmd(OP_INSERT, 0, 500, o);
        expect_status("217th insert", ST_OK, 217);
        run_cmd(OP_INSERT, 0, 501, 7);
        run_cmd(OP_INSERT, 0, 501, 9);
        drop_percent = 0;
        force_tag = (walk_base_tag[2:0] + 1) % 8;
        request(500);
        long_id = (next_pkt - 1) % PKTS;
        while (walked[long_id][0] < 40) tick();
        force_tag = walk_base_tag[2:0];
        send(501);
        short_id = (next_pkt - 1) % PKTS;
        while (walked[short_id][0] == 0) tick();
        long_done = walked[long_id][0];
        force_tag = -1;
        drain();
        wait_cycles = first_cycle[short_id][0] - push_cycle[short_id][0];
        $display("  frame N walk out %0d cycles after its push, long walk at %0d of 217",
                 wait_cycles, long_done);
        checks++;
        if (wait_cycles > 8)
            fail($sformatf("frame N walk started %0d cycles after its push", wait_cycles));
        checks++;
        if (long_done >= 217)
            fail("long walk finished before the frame N walk");
        checks++;
        if (walked[long_id][0] != 217 || walked[short_id][0] != 2)
            fail("walks incomplete after the suspension");
        run_cmd(OP_CLEAR, 0, 500, 0);
        run_cmd(OP_CLEAR, 0, 501, 0);
        fanout_limit[7:0] = 8'd10;
        drop_percent = 10;
    endtask

    // An edit beside handles of another group: thirteen handles of group 600
    // are queued behind a held walk when an insert into group 601 arrives.
    // Their walks keep the list of 600, and the insert ends once the handles
    // counted before it have been walked.
    task automatic case_edit_beside_queued();
        int first_id, done_walks;
        for (int o = 0; o < 10; o++)
            run_cmd(OP_INSERT, 1, 600, 40 + o);
        drop_percent = 0;
        we_ready[1] = 1'b0;
        for (int k = 0; k < 13; k++) begin
            force_tag = (walk_base_tag[5:3] + 1 + k % 3) % 8;
            send(600);
            if (k == 0)
                first_id = (next_pkt - 1) % PKTS;
        end
        force_tag = -1;
        issue_cmd(OP_INSERT, 1, 601, 33);
        tick(60);
        we_ready[1] = 1'b1;
        wait_cmd();
        done_walks = 0;
        for (int k = 0; k < 13; k++)
            if (walked[(first_id + k) % PKTS][1] == 10)
                done_walks++;
        $display("  insert done after %0d cycles with %0d of 13 other handles walked",
                 last_length, done_walks);
        checks++;
        if (done_walks != 13)
            fail($sformatf("insert ended with %0d of 13 older handles walked", done_walks));
        expect_status("insert beside queued handles", ST_OK, 1);
        drain();
        run_cmd(OP_CLEAR, 1, 600, 0);
        run_cmd(OP_CLEAR, 1, 601, 0);
        drop_percent = 10;
    endtask

    // A delete of a group whose walk is set aside must wait for that walk,
    // although no handle of the group is left in the queues.
    task automatic case_edit_behind_suspended();
        int long_id, short_id;
        fanout_limit[23:16] = 8'd40;
        for (int o = 0; o < 30; o++)
            run_cmd(OP_INSERT, 2, 700, 100 + o);
        for (int o = 0; o < 30; o++)
            run_cmd(OP_INSERT, 2, 701, 150 + o);
        drop_percent = 0;
        force_tag = (walk_base_tag[8:6] + 1) % 8;
        request(700);
        long_id = (next_pkt - 1) % PKTS;
        while (walked[long_id][2] < 5) tick();
        force_tag = walk_base_tag[8:6];
        send(701);
        short_id = (next_pkt - 1) % PKTS;
        while (walked[short_id][2] < 2) tick();
        we_ready[2] = 1'b0;
        force_tag = -1;
        issue_cmd(OP_DELETE, 2, 700, 125);
        tick(60);
        checks++;
        if (!cmd_busy)
            fail("delete finished while a walk of its group was set aside");
        we_ready[2] = 1'b1;
        wait_cmd();
        expect_status("delete behind a suspended walk", ST_OK, 29);
        drain();
        checks++;
        if (walked[long_id][2] != 30)
            fail("suspended walk did not see the list before the delete");
        run_cmd(OP_CLEAR, 2, 700, 0);
        run_cmd(OP_CLEAR, 2, 701, 0);
        fanout_limit[23:16] = 8'd10;
        drop_percent = 10;
    endtask

    // A request counted before a commit but pushed after it: booking holds
    // the request while a delete commits. Its handle walks the list before
    // the delete, and the delete does not end before that walk.
    task automatic case_window_across_commit();
        int id;
        for (int o = 0; o < 5; o++)
            run_cmd(OP_INSERT, 3, 750, 60 + o);
        drop_percent = 0;
        book_hold = 1;
        request(750);
        id = (next_pkt - 1) % PKTS;
        while (!bk_busy) tick();
        issue_cmd(OP_DELETE, 3, 750, 62);
        while (!cmd_applied) tick();
        tick(200);
        checks++;
        if (!cmd_busy)
            fail("delete ended with a request of the old version in booking");
        book_hold = 0;
        wait_cmd();
        checks++;
        if (walked[id][3] != 5)
            fail("request counted before the delete did not walk five members");
        send(750);
        id = (next_pkt - 1) % PKTS;
        drain();
        checks++;
        if (walked[id][3] != 4)
            fail($sformatf("request counted after the delete walked %0d members, counted %0d",
                           walked[id][3], snap_len[id][3]));
        run_cmd(OP_CLEAR, 3, 750, 0);
        drop_percent = 10;
    endtask

    // Model run 7 (configuration a): a delete of the head is in progress, and
    // a walk of the new version passes over the deleted head and is set
    // aside at once for a handle of the map frame. When it resumes, its first
    // entry must still carry the first-copy flag.
    bit trigger_armed = 0;
    int trigger_slot  = 0;
    bit aside_seen    = 0;

    always @(posedge clk)
        if (trigger_armed && dut.g_bank[1].u_bank.sp_valid &&
            dut.g_bank[1].u_bank.sp_handle[34:24] == trigger_slot[10:0] &&
            !dut.g_bank[1].u_bank.sp_at_head && dut.g_bank[1].u_bank.sp_lead)
            aside_seen <= 1'b1;

    task automatic case_head_skip_aside();
        int new_id;
        int base;
        base = walk_base_tag[5:3];
        fanout_limit[15:8] = 8'd220;
        for (int o = 0; o < 200; o++)
            run_cmd(OP_INSERT, 1, 901, o);
        for (int o = 0; o < 4; o++)
            run_cmd(OP_INSERT, 1, 900, 10 + o);
        run_cmd(OP_INSERT, 1, 902, 77);
        drop_percent = 0;

        // three long walks keep the walker busy, and a handle of 900 waits
        // behind them so that the delete stays in progress
        force_tag = (base + 1) % 8;
        for (int k = 0; k < 3; k++)
            send(901);
        force_tag = (base + 3) % 8;
        send(900);
        issue_cmd(OP_DELETE, 1, 900, 10);
        while (!cmd_applied) tick();

        // a handle of the new version, then one of the map frame held in
        // booking until the new walk reaches its head
        force_tag = (base + 2) % 8;
        send(900);
        new_id = (next_pkt - 1) % PKTS;
        force_tag = base;
        book_hold = 1;
        request(902);
        while (!bk_busy) tick();
        trigger_slot  = new_id;
        trigger_armed = 1;
        aside_seen    = 0;
        while (!(dut.g_bank[1].u_bank.ws == 3'd3 &&
                 dut.g_bank[1].u_bank.w_handle[34:24] == new_id[10:0]))
            @(negedge clk);
        book_hold = 0;
        force_tag = -1;
        wait_cmd();
        drain();
        trigger_armed = 0;
        checks++;
        if (!aside_seen)
            fail("new walk was not set aside after the deleted head");
        checks++;
        if (walked[new_id][1] != 3)
            fail($sformatf("new walk after a head delete gave %0d of 3 entries", walked[new_id][1]));
        run_cmd(OP_CLEAR, 1, 900, 0);
        run_cmd(OP_CLEAR, 1, 901, 0);
        run_cmd(OP_CLEAR, 1, 902, 0);
        fanout_limit[15:8] = 8'd10;
        drop_percent = 10;
    endtask

    // A walk of the new version starts next to the unlink of a deleted head.
    // The request counted before the delete is held in booking past the
    // commit, and the next request follows it after a swept delay. Its walk
    // then pops either just before the unlink, which waits for the walk to
    // end, or 3 cycles after it, once both unlink cycles are over.
    longint unlink_at  = 0;
    longint pop_at     = 0;
    longint new_pop_at = 0;
    int     new_slot   = -1;
    bit     unlink_held = 0;

    always @(posedge clk) begin
        if (dut.g_bank[0].u_bank.unlink)
            unlink_at <= cycle;
        if (dut.g_bank[0].u_bank.es == 4'd13 && dut.g_bank[0].u_bank.ws != 3'd0)
            unlink_held = 1;
        if (dut.g_bank[0].u_bank.ws == 3'd1)
            pop_at <= cycle;
        if (dut.g_bank[0].u_bank.ws == 3'd3 &&
            dut.g_bank[0].u_bank.w_handle[34:24] == new_slot[10:0])
            new_pop_at <= pop_at;
    end

    task automatic case_unlink_at_start();
        int     ahead  = 0;
        int     behind = 0;
        int     old_id, new_id;
        longint offset;
        longint low = 1000, high = -1000;
        drop_percent = 0;
        for (int d = 1; d <= 16; d++) begin
            for (int o = 0; o < 3; o++)
                run_cmd(OP_INSERT, 0, 1100, 30 + o);
            book_hold = 1;
            request(1100);
            old_id = (next_pkt - 1) % PKTS;
            while (!bk_busy) tick();
            issue_cmd(OP_DELETE, 0, 1100, 30);
            while (!cmd_applied) tick();
            book_delay = d;
            request(1100);
            new_id   = (next_pkt - 1) % PKTS;
            new_slot = new_id;
            unlink_held = 0;
            book_hold = 0;
            wait_cmd();
            drain();
            book_delay = -1;

            offset = new_pop_at - unlink_at;
            if (offset < low)  low  = offset;
            if (offset > high) high = offset;
            if (offset < 0 && unlink_held)
                ahead++;
            if (offset == 3)
                behind++;
            checks++;
            if (offset >= 0 && offset <= 2)
                fail($sformatf("delay %0d: new walk popped %0d cycles after the unlink", d, offset));
            checks++;
            if (walked[old_id][0] != 3 || walked[new_id][0] != 2)
                fail($sformatf("head delete, delay %0d: walks of %0d and %0d entries, expected 3 and 2",
                               d, walked[old_id][0], walked[new_id][0]));
            run_cmd(OP_CLEAR, 0, 1100, 0);
        end
        new_slot = -1;
        drop_percent = 10;
        $display("  new walk popped %0d to %0d cycles from the unlink, %0d before it holding it, %0d at +3",
                 low, high, ahead, behind);
        checks++;
        if (ahead == 0 || behind == 0)
            fail("sweep missed one side of the unlink");
    endtask

    // Fill one bank: the insert after the last free node is refused.
    task automatic case_pool_empty();
        int g = 1000;
        int n = 0;
        while (ref_free[3] > 0) begin
            run_cmd(OP_INSERT, 3, g, n % 10);
            n++;
            if (n % 10 == 0)
                g++;
        end
        run_cmd(OP_INSERT, 3, 3000, 1);
        expect_status("insert into an empty pool", ST_POOL_EMPTY, 0);
        check_pools();
        run_cmd(OP_CLEAR, 3, 1000, 0);
        expect_status("clear of a full group", ST_OK, 0);
        run_cmd(OP_INSERT, 3, 3000, 1);
        expect_status("insert after a clear", ST_OK, 1);
        check_pools();
        for (int k = 1001; k <= g; k++)
            run_cmd(OP_CLEAR, 3, k, 0);
        run_cmd(OP_CLEAR, 3, 3000, 0);
        check_pools();
    endtask

    // Live edits under load: a group with 8 members on every port takes
    // back-to-back requests with other groups, with handles of several
    // frames in the queues, while members at the head, in the middle and at
    // the tail are inserted and deleted. No walk may lose or gain a copy,
    // and every edit must end within the bound.
    task automatic case_live_edit(input int edits);
        int onus [PORTS][$];
        int p, k, o;
        longint stop;
        bit     running;
        int     longest = 0;
        int     r;
        for (p = 0; p < PORTS; p++)
            for (o = 0; o < 8; o++) begin
                run_cmd(OP_INSERT, p, 1200, 100 + o);
                onus[p].push_back(100 + o);
            end
        for (p = 0; p < PORTS; p++)
            for (o = 0; o < 3; o++)
                run_cmd(OP_INSERT, p, 1201 + o, 30 + o);

        // a group of 100 members keeps the walkers busy, so handles of the
        // older version are still queued when later ones are walked
        fanout_limit = {PORTS{8'd120}};
        for (p = 0; p < PORTS; p++)
            for (o = 0; o < 100; o++)
                run_cmd(OP_INSERT, p, 1210, o);
        drop_percent = 0;
        tag_spread   = 4;
        read_percent = 20;
        old_walks    = 0;
        skip_walks   = 0;
        head_walks   = 0;
        running      = 1;
        fork
            begin
                while (running) begin
                    if (rq_ids.size() < 4) begin
                        r = $urandom_range(99);
                        request((r < 60) ? 1200 : (r < 70) ? 1210 : 1201 + $urandom_range(2));
                        if ($urandom_range(99) < 3)
                            request(-1);
                    end
                    tick();
                end
            end
            begin
                for (k = 0; k < edits; k++) begin
                    p = k % PORTS;
                    case ((k / PORTS) % 6)
                    0: o = onus[p][0];
                    1: o = onus[p][onus[p].size() / 2];
                    2: o = onus[p][onus[p].size() - 1];
                    default: o = -1;
                    endcase
                    if (o >= 0) begin
                        run_cmd(OP_DELETE, p, 1200, o);
                        expect_status("live delete", ST_OK, 7);
                        for (int i = 0; i < onus[p].size(); i++)
                            if (onus[p][i] == o) begin
                                onus[p].delete(i);
                                break;
                            end
                        run_cmd(OP_INSERT, p, 1200, o);
                        expect_status("live insert", ST_OK, 8);
                        onus[p].push_back(o);
                    end else begin
                        run_cmd(OP_INSERT, p, 1200, 200 + k);
                        run_cmd(OP_DELETE, p, 1200, 200 + k);
                    end
                    if (max_length > longest)
                        longest = max_length;
                    tick($urandom_range(200));
                end
                running = 0;
            end
        join
        read_percent = 0;
        drain();
        $display("  %0d live edits, longest %0d cycles, %0d walks of the old count, %0d passing a deleted node (%0d the head)",
                 2 * edits, longest, old_walks, skip_walks, head_walks);
        checks++;
        if (old_walks == 0 || skip_walks == 0 || head_walks == 0)
            fail("live edits met no walk of an older version or of a deleted node");
        for (p = 0; p < PORTS; p++) begin
            run_cmd(OP_CLEAR, p, 1200, 0);
            run_cmd(OP_CLEAR, p, 1210, 0);
            for (o = 0; o < 3; o++)
                run_cmd(OP_CLEAR, p, 1201 + o, 0);
        end
        fanout_limit = {PORTS{8'd10}};
        drop_percent = 10;
    endtask

    // The longest legal load: six frames of 224 copies per port arrive as
    // twelve handles of 112 copies, back to back, with handles of the edited
    // group among them, while a delete and an insert of a middle member run
    // on each port. Each edit must end within the bound of the
    // Specification, section 3.5. The stream of the live case exceeds the
    // frame budget, so it is not held to the bound.
    task automatic case_edit_bound();
        int longest = 0;
        fanout_limit = {PORTS{8'd120}};
        for (int p = 0; p < PORTS; p++) begin
            for (int o = 0; o < 8; o++)
                run_cmd(OP_INSERT, p, 1300, 40 + o);
            for (int o = 0; o < 112; o++)
                run_cmd(OP_INSERT, p, 1301, o);
        end
        drop_percent = 0;
        tag_spread   = 5;
        for (int k = 0; k < 12; k++) begin
            request(1301);
            request(1300);
        end
        tick(100);
        for (int p = 0; p < PORTS; p++) begin
            run_cmd(OP_DELETE, p, 1300, 44);
            if (last_length > longest)
                longest = last_length;
            run_cmd(OP_INSERT, p, 1300, 44);
            if (last_length > longest)
                longest = last_length;
        end
        drain();
        $display("  longest edit under a burst of six frames: %0d cycles, bound %0d",
                 longest, EDIT_BOUND);
        checks++;
        if (longest > EDIT_BOUND)
            fail($sformatf("edit took %0d cycles, bound %0d", longest, EDIT_BOUND));
        for (int p = 0; p < PORTS; p++) begin
            run_cmd(OP_CLEAR, p, 1300, 0);
            run_cmd(OP_CLEAR, p, 1301, 0);
        end
        fanout_limit = {PORTS{8'd10}};
        tag_spread   = 4;
        drop_percent = 10;
    endtask

    // DELETE and INSERT of one ONU back to back on a bank with no free node.
    // The insert is presented while the delete runs, so the store takes it
    // at the first cycle it can, and it must find the deleted node back in
    // the pool. The head, a middle member and the tail are deleted in turn,
    // with older handles of the group queued behind long walks.
    task automatic case_full_pool_reinsert();
        int g    = 2100;
        int n    = 0;
        int base = walk_base_tag[8:6];
        int onu;
        longint gaps [3];
        fanout_limit[23:16] = 8'd200;
        for (int o = 0; o < 200; o++)
            run_cmd(OP_INSERT, 2, 2099, o);
        fanout_limit[23:16] = 8'd10;
        while (ref_free[2] > 0) begin
            run_cmd(OP_INSERT, 2, g, 100 + n % 10);
            n++;
            if (n % 10 == 0)
                g++;
        end
        check_pools();
        checks++;
        if (pool_free[2*13 +: 13] != 13'd0)
            fail("pool of port 2 not full before the back-to-back edits");

        drop_percent = 0;
        for (int k = 0; k < 3; k++) begin
            onu = ref_onu[2][2100][(k == 0) ? 0 : (k == 1) ? 5 : 9];
            force_tag = (base + 1) % 8;
            request(2099);
            request(2099);
            force_tag = (base + 2) % 8;
            request(2100);
            request(2100);
            force_tag = -1;
            while (rq_ids.size() != 0) tick();

            issue_cmd(OP_DELETE, 2, 2100, onu);
            hold_cmd(OP_INSERT, 2, 2100, onu);
            while (!cmd_applied) tick();
            request(2100);
            wait_held();
            expect_status("delete on a full pool", ST_OK, 9);
            gaps[k] = held_gap;
            checks++;
            if (held_pool != 1)
                fail($sformatf("insert taken with %0d free nodes, expected the deleted one", held_pool));

            while (!cmd_applied && cmd_busy) tick();
            request(2100);
            wait_cmd();
            expect_status("insert back to back on a full pool", ST_OK, 10);
            checks++;
            if (pool_free[2*13 +: 13] != 13'd0)
                fail($sformatf("pool of port 2 holds %0d nodes after the insert", pool_free[2*13 +: 13]));
        end
        drain();
        check_pools();
        $display("  insert taken %0d, %0d and %0d cycles after the delete result (head, middle, tail)",
                 gaps[0], gaps[1], gaps[2]);

        run_cmd(OP_CLEAR, 2, 2099, 0);
        for (int k = 2100; k <= g; k++)
            run_cmd(OP_CLEAR, 2, k, 0);
        check_pools();
        drop_percent = 10;
    endtask

    // Edit bound from take to result, the four ports' commands back to back.
    // While a port's edits run it gets all the walk work that its frame
    // budget allows, 1,344 copies: ten handles of 112 in the five frames
    // after the map frame, then one-copy handles of the map frame at the
    // booking rate, each of which sets a long walk aside. Each port deletes
    // the tail of a list of 255 and inserts it again.
    bit stall_walk = 0;

    task automatic case_bound_four_ports();
        longint lengths [2*PORTS];
        longint longest = 0;
        int     base;
        fanout_limit = {PORTS{8'd255}};
        for (int p = 0; p < PORTS; p++) begin
            for (int o = 0; o < 255; o++)
                run_cmd(OP_INSERT, p, 1600 + p, o);
            for (int o = 0; o < 112; o++)
                run_cmd(OP_INSERT, p, 1610 + p, o);
            run_cmd(OP_INSERT, p, 1620 + p, 7);
        end
        drain();
        drop_percent = 0;
        book_low     = 10;
        book_high    = 16;

        // illegal back-pressure, for the run that must fail
        if (stall_walk)
            fork
                begin
                    we_ready[0] = 1'b0;
                    tick(EDIT_BOUND + 500);
                    we_ready[0] = 1'b1;
                end
            join_none

        issue_cmd(OP_DELETE, 0, 1600, 254);
        for (int p = 0; p < PORTS; p++) begin
            base = walk_base_tag[p*3 +: 3];
            for (int k = 0; k < 10; k++)
                request_at(1610 + p, base + 1 + k / 2);
            for (int k = 0; k < 224; k++)
                request_at(1620 + p, base);

            hold_cmd(OP_INSERT, p, 1600 + p, 254);
            wait_held();
            expect_status("delete of the tail of 255", ST_OK, 254);
            lengths[2*p] = take_length;

            if (p + 1 < PORTS) begin
                hold_cmd(OP_DELETE, p + 1, 1601 + p, 254);
                wait_held();
            end else begin
                wait_cmd();
            end
            expect_status("insert into a list of 254", ST_OK, 255);
            lengths[2*p + 1] = take_length;
            withdraw(1620 + p);
        end
        drain();

        for (int i = 0; i < 2*PORTS; i++) begin
            if (lengths[i] > longest)
                longest = lengths[i];
            checks++;
            if (lengths[i] > EDIT_BOUND)
                fail($sformatf("port %0d %s took %0d cycles from its take, bound %0d",
                               i / 2, (i % 2) ? "insert" : "delete", lengths[i], EDIT_BOUND));
        end
        $display("  four ports back to back, take to result in cycles: %0d %0d, %0d %0d, %0d %0d, %0d %0d (bound %0d)",
                 lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5],
                 lengths[6], lengths[7], EDIT_BOUND);

        for (int p = 0; p < PORTS; p++)
            for (int g = 1600; g <= 1620; g += 10)
                run_cmd(OP_CLEAR, p, g + p, 0);
        check_pools();
        fanout_limit = {PORTS{8'd10}};
        book_low     = 8;
        book_high    = 18;
        drop_percent = 10;
    endtask

    // The map frame moves on, as the scheduler does, once no handle of it is
    // queued, walked or waiting in booking.
    function automatic bit base_may_advance();
        int b = walk_base_tag[2:0];
        foreach (rq_ids[i])
            if (rq_ids[i] >= 0 && pkt_tag[rq_ids[i]] == b)
                return 0;
        if (bk_valid && !bk_marker && pkt_tag[bk_slot] == b)
            return 0;
        if (bk_busy && pkt_tag[bk_id] == b)
            return 0;
        for (int p = 0; p < PORTS; p++)
            if (!walk_empty[p*8 + b] || hp_valid[p])
                return 0;
        return 1;
    endfunction

    // Random edits interleaved with requests, classifier reads, stalled
    // walks and a moving map frame.
    task automatic case_random(input int cycles);
        int groups [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 2047, 4095};
        longint stop = cycle + cycles;
        read_percent = 10;
        fork
            begin
                while (cycle < stop) begin
                    int r = $urandom_range(99);
                    int op = (r < 50) ? OP_INSERT : (r < 85) ? OP_DELETE : (r < 97) ? OP_CLEAR : 0;
                    run_cmd(op, $urandom_range(3), groups[$urandom_range(15)], $urandom_range(13));
                    tick($urandom_range(30));
                end
            end
            begin
                while (cycle < stop) begin
                    if ($urandom_range(99) < 30 && rq_ids.size() < 3)
                        request(($urandom_range(99) < 5) ? -1 : groups[$urandom_range(15)]);
                    tick();
                end
            end
            begin
                while (cycle < stop) begin
                    for (int p = 0; p < PORTS; p++)
                        we_ready[p] = ($urandom_range(99) < 70);
                    tick();
                end
                we_ready = {PORTS{1'b1}};
            end
            begin
                while (cycle < stop) begin
                    if ($urandom_range(99) < 2 && base_may_advance())
                        for (int p = 0; p < PORTS; p++)
                            walk_base_tag[p*3 +: 3] = walk_base_tag[p*3 +: 3] + 3'd1;
                    tick();
                end
            end
        join
        read_percent = 0;
        drain();
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    always @(posedge clk)
        if (cycle > 4000000) begin
            $display("ERROR cycle %0d: watchdog", cycle);
            $display("LISTS TB FAIL: %0d errors in %0d checks", errors + 1, checks);
            $finish;
        end

    initial begin
        int    seed;
        string only;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int p = 0; p < PORTS; p++) begin
            ref_free[p] = 4096;
            for (int t = 0; t < 8; t++)
                tag_open[p][t] = -1;
            for (int g = 0; g < 4096; g++)
                ref_len[p][g] = 0;
        end

        tick(4);
        rst = 1'b0;
        while (!ready) tick();
        checks++;
        if (cycle < 4096)
            fail("ready before the reset sweep ends");
        check_pools();

        // +only=pool or +only=bound runs that case alone, and +stall_walk
        // holds a walk output in the bound case, which must then fail
        if (!$value$plusargs("only=%s", only))
            only = "";
        stall_walk = $test$plusargs("stall_walk");

        if (only == "") begin
            $display("case status codes");
            case_status_codes();
            $display("case read during edit");
            case_read_during_edit();
            $display("case edit behind walk");
            case_edit_behind_walk();
            $display("case frame order");
            case_frame_order();
            $display("case suspend");
            case_suspend();
            $display("case edit beside queued");
            case_edit_beside_queued();
            $display("case edit behind suspended");
            case_edit_behind_suspended();
            $display("case window across commit");
            case_window_across_commit();
            $display("case head skip aside");
            case_head_skip_aside();
            $display("case unlink at walk start");
            case_unlink_at_start();
            $display("case pool empty");
            case_pool_empty();
        end
        if (only == "" || only == "pool") begin
            $display("case full pool reinsert");
            case_full_pool_reinsert();
        end
        if (only == "") begin
            $display("case live edit");
            case_live_edit(48);
            $display("case edit bound");
            case_edit_bound();
        end
        if (only == "" || only == "bound") begin
            $display("case bound four ports");
            case_bound_four_ports();
        end
        if (only == "") begin
            $display("case random");
            fanout_limit = {PORTS{8'd12}};
            case_random(40000);
        end

        check_walks();
        check_pools();

        if (errors == 0)
            $display("LISTS TB PASS: %0d checks, %0d commands, %0d packets, %0d cycles, longest edit %0d cycles",
                     checks, done_count, next_pkt, cycle, max_length);
        else
            $display("LISTS TB FAIL: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
