// ============================================================================
// tb_buffer.sv : buffer manager and SRAM controller testbench
// ============================================================================

`timescale 1ps/1ps

module tb_buffer #(
    parameter TURNAROUND = 1
);

    localparam PORTS      = 4;
    localparam CORE_HALF  = 5556;
    localparam SRAM_HALF  = 3333;
    localparam MAX_PKTS   = 65536;
    localparam JOB_DEPTH  = 4096;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg rst_core = 1'b1;
    reg rst_sram = 1'b1;

    always #CORE_HALF clk_core = !clk_core;
    always #SRAM_HALF clk_sram = !clk_sram;

    // ========================================================================
    // DUT
    // ========================================================================

    reg                 in_valid;
    wire                in_ready;
    reg  [63:0]         in_data;
    reg                 in_sop, in_eop, in_marker;
    reg  [10:0]         in_len;
    reg                 in_tagged;
    reg  [11:0]         in_group;
    reg  [31:0]         in_count;
    reg  [1:0]          in_epoch;

    wire                bk_valid;
    reg                 bk_ready;
    wire                bk_marker;
    wire [10:0]         bk_slot, bk_len;
    wire                bk_tagged;
    wire [11:0]         bk_group;
    wire [31:0]         bk_count;
    wire [1:0]          bk_epoch;

    reg                 ref_valid;
    wire                ref_ready;
    reg  [10:0]         ref_slot;
    reg  [2:0]          ref_count;
    reg  [3:0]          rel_valid;
    wire [3:0]          rel_ready;
    reg  [43:0]         rel_slot;

    reg  [3:0]          req_valid;
    wire [3:0]          req_ready;
    reg  [43:0]         req_slot, req_len;
    wire [3:0]          rd_valid;
    reg  [3:0]          rd_ready;
    wire [255:0]        rd_data;
    wire [3:0]          rd_sop, rd_eop, rd_err;
    wire [11:0]         rd_mty;

    wire [18:0]         sram_addr;
    wire                sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
    wire [7:0]          sram_bw_n;
    wire [71:0]         sram_dq_out;
    wire [7:0]          sram_dq_oe;
    reg  [71:0]         sram_dq_in;

    wire                pool_ready;
    wire [11:0]         free_slots, low_water;
    reg                 low_water_clear;
    wire                ev_slot_exhausted, ev_packet_aborted, ev_ref_error;
    wire [3:0]          ev_parity_error;
    wire                stat_command, stat_wait, sram_parity_error;

    buf_top #(.TURNAROUND(TURNAROUND)) dut (
        .clk_core (clk_core), .rst_core (rst_core), .clk_sram (clk_sram), .rst_sram (rst_sram),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_sop (in_sop),
        .in_eop (in_eop), .in_marker (in_marker), .in_len (in_len), .in_tagged (in_tagged),
        .in_group (in_group), .in_count (in_count), .in_epoch (in_epoch),
        .bk_valid (bk_valid), .bk_ready (bk_ready), .bk_marker (bk_marker), .bk_slot (bk_slot),
        .bk_len (bk_len), .bk_tagged (bk_tagged), .bk_group (bk_group), .bk_count (bk_count),
        .bk_epoch (bk_epoch),
        .ref_valid (ref_valid), .ref_ready (ref_ready), .ref_slot (ref_slot), .ref_count (ref_count),
        .rel_valid (rel_valid), .rel_ready (rel_ready), .rel_slot (rel_slot),
        .req_valid (req_valid), .req_ready (req_ready), .req_slot (req_slot), .req_len (req_len),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_data (rd_data), .rd_sop (rd_sop),
        .rd_eop (rd_eop), .rd_mty (rd_mty), .rd_err (rd_err),
        .sram_addr (sram_addr), .sram_ce_n (sram_ce_n), .sram_we_n (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n), .sram_bw_n (sram_bw_n), .sram_oe_n (sram_oe_n),
        .sram_dq_out (sram_dq_out), .sram_dq_oe (sram_dq_oe), .sram_dq_in (sram_dq_in),
        .pool_ready (pool_ready), .free_slots (free_slots), .low_water (low_water),
        .low_water_clear (low_water_clear), .ev_slot_exhausted (ev_slot_exhausted),
        .ev_packet_aborted (ev_packet_aborted), .ev_ref_error (ev_ref_error),
        .ev_parity_error (ev_parity_error), .stat_command (stat_command), .stat_wait (stat_wait),
        .sram_parity_error (sram_parity_error)
    );

    // ========================================================================
    // I/O registers and devices
    // ========================================================================

    reg  [18:0] pad_addr;
    reg         pad_ce_n = 1'b1, pad_we_n = 1'b1, pad_adv_ld_n = 1'b0, pad_oe_n = 1'b1;
    reg  [7:0]  pad_bw_n = 8'hff;
    reg  [71:0] pad_out;
    reg  [7:0]  pad_oe = 8'h00;
    wire [71:0] pad_dq;
    wire [1:0]  dev_driving;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign pad_dq[9*lane +: 9] = pad_oe[lane] ? pad_out[9*lane +: 9] : 9'bz;
        end
    endgenerate

    always @(posedge clk_sram) begin
        pad_addr     <= sram_addr;
        pad_ce_n     <= sram_ce_n;
        pad_we_n     <= sram_we_n;
        pad_adv_ld_n <= sram_adv_ld_n;
        pad_oe_n     <= sram_oe_n;
        pad_bw_n     <= sram_bw_n;
        pad_out      <= sram_dq_out;
        pad_oe       <= sram_dq_oe;
        sram_dq_in   <= pad_dq;
    end

    sram_nobl_model u_dev0 (
        .clk (clk_sram), .addr (pad_addr), .ce_n (pad_ce_n), .we_n (pad_we_n),
        .adv_ld_n (pad_adv_ld_n), .bw_n (pad_bw_n[3:0]), .oe_n (pad_oe_n),
        .dq (pad_dq[35:0]), .driving (dev_driving[0])
    );

    sram_nobl_model u_dev1 (
        .clk (clk_sram), .addr (pad_addr), .ce_n (pad_ce_n), .we_n (pad_we_n),
        .adv_ld_n (pad_adv_ld_n), .bw_n (pad_bw_n[7:4]), .oe_n (pad_oe_n),
        .dq (pad_dq[71:36]), .driving (dev_driving[1])
    );

    // ========================================================================
    // Result tally
    // ========================================================================

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("%0t ERROR %0s", $time, text);
        end
    endtask

    task check(input ok, input [8*96-1:0] text);
        begin
            checks = checks + 1;
            if (!ok)
                fail(text);
        end
    endtask

    // bus contention and turnaround on the data pins
    reg     fpga_drove = 1'b0, dev_drove = 1'b0;
    integer contention = 0, turnaround_hits = 0, lane_splits = 0;
    always @(posedge clk_sram) begin
        if ((|pad_oe) && (|dev_driving))
            contention = contention + 1;
        if (((|pad_oe) && dev_drove) || ((|dev_driving) && fpga_drove))
            turnaround_hits = turnaround_hits + 1;
        if (pad_oe != 8'h00 && pad_oe != 8'hff)
            lane_splits = lane_splits + 1;
        fpga_drove <= |pad_oe;
        dev_drove  <= |dev_driving;
    end

    // ========================================================================
    // Packet contents
    // ========================================================================

    function [63:0] word_of(input integer id, input integer w);
        reg [63:0] x;
        begin
            x = {id[31:0], 32'h0} ^ {32'h0, w[31:0]} ^ 64'h9E3779B97F4A7C15;
            x = x ^ (x >> 31);
            x = x * 64'hBF58476D1CE4E5B9;
            x = x ^ (x >> 29);
            x = x * 64'h94D049BB133111EB;
            word_of = x ^ (x >> 32);
        end
    endfunction

    reg [10:0] pkt_len   [0:MAX_PKTS-1];
    reg [31:0] pkt_count [0:MAX_PKTS-1];
    reg [1:0]  pkt_epoch [0:MAX_PKTS-1];
    integer    pkt_gen   [0:MAX_PKTS-1];

    // ========================================================================
    // Source
    // ========================================================================

    // arrival list in stream order, packets and markers
    integer acc_id   [0:MAX_PKTS-1];
    reg     acc_drop [0:MAX_PKTS-1];
    integer acc_tail = 0;
    integer book_ptr = 0;

    integer next_id      = 0;
    integer src_enable   = 0;
    integer src_len_mode = 0;     // 0 random, 1 shortest
    integer src_members  = 0;     // 0 random, 1 two ports, 2 four ports, 3 one port
    integer src_rate     = 0;     // bits per core cycle x 100, 0 unpaced
    integer src_marker_every = 16;
    integer src_sent     = 0;
    integer src_tokens   = 0;
    integer src_beat     = 0;
    integer src_words    = 0;
    integer src_id       = -1;
    integer src_is_marker = 0;
    integer sram_gen     = 0;
    integer dropped      = 0;
    integer aborted      = 0;
    reg [1:0] src_epoch  = 2'b00;
    integer force_pending = 0;
    reg [31:0] force_count;

    function [31:0] members_for(input integer mode);
        reg [31:0] c;
        integer a, b2;
        begin
            c = 32'd0;
            case (mode)
            1: begin
                a = $urandom % 4;
                b2 = (a + 1 + $urandom % 3) % 4;
                c[a*8 +: 8]  = 1 + $urandom % 6;
                c[b2*8 +: 8] = 1 + $urandom % 6;
            end
            2: c = {8'd3, 8'd2, 8'd5, 8'd1};
            3: c[($urandom % 4)*8 +: 8] = 8'd1;
            default: begin
                for (a = 0; a < 4; a = a + 1)
                    if ($urandom % 3 != 0)
                        c[a*8 +: 8] = 1 + $urandom % 10;
            end
            endcase
            members_for = c;
        end
    endfunction

    task start_item;
        begin
            if (src_marker_every != 0 && src_sent % src_marker_every == src_marker_every - 1 && !force_pending) begin
                src_is_marker = 1;
                src_id = -1;
            end else begin
                src_is_marker = 0;
                src_id = next_id;
                next_id = next_id + 1;
                if (force_pending) begin
                    pkt_len[src_id]   = 11'd60 + ($urandom % 200);
                    pkt_count[src_id] = force_count;
                    force_pending = 0;
                end else begin
                    pkt_len[src_id]   = (src_len_mode == 1) ? 11'd60 : 11'd60 + ($urandom % 1459);
                    pkt_count[src_id] = members_for(src_members);
                end
                pkt_epoch[src_id] = src_epoch;
                src_words = (pkt_len[src_id] + 7) / 8;
            end
            src_beat = 0;
            src_sent = src_sent + 1;
        end
    endtask

    task drive_item;
        begin
            in_valid  <= 1'b1;
            in_marker <= src_is_marker;
            in_epoch  <= src_epoch;
            if (src_is_marker) begin
                in_sop <= 1'b0; in_eop <= 1'b0; in_data <= 64'd0; in_len <= 11'd0;
                in_count <= 32'd0; in_group <= 12'd0; in_tagged <= 1'b0;
            end else begin
                in_sop    <= (src_beat == 0);
                in_eop    <= (src_beat == src_words - 1);
                in_data   <= word_of(src_id, src_beat);
                in_len    <= pkt_len[src_id];
                in_count  <= pkt_count[src_id];
                in_group  <= src_id[11:0];
                in_tagged <= src_id[0];
                in_epoch  <= pkt_epoch[src_id];
            end
        end
    endtask

    integer src_busy = 0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            // a marker stays on the lines, so the ready check sees the one
            // decision that the SRAM reset does not block
            in_valid  <= 1'b0;
            in_marker <= 1'b1;
            src_busy = 0;
        end else begin
            // the beat offered in the last cycle
            if (in_valid && in_ready) begin
                if (src_beat == 0 || src_is_marker) begin
                    acc_id[acc_tail]   = src_is_marker ? -1 : src_id;
                    acc_drop[acc_tail] = 1'b0;
                    acc_tail = acc_tail + 1;
                    if (!src_is_marker)
                        pkt_gen[src_id] = sram_gen;
                end
                if (src_is_marker || src_beat == src_words - 1) begin
                    src_busy = 0;
                    in_valid <= 1'b0;
                    if (!src_is_marker && src_rate != 0)
                        src_tokens = src_tokens - src_words * 6400;
                end else begin
                    src_beat = src_beat + 1;
                end
            end

            if (src_rate != 0 && src_tokens < 6400 * 200)
                src_tokens = src_tokens + src_rate;

            if (!src_busy && (src_enable || force_pending) && (src_rate == 0 || src_tokens > 0)) begin
                start_item;
                src_busy = 1;
            end
            if (src_busy)
                drive_item;
        end
    end

    // drops are flagged one cycle after the first beat, before the next one
    always @(posedge clk_core) begin
        if (!rst_core) begin
            if (ev_slot_exhausted) begin
                acc_drop[acc_tail - 1] = 1'b1;
                dropped = dropped + 1;
            end
            if (ev_packet_aborted) begin
                acc_drop[acc_tail - 1] = 1'b1;
                aborted = aborted + 1;
            end
        end
    end

    // ========================================================================
    // Booking step
    // ========================================================================

    reg        slot_busy   [0:2047];
    integer    slot_refs   [0:2047];
    integer    slot_id     [0:2047];
    reg        slot_set    [0:2047];

    integer set_q_slot  [0:4095];
    integer set_q_count [0:4095];
    integer set_head = 0, set_tail = 0;

    integer job_slot [0:PORTS*JOB_DEPTH-1];
    reg     job_read [0:PORTS*JOB_DEPTH-1];
    integer job_head [0:PORTS-1];
    integer job_tail [0:PORTS-1];
    integer job_hold = 0;         // when set, ports take no jobs
    integer job_pause = 0;        // when set, job requests are withdrawn
    integer flush_share = 10;     // percent of handles flushed instead of read

    integer booked = 0, markers_seen = 0;
    integer hold_slot = -1;       // a packet kept for a read after a reset
    integer hold_id   = -1;
    integer hold_wanted = 0;
    integer defer_set = 0;        // next booking sets its count late
    integer deferred_slot = -1, deferred_count = 0;
    integer p, q, m, w;

    integer bk_rate = 85;

    always @(posedge clk_core) begin
        if (rst_core) begin
            bk_ready <= 1'b0;
        end else begin
            while (book_ptr < acc_tail && acc_id[book_ptr] >= 0 && acc_drop[book_ptr])
                book_ptr = book_ptr + 1;
            if (bk_valid && bk_ready) begin
                while (book_ptr < acc_tail && acc_id[book_ptr] >= 0 && acc_drop[book_ptr])
                    book_ptr = book_ptr + 1;
                if (book_ptr >= acc_tail) begin
                    fail("booking request without a packet");
                end else if (bk_marker) begin
                    check(acc_id[book_ptr] < 0, "marker out of order");
                    markers_seen = markers_seen + 1;
                    book_ptr = book_ptr + 1;
                end else begin
                    q = acc_id[book_ptr];
                    book_ptr = book_ptr + 1;
                    check(q >= 0, "packet booked in place of a marker");
                    if (q >= 0) begin
                        check(bk_len == pkt_len[q] && bk_count == pkt_count[q] &&
                              bk_group == q[11:0] && bk_epoch == pkt_epoch[q] &&
                              bk_tagged == q[0], "booking fields differ");
                        check(!slot_busy[bk_slot], "slot handed out while still referenced");
                        booked = booked + 1;
                        m = 0;
                        for (p = 0; p < PORTS; p = p + 1)
                            if (bk_count[p*8 +: 8] != 0)
                                m = m + 1;
                        slot_id[bk_slot]   = q;
                        slot_refs[bk_slot] = m;
                        slot_busy[bk_slot] = (m != 0);
                        slot_set[bk_slot]  = 1'b0;
                        if (hold_wanted && m == 1 && bk_count[31:24] != 0 && pkt_gen[q] == sram_gen) begin
                            hold_wanted = 0;
                            hold_slot = bk_slot;
                            hold_id   = q;
                            set_q_slot[set_tail % 4096]  = bk_slot;
                            set_q_count[set_tail % 4096] = m;
                            set_tail = set_tail + 1;
                        end else if (defer_set && m == 2) begin
                            defer_set = 0;
                            deferred_slot  = bk_slot;
                            deferred_count = m;
                        end else begin
                            set_q_slot[set_tail % 4096]  = bk_slot;
                            set_q_count[set_tail % 4096] = m;
                            set_tail = set_tail + 1;
                            for (p = 0; p < PORTS; p = p + 1)
                                if (bk_count[p*8 +: 8] != 0) begin
                                    job_slot[p*JOB_DEPTH + job_tail[p] % JOB_DEPTH] = bk_slot;
                                    job_read[p*JOB_DEPTH + job_tail[p] % JOB_DEPTH] =
                                        (pkt_gen[q] == sram_gen) && ($urandom % 100 >= flush_share);
                                    job_tail[p] = job_tail[p] + 1;
                                end
                        end
                    end
                end
            end
            bk_ready <= ($urandom % 100) < bk_rate;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            ref_valid <= 1'b0;
        end else begin
            if (ref_valid && ref_ready) begin
                slot_set[ref_slot] = 1'b1;
                set_head = set_head + 1;
            end
            ref_valid <= (set_head != set_tail);
            ref_slot  = set_q_slot[set_head % 4096];
            ref_count <= set_q_count[set_head % 4096];
        end
    end

    // ========================================================================
    // Ports
    // ========================================================================

    // releases
    integer rel_q    [0:PORTS*JOB_DEPTH-1];
    integer rel_head [0:PORTS-1];
    integer rel_tail [0:PORTS-1];
    integer released = 0;

    task push_release(input integer port, input integer slot);
        begin
            rel_q[port*JOB_DEPTH + rel_tail[port] % JOB_DEPTH] = slot;
            rel_tail[port] = rel_tail[port] + 1;
        end
    endtask

    // outstanding reads, in request order
    integer rdq_slot [0:PORTS*8-1];
    integer rdq_id   [0:PORTS*8-1];
    integer rdq_len  [0:PORTS*8-1];
    reg     rdq_lax  [0:PORTS*8-1];
    reg     rdq_free [0:PORTS*8-1];
    integer rdq_head [0:PORTS-1];
    integer rdq_tail [0:PORTS-1];
    integer rd_beat  [0:PORTS-1];

    // one directed request per port, ahead of the jobs
    integer dir_slot [0:PORTS-1];
    integer dir_id   [0:PORTS-1];
    reg     dir_pend [0:PORTS-1];
    reg     dir_free [0:PORTS-1];
    time    dir_accept_time [0:PORTS-1];
    time    release_time;

    integer rd_rate   = 0;        // bits per core cycle x 100, 0 random stalls
    integer rd_tokens [0:PORTS-1];
    integer read_words = 0, read_packets = 0, err_beats = 0, lax_reads = 0;
    integer parity_beats = 0, parity_expect = 0;
    reg     req_is_dir [0:PORTS-1];
    integer req_job    [0:PORTS-1];

    integer k2, slot_now, id_now, e;
    reg [63:0] expect_word;

    always @(posedge clk_core) begin
        if (rst_core) begin
            req_valid <= 4'd0;
            rel_valid <= 4'd0;
            rd_ready  <= 4'd0;
        end else begin
            for (p = 0; p < PORTS; p = p + 1) begin

                // release handshake
                if (rel_valid[p] && rel_ready[p]) begin
                    slot_now = rel_slot[p*11 +: 11];
                    rel_head[p] = rel_head[p] + 1;
                    released = released + 1;
                    if (slot_refs[slot_now] > 0)
                        slot_refs[slot_now] = slot_refs[slot_now] - 1;
                    if (slot_refs[slot_now] == 0)
                        slot_busy[slot_now] = 1'b0;
                end

                // request handshake
                if (req_valid[p] && req_ready[p]) begin
                    e = p*8 + rdq_tail[p] % 8;
                    if (req_is_dir[p]) begin
                        rdq_slot[e] = dir_slot[p];
                        rdq_id[e]   = dir_id[p];
                        rdq_free[e] = dir_free[p];
                        dir_pend[p] = 1'b0;
                        dir_accept_time[p] = $time;
                    end else begin
                        rdq_slot[e] = job_slot[p*JOB_DEPTH + job_head[p] % JOB_DEPTH];
                        rdq_id[e]   = slot_id[rdq_slot[e]];
                        rdq_free[e] = 1'b1;
                        job_head[p] = job_head[p] + 1;
                    end
                    rdq_len[e] = pkt_len[rdq_id[e]];
                    rdq_lax[e] = 1'b0;
                    rdq_tail[p] = rdq_tail[p] + 1;
                end

                // beat check
                if (rd_valid[p] && rd_ready[p]) begin
                    e = p*8 + rdq_head[p] % 8;
                    if (rdq_head[p] == rdq_tail[p]) begin
                        fail("read beat without a request");
                    end else begin
                        expect_word = word_of(rdq_id[e], rd_beat[p]);
                        if (rd_err[p])
                            err_beats = err_beats + 1;
                        if (!rdq_lax[e]) begin
                            check(rd_sop[p] == (rd_beat[p] == 0), "sop misplaced");
                            if (rd_err[p] && rd_data[p*64 +: 64] != expect_word &&
                                $countones(rd_data[p*64 +: 64] ^ expect_word) == 1)
                                parity_beats = parity_beats + 1;
                            else if (rd_err[p] && rd_data[p*64 +: 64] == expect_word)
                                parity_beats = parity_beats + 1;
                            else
                                check(!rd_err[p] && rd_data[p*64 +: 64] == expect_word, "read data differs");
                        end
                        check(rd_eop[p] == (rd_beat[p] == (rdq_len[e] + 7) / 8 - 1), "eop misplaced");
                        if (rd_eop[p])
                            check(rd_mty[p*3 +: 3] == ((8 - rdq_len[e] % 8) % 8), "mty differs");
                        read_words = read_words + 1;
                        rd_beat[p] = rd_beat[p] + 1;
                        if (rd_eop[p]) begin
                            rd_beat[p] = 0;
                            read_packets = read_packets + 1;
                            if (rdq_lax[e])
                                lax_reads = lax_reads + 1;
                            if (rdq_free[e])
                                push_release(p, rdq_slot[e]);
                            rdq_head[p] = rdq_head[p] + 1;
                        end
                    end
                end

                // flush jobs release without a read
                if (!job_hold && job_head[p] != job_tail[p] &&
                    !job_read[p*JOB_DEPTH + job_head[p] % JOB_DEPTH] &&
                    slot_set[job_slot[p*JOB_DEPTH + job_head[p] % JOB_DEPTH]] &&
                    !(req_valid[p] && !req_is_dir[p])) begin
                    push_release(p, job_slot[p*JOB_DEPTH + job_head[p] % JOB_DEPTH]);
                    job_head[p] = job_head[p] + 1;
                end

                // next request
                if (!(req_valid[p] && !req_ready[p]) || (job_pause && !req_is_dir[p])) begin
                    req_valid[p] <= 1'b0;
                    if (dir_pend[p]) begin
                        req_valid[p] <= 1'b1;
                        req_is_dir[p] = 1'b1;
                        req_slot[p*11 +: 11] <= dir_slot[p];
                        req_len[p*11 +: 11]  = pkt_len[dir_id[p]];
                    end else if (!job_hold && !job_pause && job_head[p] != job_tail[p] &&
                                 job_read[p*JOB_DEPTH + job_head[p] % JOB_DEPTH] &&
                                 slot_set[job_slot[p*JOB_DEPTH + job_head[p] % JOB_DEPTH]] &&
                                 rdq_tail[p] - rdq_head[p] < 6) begin
                        req_valid[p] <= 1'b1;
                        req_is_dir[p] = 1'b0;
                        slot_now = job_slot[p*JOB_DEPTH + job_head[p] % JOB_DEPTH];
                        req_slot[p*11 +: 11] <= slot_now;
                        req_len[p*11 +: 11]  = pkt_len[slot_id[slot_now]];
                    end
                end

                // release offer
                rel_valid[p] <= (rel_head[p] != rel_tail[p]);
                rel_slot[p*11 +: 11] <= rel_q[p*JOB_DEPTH + rel_head[p] % JOB_DEPTH];

                // read pacing
                if (rd_rate == 0) begin
                    rd_ready[p] <= ($urandom % 100) < 75;
                end else begin
                    if (rd_valid[p] && rd_ready[p])
                        rd_tokens[p] = rd_tokens[p] - 6400;
                    if (rd_tokens[p] < 6400 * 4)
                        rd_tokens[p] = rd_tokens[p] + rd_rate;
                    rd_ready[p] <= (rd_tokens[p] >= 6400);
                end
            end
        end
    end

    // ========================================================================
    // Interface rules
    // ========================================================================

    integer ref_errors = 0, sram_parity_count = 0, core_parity_count = 0;
    integer allow_ref_error = 0;
    integer accept_in_reset = 0;

    always @(posedge clk_core) begin
        if (ev_ref_error) begin
            ref_errors = ref_errors + 1;
            if (!allow_ref_error)
                fail("reference error flagged in normal order");
        end
        for (p = 0; p < PORTS; p = p + 1)
            if (ev_parity_error[p])
                core_parity_count = core_parity_count + 1;

        // Nothing may be taken while the logic behind the port is in reset.
        // The core side follows its own copies of rst_core, one cycle late,
        // and its readies are checked whether or not anything is offered.
        if ((req_ready & dut.rst_port) != 0 ||
            ((req_valid & req_ready) != 0 && (dut.pair_rst_core || dut.pair_rst_sram))) begin
            accept_in_reset = accept_in_reset + 1;
            $display("%0t read request ready in reset", $time);
        end
        if ((in_ready && dut.rst_manager) ||
            (in_valid && in_ready && !in_marker && (dut.pair_rst_core || dut.pair_rst_sram))) begin
            accept_in_reset = accept_in_reset + 1;
            $display("%0t packet beat ready in reset", $time);
        end
        if ((rel_ready != 0 || ref_ready) && dut.rst_manager) begin
            accept_in_reset = accept_in_reset + 1;
            $display("%0t reference update ready in reset", $time);
        end
    end

    always @(posedge clk_sram)
        if (sram_parity_error)
            sram_parity_count = sram_parity_count + 1;

    // ========================================================================
    // Bus statistics
    // ========================================================================

    integer bus_writes = 0, bus_reads = 0, bus_waits = 0, bus_cycles = 0;
    always @(posedge clk_sram) begin
        bus_cycles = bus_cycles + 1;
        if (!sram_ce_n && !sram_we_n)
            bus_writes = bus_writes + 1;
        if (!sram_ce_n && sram_we_n)
            bus_reads = bus_reads + 1;
        if (stat_wait)
            bus_waits = bus_waits + 1;
    end

    // ========================================================================
    // Phases
    // ========================================================================

    task core_cycles(input integer n);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                @(posedge clk_core);
        end
    endtask

    task wait_quiet(input integer limit);
        integer i;
        begin
            i = 0;
            while (i < limit && !(src_busy == 0 && book_ptr == acc_tail && !bk_valid &&
                   set_head == set_tail && rdq_head[0] == rdq_tail[0] && rdq_head[1] == rdq_tail[1] &&
                   rdq_head[2] == rdq_tail[2] && rdq_head[3] == rdq_tail[3] &&
                   job_head[0] == job_tail[0] && job_head[1] == job_tail[1] &&
                   job_head[2] == job_tail[2] && job_head[3] == job_tail[3] &&
                   rel_head[0] == rel_tail[0] && rel_head[1] == rel_tail[1] &&
                   rel_head[2] == rel_tail[2] && rel_head[3] == rel_tail[3])) begin
                @(posedge clk_core);
                i = i + 1;
            end
            if (i >= limit)
                fail("traffic did not drain");
            core_cycles(20);
        end
    endtask

    function integer busy_slots;
        integer s, n;
        begin
            n = 0;
            for (s = 0; s < 2048; s = s + 1)
                if (slot_busy[s])
                    n = n + 1;
            busy_slots = n;
        end
    endfunction

    task clear_tb_state;
        integer s;
        begin
            for (s = 0; s < 2048; s = s + 1) begin
                slot_busy[s] = 1'b0;
                slot_refs[s] = 0;
                slot_set[s]  = 1'b0;
            end
            for (p = 0; p < PORTS; p = p + 1) begin
                job_head[p] = 0; job_tail[p] = 0;
                rel_head[p] = 0; rel_tail[p] = 0;
                rdq_head[p] = 0; rdq_tail[p] = 0;
                rd_beat[p]  = 0; rd_tokens[p] = 0;
                dir_pend[p] = 1'b0;
            end
            set_head = 0; set_tail = 0;
            book_ptr = acc_tail;
        end
    endtask

    // window measurement
    integer m_writes, m_reads, m_waits, m_cycles;
    real    eff, wr_gbps, rd_gbps;

    task measure(input integer sram_cycles, input [8*32-1:0] name, input real min_wr, input real min_rd);
        integer i;
        begin
            m_writes = bus_writes; m_reads = bus_reads; m_waits = bus_waits; m_cycles = bus_cycles;
            for (i = 0; i < sram_cycles; i = i + 1)
                @(posedge clk_sram);
            m_writes = bus_writes - m_writes;
            m_reads  = bus_reads - m_reads;
            m_waits  = bus_waits - m_waits;
            m_cycles = bus_cycles - m_cycles;
            eff     = (m_writes + m_reads) * 1.0 / (m_writes + m_reads + m_waits);
            wr_gbps = m_writes * 64.0 * 0.15 / m_cycles;
            rd_gbps = m_reads * 64.0 * 0.15 / m_cycles;
            $display("efficiency %0s: writes %0.2f Gb/s, reads %0.2f Gb/s, bus busy %0.1f%%, efficiency %0.1f%%",
                     name, wr_gbps, rd_gbps, 100.0 * (m_writes + m_reads) / m_cycles, 100.0 * eff);
            check(eff >= 0.70, "bus efficiency below 70%");
            check(wr_gbps >= min_wr, "write rate below its offered load");
            check(rd_gbps >= min_rd, "read rate below its offered load");
        end
    endtask

    integer s0, free_before, mark, i0;

    // when the ports may take requests again after a reset
    time    up_time;
    reg     up_seen = 1'b1;
    always @(posedge clk_core)
        if (!up_seen && dut.sram_up) begin
            up_seen = 1'b1;
            up_time = $time;
        end

    initial begin
        in_valid <= 1'b0; in_marker <= 1'b0; in_sop <= 1'b0; in_eop <= 1'b0;
        bk_ready <= 1'b0; ref_valid <= 1'b0; rel_valid <= 4'd0; req_valid <= 4'd0; rd_ready <= 4'd0;
        low_water_clear = 1'b0;
        clear_tb_state;

        repeat (5) @(posedge clk_sram);
        rst_sram <= 1'b0;
        core_cycles(5);
        rst_core <= 1'b0;
        wait (pool_ready);
        core_cycles(4);
        check(free_slots == 2048, "free count after reset is not 2048");

        // ---------------------------------------------------------------
        // random traffic with stalls, flushes and markers
        // ---------------------------------------------------------------
        src_enable = 1; src_members = 0; src_len_mode = 0; src_rate = 0;
        wait (booked >= 300);
        src_enable = 0;
        wait_quiet(200000);
        check(free_slots == 2048 - busy_slots(), "free count differs after random traffic");
        $display("random traffic: %0d booked, %0d markers, %0d reads, %0d releases",
                 booked, markers_seen, read_packets, released);

        // ---------------------------------------------------------------
        // release before set is flagged and does not free early
        // ---------------------------------------------------------------
        defer_set = 1;
        force_count = {8'd0, 8'd0, 8'd2, 8'd1};
        force_pending = 1;
        wait (deferred_slot >= 0);
        core_cycles(10);
        free_before = free_slots;
        allow_ref_error = 1;
        push_release(0, deferred_slot);
        core_cycles(10);
        check(ref_errors == 1, "early release not flagged");
        check(free_slots == free_before, "early release freed the slot");
        set_q_slot[set_tail % 4096] = deferred_slot;
        set_q_count[set_tail % 4096] = 2;
        set_tail = set_tail + 1;
        core_cycles(10);
        allow_ref_error = 0;
        check(free_slots == free_before, "set after early release freed the slot");
        push_release(1, deferred_slot);
        core_cycles(10);
        check(free_slots == free_before + 1, "last release did not free the slot");
        slot_busy[deferred_slot] = 1'b0;
        deferred_slot = -1;

        // ---------------------------------------------------------------
        // parity errors from stored bits
        // ---------------------------------------------------------------
        job_hold = 1;
        force_count = {8'd0, 8'd1, 8'd0, 8'd0};
        force_pending = 1;
        mark = booked;
        wait (booked > mark);
        core_cycles(200);
        s0 = -1;
        for (i0 = 0; i0 < 2048; i0 = i0 + 1)
            if (slot_busy[i0] && slot_id[i0] == next_id - 1)
                s0 = i0;
        check(s0 >= 0, "parity packet not booked");
        u_dev0.mem[{s0[10:0], 8'd2}][5]  = !u_dev0.mem[{s0[10:0], 8'd2}][5];
        u_dev1.mem[{s0[10:0], 8'd4}][30] = !u_dev1.mem[{s0[10:0], 8'd4}][30];
        parity_expect = 2;
        job_hold = 0;
        wait_quiet(20000);
        check(parity_beats == 2, "parity errors not flagged on their beats");
        check(core_parity_count == 2 && sram_parity_count == 2, "parity error strobes miscounted");

        // ---------------------------------------------------------------
        // target load, mixed lengths: 2 Gb/s written, two ports each
        // ---------------------------------------------------------------
        flush_share = 0;
        src_members = 1; src_len_mode = 0; src_rate = 2222; rd_rate = 1500;
        src_marker_every = 64;
        src_enable = 1;
        core_cycles(3000);
        measure(12000, "mixed lengths", 1.9, 3.8);
        src_enable = 0;
        wait_quiet(200000);

        // ---------------------------------------------------------------
        // target load, shortest packets
        // ---------------------------------------------------------------
        src_len_mode = 1;
        src_enable = 1;
        core_cycles(3000);
        measure(12000, "shortest packets", 1.9, 3.8);
        src_enable = 0;
        wait_quiet(200000);

        // ---------------------------------------------------------------
        // saturation: every client always busy
        // ---------------------------------------------------------------
        src_members = 2; src_len_mode = 0; src_rate = 0; rd_rate = 0;
        for (p = 0; p < PORTS; p = p + 1) rd_tokens[p] = 0;
        rd_rate = 100000;
        src_enable = 1;
        core_cycles(3000);
        measure(12000, "saturation", 1.0, 4.0);
        src_enable = 0;
        rd_rate = 0;
        wait_quiet(400000);
        check(free_slots == 2048 - busy_slots(), "free count differs after load phases");
        flush_share = 10;
        src_marker_every = 16;

        // ---------------------------------------------------------------
        // slot exhaustion
        // ---------------------------------------------------------------
        job_hold = 1;
        src_members = 3; src_len_mode = 1; src_rate = 0;
        mark = dropped;
        low_water_clear <= 1'b1; core_cycles(1); low_water_clear <= 1'b0;
        src_enable = 1;
        wait (dropped - mark >= 16);
        src_enable = 0;
        core_cycles(200);
        check(free_slots == 0, "pool not empty at exhaustion");
        check(low_water == 0, "low water did not reach zero");
        check(busy_slots() == 2048, "exhaustion did not hold every slot");
        $display("exhaustion: %0d packets dropped with the pool empty", dropped - mark);
        job_hold = 0;
        wait_quiet(400000);
        check(free_slots == 2048, "slots not all returned after exhaustion");
        low_water_clear <= 1'b1; core_cycles(1); low_water_clear <= 1'b0;
        core_cycles(2);
        check(low_water == 2048, "low water did not restart from the count");

        // ---------------------------------------------------------------
        // sram reset alone in mid-traffic
        // ---------------------------------------------------------------
        src_members = 0; src_len_mode = 0;
        hold_wanted = 1;
        src_enable = 1;
        wait (hold_slot >= 0);
        core_cycles(4000);
        job_pause = 1;
        @(posedge clk_sram);
        rst_sram <= 1'b1;
        @(posedge clk_sram);
        up_seen = 1'b0;
        @(posedge clk_core);
        // the scheduler flushes every booked handle after an sram reset
        sram_gen = sram_gen + 1;
        for (p = 0; p < PORTS; p = p + 1) begin
            for (k2 = job_head[p]; k2 != job_tail[p]; k2 = k2 + 1)
                job_read[p*JOB_DEPTH + k2 % JOB_DEPTH] = 1'b0;
            for (k2 = rdq_head[p]; k2 != rdq_tail[p]; k2 = k2 + 1)
                rdq_lax[p*8 + k2 % 8] = 1'b1;
        end
        repeat (20) @(posedge clk_sram);
        check(req_ready == 4'd0, "read port ready during sram reset");
        rst_sram <= 1'b0;
        release_time = $time;
        @(posedge clk_core);
        dir_slot[3] = hold_slot; dir_id[3] = hold_id; dir_free[3] = 1'b1; dir_pend[3] = 1'b1;
        wait (!dir_pend[3]);
        job_pause = 0;
        $display("sram reset: ports ready %0d ns and directed read accepted %0d ns after the release",
                 (up_time - release_time) / 1000, (dir_accept_time[3] - release_time) / 1000);
        hold_slot = -1;
        core_cycles(3000);
        src_enable = 0;
        wait_quiet(400000);
        check(free_slots == 2048 - busy_slots(), "free count differs after sram reset");
        check(free_slots == 2048, "slots leaked across the sram reset");

        // ---------------------------------------------------------------
        // core reset alone in mid-traffic
        // ---------------------------------------------------------------
        hold_wanted = 1;
        src_enable = 1;
        wait (hold_slot >= 0);
        core_cycles(4000);
        @(posedge clk_core);
        rst_core <= 1'b1;
        @(posedge clk_core);
        up_seen = 1'b0;
        src_enable = 0;
        core_cycles(12);
        s0 = hold_slot; i0 = hold_id;
        clear_tb_state;
        hold_slot = -1;
        rst_core <= 1'b0;
        release_time = $time;
        mark = booked;
        @(posedge clk_core);
        dir_slot[0] = s0; dir_id[0] = i0; dir_free[0] = 1'b0; dir_pend[0] = 1'b1;
        force_count = {8'd1, 8'd1, 8'd1, 8'd1};
        force_pending = 1;
        wait (!dir_pend[0]);
        $display("core reset: ports ready %0d ns and directed read accepted %0d ns after the release",
                 (up_time - release_time) / 1000, (dir_accept_time[0] - release_time) / 1000);
        wait (booked > mark);
        src_enable = 1;
        core_cycles(3000);
        src_enable = 0;
        wait_quiet(400000);
        check(free_slots == 2048 - busy_slots(), "free count differs after core reset");
        check(free_slots == 2048, "slots leaked across the core reset");

        // ---------------------------------------------------------------
        // core reset between packets, with a marker on the lines
        // ---------------------------------------------------------------
        @(posedge clk_core);
        rst_core <= 1'b1;
        core_cycles(4);
        clear_tb_state;
        rst_core <= 1'b0;
        wait (pool_ready);
        core_cycles(4);
        check(free_slots == 2048, "free count after an idle core reset is not 2048");

        // ---------------------------------------------------------------
        // summary
        // ---------------------------------------------------------------
        check(contention == 0, "bus driven from both ends in one cycle");
        check(turnaround_hits == 0, "direction change without a free cycle");
        check(lane_splits == 0, "byte lanes driven apart");
        check(u_dev0.bad_commands == 0 && u_dev1.bad_commands == 0, "malformed SRAM command");
        check(accept_in_reset == 0, "port ready while the logic behind was in reset");
        check(lax_reads > 0, "no read was cut by the sram reset");
        $display("totals: %0d booked, %0d dropped, %0d aborted, %0d reads, %0d error beats, %0d releases",
                 booked, dropped, aborted, read_packets, err_beats, released);
        $display("buffer: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

    initial begin
        #(64'd4000000000);
        fail("time limit");
        $display("buffer: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

endmodule
