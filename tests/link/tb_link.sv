// ============================================================================
// tb_link.sv : self-checking testbench of one MAC link port
// ============================================================================

`timescale 1ns / 1ps

module tb_link;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real T_LINK   = 6.668;      // sclk
    localparam real T_CORE   = 11.111;
    localparam real FRAME_NS = 20000.0;    // short frames
    localparam int  BUF_UNITS = 512;
    localparam int  ACK_TIMEOUT = 3000;

    real t_ret = 6.668 * (1.0 + 300e-6);   // MAC return bit, drifting
    real ret_offset = 2.1;

    string test_name;
    int    errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t ns [%s] %s", $realtime, test_name, what);
    endtask

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk_link = 0, clk_core = 0;
    reg rst_link = 1, rst_core = 1;
    always #(T_LINK / 2) clk_link = ~clk_link;
    always #(T_CORE / 2) clk_core = ~clk_core;

    reg [31:0] core_time = 0;
    always @(posedge clk_core) core_time <= core_time + 1;

    // ------------------------------------------------------------------------
    // DUT
    // ------------------------------------------------------------------------

    reg         copy_valid = 0;
    wire        copy_ready;
    reg  [63:0] copy_data = 0;
    reg         copy_sop = 0, copy_eop = 0;
    reg  [2:0]  copy_mty = 0;
    reg  [7:0]  copy_tag = 0;
    reg  [15:0] copy_seq = 0;
    reg  [10:0] copy_bytes = 0;
    reg         map_valid = 0;
    wire        map_ready;
    reg  [31:0] map_data = 0;
    reg         map_first = 0, map_last = 0;
    reg         flush_valid = 0;
    wire        flush_ready;
    reg  [7:0]  flush_session = 0;
    wire        sync_valid, credit_valid, ack_valid, status_valid, link_fault;
    wire [47:0] sync_frame;
    wire [31:0] sync_time;
    wire [15:0] credit_units, ack_credits;
    wire [7:0]  ack_session, status_byte;
    wire [5:0]  fault_cause;
    wire        code_error;
    wire        link_aligned, link_underrun;
    wire [1:0]  link_phase;
    wire [11:0] lanes;
    reg  [3:0]  return_samples = 0;

    link_port #(.ACQ_CYCLES(1024), .ACK_TIMEOUT(ACK_TIMEOUT)) dut (
        .clk_core (clk_core), .rst_core (rst_core),
        .clk_link (clk_link), .rst_link (rst_link),
        .copy_valid (copy_valid), .copy_ready (copy_ready), .copy_data (copy_data),
        .copy_sop (copy_sop), .copy_eop (copy_eop), .copy_mty (copy_mty),
        .copy_tag (copy_tag), .copy_seq (copy_seq), .copy_bytes (copy_bytes),
        .map_valid (map_valid), .map_ready (map_ready), .map_data (map_data),
        .map_first (map_first), .map_last (map_last),
        .flush_valid (flush_valid), .flush_ready (flush_ready), .flush_session (flush_session),
        .core_time (core_time),
        .sync_valid (sync_valid), .sync_frame (sync_frame), .sync_time (sync_time),
        .credit_valid (credit_valid), .credit_units (credit_units),
        .ack_valid (ack_valid), .ack_session (ack_session), .ack_credits (ack_credits),
        .status_valid (status_valid), .status_byte (status_byte),
        .link_fault (link_fault), .fault_cause (fault_cause), .code_error (code_error),
        .link_aligned (link_aligned), .link_underrun (link_underrun), .link_phase (link_phase),
        .lanes (lanes), .return_samples (return_samples)
    );

    // ------------------------------------------------------------------------
    // 8b/10b reference tables, built from the encoder and checked here
    // ------------------------------------------------------------------------

    reg        ref_k = 0;
    reg  [7:0] ref_data = 0;
    reg        ref_rd = 0;
    wire [9:0] ref_sym;
    wire       ref_rd_out;
    link_enc8b10b u_ref_enc (.k(ref_k), .data(ref_data), .rd_in(ref_rd),
                             .symbol(ref_sym), .rd_out(ref_rd_out));

    reg [9:0]  enc_table [0:1][0:511];    // [rd][{k,data}]
    reg        enc_rd    [0:1][0:511];
    reg [9:0]  dec_table [0:1023];        // {valid, k, data}, no disparity check
    byte       k_codes [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                8'hF7, 8'hFB, 8'hFD, 8'hFE};

    function automatic int ones(input [9:0] v);
        ones = 0;
        for (int b = 0; b < 10; b++) ones += v[b];
    endfunction

    task automatic build_tables;
        int code, rdv, n;
        for (int s = 0; s < 1024; s++) dec_table[s] = 10'd0;
        for (rdv = 0; rdv < 2; rdv++) begin
            for (code = 0; code < 268; code++) begin
                ref_rd   = rdv[0];
                ref_k    = (code >= 256);
                ref_data = (code >= 256) ? k_codes[code - 256] : code[7:0];
                #0.001;
                enc_table[rdv][{ref_k, ref_data}] = ref_sym;
                enc_rd[rdv][{ref_k, ref_data}]    = ref_rd_out;
                n = ones(ref_sym);
                if (!(n == 5 || (n == 6 && rdv == 0) || (n == 4 && rdv == 1)))
                    fail($sformatf("code %0d rd %0d has %0d ones", code, rdv, n));
                if (n != 5 && ref_rd_out == ref_rd)
                    fail($sformatf("code %0d rd %0d keeps disparity", code, rdv));
                if (n == 5 && ref_rd_out != ref_rd)
                    fail($sformatf("code %0d rd %0d flips on a balanced code", code, rdv));
                if (dec_table[ref_sym][9] && dec_table[ref_sym][8:0] != {ref_k, ref_data})
                    fail($sformatf("symbol %03x decodes two ways", ref_sym));
                dec_table[ref_sym] = {1'b1, ref_k, ref_data};
                // comma only in K28.1, K28.5, K28.7
                if ((ref_sym[6:0] == 7'b1111100 || ref_sym[6:0] == 7'b0000011)
                    && !(ref_k && (ref_data == 8'h3C || ref_data == 8'hBC || ref_data == 8'hFC)))
                    fail($sformatf("comma in code %0d", code));
            end
        end
        // known symbols, bit a first in bit 0
        if (enc_table[0][9'h1BC] != 10'b0101111100) fail("K28.5 RD- wrong");
        if (enc_table[1][9'h1BC] != 10'b1010000011) fail("K28.5 RD+ wrong");
        if (enc_table[0][9'h13C] != 10'b1001111100) fail("K28.1 RD- wrong");
        if (enc_table[0][9'h0B5] != 10'b0101010101) fail("D21.5 wrong");
        if (enc_table[0][9'h1FD] != 10'b0001011101) fail("K29.7 RD- wrong");
    endtask

    // ------------------------------------------------------------------------
    // Return pair transmitter of the MAC, on its own drifting clock
    // ------------------------------------------------------------------------

    reg        ret_line = 0;
    reg [9:0]  ret_queue [0:255];
    reg        ret_queue_k [0:255];
    reg [7:0]  ret_queue_d [0:255];
    int        ret_wr = 0, ret_rd = 0;
    reg        ret_rd_state = 0;
    int        ret_corrupt = 0;      // symbols still to corrupt
    int        ret_no_comma = 0;     // idles still to replace by D21.5
    int        ret_drop_ack = 0;
    bit        corrupt_credit = 0;   // spoil the count of the next CREDIT
    int        credits_lost_at = 0;
    bit        spoil_next = 0;
    bit        ret_swap = 0;         // send the next IDLE as ret_swap_sym
    reg [9:0]  ret_swap_sym = 0;
    bit        ret_bad_disparity = 0;  // send the next IDLE with the wrong disparity
    int        k281_sent [0:255];    // core time of each K28.1 leaving the MAC
    int        k281_wr = 0;

    task automatic ret_push(input bit k, input [7:0] d);
        ret_queue_k[ret_wr[7:0]] = k;
        ret_queue_d[ret_wr[7:0]] = d;
        ret_wr++;
    endtask

    function automatic [7:0] crc8(input [7:0] crc, input [7:0] b);
        reg [7:0] c;
        c = crc;
        for (int i = 7; i >= 0; i--) c = {c[6:0], 1'b0} ^ ((c[7] ^ b[i]) ? 8'h07 : 8'h00);
        return c;
    endfunction

    task automatic ret_message(input [7:0] start, input int n, input [47:0] body);
        reg [7:0] c, b;
        c = 0;
        ret_push(1, start);
        for (int i = n - 1; i >= 0; i--) begin
            b = body[8*i +: 8];
            c = crc8(c, b);
            ret_push(0, b);
        end
        ret_push(0, c);
        ret_push(1, 8'hBC);
    endtask

    // CREDIT of the current count with its CRC-8 spoilt
    task automatic ret_bad_credit;
        reg [7:0] c;
        c = crc8(crc8(8'd0, mac_freed[15:8]), mac_freed[7:0]);
        ret_push(1, 8'h9C);
        ret_push(0, mac_freed[15:8]);
        ret_push(0, mac_freed[7:0]);
        ret_push(0, c ^ 8'h5A);
        ret_push(1, 8'hBC);
    endtask

    initial begin : ret_serializer
        reg [9:0] sym;
        reg       k;
        reg [7:0] d;
        #(ret_offset);
        forever begin
            if (ret_rd != ret_wr) begin
                k = ret_queue_k[ret_rd[7:0]];
                d = ret_queue_d[ret_rd[7:0]];
                ret_rd++;
            end else begin
                k = 1; d = 8'hBC;
            end
            if (ret_no_comma > 0 && k && d == 8'hBC) begin
                k = 0; d = 8'hB5;
                ret_no_comma--;
            end
            sym = enc_table[ret_rd_state][{k, d}];
            // Neither replacement moves the running disparity at either end,
            // so only the replaced symbol is in error.
            if (ret_swap && k && d == 8'hBC) begin
                sym = ret_swap_sym;
                ret_swap = 0;
            end else if (ret_bad_disparity && k && d == 8'hBC) begin
                sym = enc_table[!ret_rd_state][{k, d}];
                ret_bad_disparity = 0;
            end else begin
                ret_rd_state = enc_rd[ret_rd_state][{k, d}];
            end
            if (k && d == 8'h3C) begin
                k281_sent[k281_wr[7:0]] = core_time;
                k281_wr++;
            end
            if (spoil_next) begin
                sym = sym ^ 10'b0000000011;
                spoil_next = 0;
            end
            if (corrupt_credit && k && d == 8'h9C) begin
                corrupt_credit = 0;
                credits_lost_at = mac_freed;
                spoil_next = 1;
            end
            if (ret_corrupt > 0) begin
                // abcdei = 110111 is no code and makes no comma
                sym[5:0] = 6'b111011;
                ret_corrupt--;
            end
            for (int b = 0; b < 10; b++) begin
                ret_line = sym[b];
                #(t_ret);
            end
        end
    end

    // IDDRX2F: four samples per sclk, earliest in bit 0
    reg [3:0] sample_now = 0;
    always @(posedge clk_link) begin
        return_samples <= sample_now;
        #(T_LINK / 8)       sample_now[0] = ret_line;
        #(T_LINK / 4)       sample_now[1] = ret_line;
        #(T_LINK / 4)       sample_now[2] = ret_line;
        #(T_LINK / 4)       sample_now[3] = ret_line;
    end

    // ------------------------------------------------------------------------
    // Phase tracker reference
    // ------------------------------------------------------------------------

    // After the initial choice the sample point moves one step for every 8 net
    // votes, and the count restarts at zero after each step. The votes are
    // taken from the samples and the port's own phase, so every step and every
    // missing step is caught in the cycle it happens.
    localparam int TRACK_VOTES = 8;

    reg  [3:0] track_samples = 0;
    reg        track_prev3 = 0;
    bit        track_active = 0;
    int        track_net = 0;
    reg  [1:0] track_expect = 0;
    bit        track_after_early = 0;
    int        track_early = 0, track_late = 0;
    int        track_checked = 0, track_after_early_checked = 0;
    int        track_misses = 0;
    reg  [1:0] track_phase_q = 0;
    bit        track_active_q = 0;

    always @(posedge clk_link) begin : phase_tracker
        reg [3:0] edges;
        reg [1:0] ph;
        bit       late, early;
        ph = dut.rx_phase;
        if (rst_link || dut.u_rx.state == 3'd0) begin
            track_active = 0;
        end else begin
            if (!track_active) begin
                track_active = 1;
                track_net    = 0;
                track_expect = ph;
                track_after_early = 0;
            end

            // the step decided at the last edge
            if (track_active_q && ph != track_phase_q) begin
                if (ph == track_phase_q + 2'd1) track_early++;
                else                            track_late++;
            end
            if (ph != track_expect) begin
                track_misses++;
                if (track_misses <= 8)
                    fail($sformatf("sample phase %0d, expected %0d at %0d net votes",
                                   ph, track_expect, track_net));
                track_net = 0;
                track_after_early = 0;
            end else if (track_active_q && ph != track_phase_q) begin
                track_checked++;
                if (track_after_early) track_after_early_checked++;
                track_after_early = (ph == track_phase_q + 2'd1);
            end

            // votes with the phase in use
            edges = {track_samples[3] ^ track_samples[2], track_samples[2] ^ track_samples[1],
                     track_samples[1] ^ track_samples[0], track_samples[0] ^ track_prev3};
            late  = edges[ph + 2'd1];
            early = edges[ph + 2'd3];
            if (late && !early) track_net--;
            if (early && !late) track_net++;
            track_expect = ph;
            if (track_net == TRACK_VOTES) begin
                track_expect = ph + 2'd1;
                track_net    = 0;
            end else if (track_net == -TRACK_VOTES) begin
                track_expect = ph - 2'd1;
                track_net    = 0;
            end
        end
        track_phase_q  = ph;
        track_active_q = track_active;
        track_prev3    = track_samples[3];
        track_samples  = return_samples;
    end

    // ------------------------------------------------------------------------
    // MAC behaviour: frames, buffer, credits, flush
    // ------------------------------------------------------------------------

    longint mac_frame = 100;
    int     mac_used = 0;
    int     mac_freed = 0;           // since the last FLUSH, mod 65536
    int     mac_session = -1;
    bit     mac_hold = 0;            // keep copies, free nothing
    int     mac_pending_units [$];
    real    mac_pending_time [$];
    int     mac_pending_epoch [$];
    int     mac_epoch = 0;
    int     syncs_sent = 0;

    task automatic mac_send_credit;
        ret_message(8'h9C, 2, {32'd0, mac_freed[15:0]});
    endtask

    initial begin : mac_frames
        #(FRAME_NS);
        forever begin
            mac_frame++;
            ret_message(8'h3C, 6, mac_frame[47:0]);
            syncs_sent++;
            mac_send_credit();
            #(FRAME_NS);
        end
    end

    // copies are sent on the PON a little after they arrive, then freed
    always @(posedge clk_core) begin
        while (mac_pending_time.size() > 0 && !mac_hold && mac_pending_time[0] <= $realtime) begin
            if (mac_pending_epoch[0] == mac_epoch) begin
                mac_used  -= mac_pending_units[0];
                mac_freed  = (mac_freed + mac_pending_units[0]) % 65536;
                mac_send_credit();
            end
            void'(mac_pending_units.pop_front());
            void'(mac_pending_time.pop_front());
            void'(mac_pending_epoch.pop_front());
        end
    end

    task automatic mac_flush(input int session);
        mac_epoch++;
        mac_pending_units.delete();
        mac_pending_time.delete();
        mac_pending_epoch.delete();
        mac_used    = 0;
        mac_freed   = 0;
        mac_session = session;
        fork begin
            #2000;
            if (ret_drop_ack > 0) begin
                ret_drop_ack--;
                $display("%0t ns: FLUSH_ACK(%0d) dropped", $realtime, session);
            end else
                ret_message(8'hDC, 3, {24'd0, session[7:0], BUF_UNITS[15:0] - mac_used[15:0]});
        end join_none
    endtask

    // ------------------------------------------------------------------------
    // MAC forward receiver: per-lane alignment, column deskew, messages
    // ------------------------------------------------------------------------

    int lane_skew [3] = '{0, 3, 7};
    reg [9:0] lane_sh [3];
    int       lane_cnt [3];
    bit       lane_locked [3];
    reg [8:0] lane_buf [3][0:1023];  // {k, data}
    int       lane_wr [3] = '{0, 0, 0};
    int       lane_rd [3] = '{0, 0, 0};

    function automatic int lane_size(input int l);
        return lane_wr[l] - lane_rd[l];
    endfunction

    task automatic lane_push(input int l, input [8:0] v);
        lane_buf[l][lane_wr[l] % 1024] = v;
        lane_wr[l]++;
    endtask

    function automatic [8:0] lane_head(input int l);
        return lane_buf[l][lane_rd[l] % 1024];
    endfunction
    bit       lane_err = 0;
    reg [3:0] lane_delay [3][0:3];

    bit lane_rdisp [3];

    task automatic lane_bit(input int l, input bit b);
        reg [9:0] v;
        reg [9:0] d;
        int       n;
        lane_sh[l] = {b, lane_sh[l][9:1]};
        v = lane_sh[l];
        if (!lane_locked[l]) begin
            if (v == 10'b0101111100 || v == 10'b1010000011) begin
                lane_locked[l] = 1;
                lane_cnt[l] = 0;
                lane_rdisp[l] = (v == 10'b0101111100);
                lane_push(l, 9'h1BC);
            end
        end else begin
            lane_cnt[l]++;
            if (lane_cnt[l] == 10) begin
                lane_cnt[l] = 0;
                d = dec_table[v];
                // running disparity of the lane
                n = ones(v);
                if ((n == 6 && lane_rdisp[l]) || (n == 4 && !lane_rdisp[l]) || (n != 4 && n != 5 && n != 6))
                    fail($sformatf("lane %0d disparity error %03x", l, v));
                if (n != 5) lane_rdisp[l] = (n == 6);
                if (!d[9]) begin
                    fail($sformatf("lane %0d code error %03x", l, v));
                    lane_push(l, 9'h1BC);
                end else
                    lane_push(l, d[8:0]);
            end
        end
    endtask

    // The lanes keep their symbol alignment through a link reset, which sends
    // IDLE columns, so the receiver locks once and never again. A code or
    // disparity error in a reset therefore fails like any other.
    reg [47:0] lane_hist [3] = '{48'd0, 48'd0, 48'd0};
    always @(posedge clk_link) begin
        for (int l = 0; l < 3; l++) begin
            // newest bit in bit 0, read back a few bits late per lane
            for (int b = 0; b < 4; b++)
                lane_hist[l] = {lane_hist[l][46:0], lanes[4*l + b]};
            for (int b = 0; b < 4; b++)
                lane_bit(l, lane_hist[l][lane_skew[l] + 3 - b]);
        end
    end

    // expected traffic
    typedef struct {
        int        session;
        bit        is_map;
        int        nbytes;
        byte       body [];       // copy bytes, or map body
        int        tag, seq;
    } expect_t;
    expect_t exp_q [$];       // copies
    expect_t exp_maps [$];

    int copies_ok = 0, maps_ok = 0, flushes_ok = 0, segments_ok = 0;
    int  last_flush_session = -1;
    bit  in_msg = 0;
    byte msg [$];
    reg [8:0] col [3];
    int  cur_copy_off = 0;

    function automatic [15:0] crc16(input [15:0] c, input [7:0] b);
        reg [15:0] x;
        x = c;
        for (int i = 7; i >= 0; i--) x = {x[14:0], 1'b0} ^ ((x[15] ^ b[i]) ? 16'h1021 : 16'h0);
        return x;
    endfunction

    task automatic drop_before(input int session);
        while (exp_q.size() > 0 && exp_q[0].session != session) begin
            void'(exp_q.pop_front());
            cur_copy_off = 0;
        end
        while (exp_maps.size() > 0 && exp_maps[0].session != session)
            void'(exp_maps.pop_front());
    endtask

    task automatic check_message(input byte start);
        reg [15:0] c;
        int n, seg_len, units;
        n = msg.size();
        c = 16'hFFFF;
        for (int i = 0; i < n - 2; i++) c = crc16(c, msg[i]);
        if (n < 3 || {msg[n-2], msg[n-1]} != c) begin
            fail($sformatf("bad CRC-16 on message %02x", start));
            return;
        end
        if (start == 8'h7C) begin
            if (n != 3) fail("flush length");
            mac_flush(msg[0]);
            flushes_ok++;
            last_flush_session = msg[0];
            drop_before(msg[0]);
            return;
        end
        if (start == 8'h5C) begin
            if (exp_maps.size() == 0) begin fail("map not expected"); return; end
            if (n - 2 != exp_maps[0].nbytes) fail("map length");
            for (int i = 0; i < n - 2 && i < exp_maps[0].nbytes; i++)
                if (msg[i] != exp_maps[0].body[i]) begin fail($sformatf("map byte %0d", i)); break; end
            void'(exp_maps.pop_front());
            maps_ok++;
            return;
        end
        // copy segment
        if (exp_q.size() == 0) begin fail("segment not expected"); return; end
        seg_len = {24'd0, msg[4]} + 1;
        if (n - 2 != seg_len + 5) fail("segment length");
        if (msg[1] != exp_q[0].tag[7:0] || {msg[2], msg[3]} != exp_q[0].seq[15:0])
            fail("segment tag or sequence");
        if (msg[0][0] != (cur_copy_off == 0)) fail("first flag");
        if (msg[0][1] != (cur_copy_off + seg_len == exp_q[0].nbytes)) fail("last flag");
        if (cur_copy_off == 0) begin
            units = (exp_q[0].nbytes + 63) / 64;
            mac_used += units;
            if (mac_used > BUF_UNITS) fail($sformatf("MAC buffer overrun, %0d units", mac_used));
            mac_pending_units.push_back(units);
            mac_pending_time.push_back($realtime + 3000.0);
            mac_pending_epoch.push_back(mac_epoch);
        end
        for (int i = 0; i < seg_len; i++)
            if (msg[5 + i] != exp_q[0].body[cur_copy_off + i]) begin
                fail($sformatf("copy byte %0d", cur_copy_off + i)); break;
            end
        segments_ok++;
        cur_copy_off += seg_len;
        if (cur_copy_off >= exp_q[0].nbytes) begin
            cur_copy_off = 0;
            void'(exp_q.pop_front());
            copies_ok++;
        end
    endtask

    byte msg_start;
    bit  msg_done;
    real map_start_ns = 0.0;
    always @(posedge clk_link) begin
        if (!rst_link) begin
            while (lane_size(0) > 0 && lane_size(1) > 0 && lane_size(2) > 0) begin
                if (!in_msg) begin
                    // idles between messages are dropped lane by lane
                    for (int l = 0; l < 3; l++)
                        while (lane_size(l) > 0 && lane_head(l) == 9'h1BC)
                            lane_rd[l]++;
                    if (!(lane_size(0) > 0 && lane_size(1) > 0 && lane_size(2) > 0)) break;
                end
                for (int l = 0; l < 3; l++) begin
                    col[l] = lane_head(l);
                    lane_rd[l]++;
                end
                msg_done = 0;
                for (int l = 0; l < 3; l++) begin
                    if (!in_msg) begin
                        if (l == 0 && col[0][8] && (col[0][7:0] == 8'hFB || col[0][7:0] == 8'h5C || col[0][7:0] == 8'h7C)) begin
                            in_msg = 1; msg.delete(); msg_start = col[0][7:0];
                            if (msg_start == 8'h5C) map_start_ns = $realtime;
                        end else if (!msg_done) begin
                            fail($sformatf("lane %0d symbol %03x outside a message", l, col[l]));
                        end else if (col[l] != 9'h1F7) begin
                            fail("pad expected");
                        end
                    end else if (col[l][8]) begin
                        if (col[l][7:0] == 8'hFD) begin
                            in_msg = 0; msg_done = 1;
                            check_message(msg_start);
                        end else if (col[0] == 9'h1BC && col[1] == 9'h1BC && col[2] == 9'h1BC) begin
                            // a message cut off by a reset or an underrun
                            in_msg = 0;
                            $display("%0t ns: message %02x cut off", $realtime, msg_start);
                            break;
                        end else
                            fail($sformatf("K symbol %02x inside a message", col[l][7:0]));
                    end else
                        msg.push_back(col[l][7:0]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scheduler stand-in on the core side
    // ------------------------------------------------------------------------

    int  session = 0;
    int  credits = 0;
    bit  waiting_ack = 0;
    int  syncs_since_ack = 0;
    bit  allow_copies = 0;
    int  frame_tag = 0;
    int  seq_no = 0;
    int  faults_seen = 0;
    int  last_cause = 0;
    int  acks_seen = 0;
    int  credits_in = 0;
    longint last_sync_frame = 0;
    int  sync_lat_min = 1 << 30, sync_lat_max = -1;
    int  k281_rd = 0;
    bit  auto_flush = 1;

    int  status_seen = 0;
    int  last_status = -1;
    int  code_errors_seen = 0;

    always @(posedge clk_core) begin
        if (code_error)
            code_errors_seen++;
        if (status_valid) begin
            status_seen++;
            last_status = status_byte;
        end
        if (link_fault) begin
            faults_seen++;
            last_cause = fault_cause;
            $display("%0t ns: link_fault cause %05b", $realtime, fault_cause);
        end
        if (ack_valid) begin
            if (!waiting_ack) fail("FLUSH_ACK while not waiting");
            if (ack_session != session[7:0]) fail("FLUSH_ACK session");
            waiting_ack = 0;
            credits = ack_credits;
            acks_seen++;
            syncs_since_ack = 0;
            $display("%0t ns: FLUSH_ACK(%0d) %0d units", $realtime, ack_session, ack_credits);
        end
        if (credit_valid) begin
            if (waiting_ack) fail("credit while waiting for FLUSH_ACK");
            credits += credit_units;
            credits_in += credit_units;
            if (credits > BUF_UNITS) fail($sformatf("credits %0d above the buffer", credits));
        end
        if (sync_valid) begin
            syncs_since_ack++;
            frame_tag = sync_frame[7:0] + 1;
            if (last_sync_frame != 0 && sync_frame != last_sync_frame + 1)
                $display("%0t ns: sync %0d after %0d", $realtime, sync_frame, last_sync_frame);
            last_sync_frame = sync_frame;
            // latency from the K28.1 leaving the MAC to the core time stamp
            while (k281_rd < k281_wr - 1) k281_rd++;
            begin
                int lat;
                lat = sync_time - k281_sent[k281_rd[7:0]];
                if ($test$plusargs("latency")) $display("%0t ns: sync %0d latency %0d", $realtime, sync_frame, lat);
                if (lat < sync_lat_min) sync_lat_min = lat;
                if (lat > sync_lat_max) sync_lat_max = lat;
            end
        end
    end

    // handshakes are judged on the ready seen at the clock edge
    bit copy_ready_q, map_ready_q, flush_ready_q;
    always @(negedge clk_core) begin
        copy_ready_q  = copy_ready;
        map_ready_q   = map_ready;
        flush_ready_q = flush_ready;
    end

    task automatic core_cycles(input int n);
        repeat (n) @(posedge clk_core);
    endtask

    task automatic request_flush;
        session = (session + 1) % 256;
        waiting_ack = 1;
        credits = 0;
        @(posedge clk_core); #1;
        flush_valid <= 1;
        flush_session <= session[7:0];
        do @(posedge clk_core); while (!flush_ready_q);
        #1;
        flush_valid <= 0;
    endtask

    // reacts to faults like the scheduler: flush with the next session
    always @(posedge clk_core) begin
        if (link_fault && auto_flush && !rst_core)
            fork request_flush(); join_none
    end

    // stop_beats cuts the copy short after that many beats, as a flush does,
    // and the framer may stall for stall_cycles before beat stall_at
    task automatic send_copy(input int nbytes, input int stop_beats = -1,
                             input int stall_at = -1, input int stall_cycles = 0);
        expect_t e;
        int nbeats;
        e.session = session; e.is_map = 0; e.nbytes = nbytes;
        e.tag = frame_tag; e.seq = seq_no;
        e.body = new[nbytes];
        for (int i = 0; i < nbytes; i++) e.body[i] = $urandom;
        exp_q.push_back(e);
        seq_no++;
        nbeats = (nbytes + 7) / 8;
        @(posedge clk_core); #1;
        for (int b = 0; b < nbeats && (stop_beats < 0 || b < stop_beats); b++) begin
            if (b == stall_at) begin
                core_cycles(stall_cycles);
                #1;
            end
            copy_valid <= 1;
            copy_sop <= (b == 0);
            copy_eop <= (b == nbeats - 1);
            copy_mty <= (b == nbeats - 1) ? (8 * nbeats - nbytes) : 0;
            copy_tag <= e.tag[7:0];
            copy_seq <= e.seq[15:0];
            copy_bytes <= nbytes[10:0];
            for (int i = 0; i < 8; i++)
                copy_data[63 - 8*i -: 8] <= (8*b + i < nbytes) ? e.body[8*b + i] : 8'h00;
            do @(posedge clk_core); while (!copy_ready_q);
            #1;
            // stall now and then
            copy_valid <= 0;
            if ($urandom % 4 == 0) begin core_cycles($urandom % 5); #1; end
        end
        copy_valid <= 0;
    endtask

    real map_last_ns = 0.0;

    // which way the framer took each cut copy
    int cut_drained = 0, cut_ended = 0;
    bit cut_drain_seen = 0;
    always @(posedge clk_link) begin
        if (test_name == "flush_cut") begin
            if (dut.u_tx.drain_pop && dut.u_tx.copy_valid && !dut.u_tx.copy_is_ctrl && !cut_drain_seen) begin
                cut_drained++;
                cut_drain_seen = 1;
            end
            if (dut.u_tx.copy_cut && !dut.u_tx.halt)
                cut_ended++;
            if (dut.flush_sent)
                cut_drain_seen = 0;
        end
    end

    task automatic send_map(input int entries, input int stall_at = -1, input int stall_cycles = 0);
        expect_t e;
        reg [31:0] w;
        longint f;
        e.session = session; e.is_map = 1; e.nbytes = 8 + 4 * entries;
        e.body = new[e.nbytes];
        f = last_sync_frame + 1;
        for (int i = 0; i < 6; i++) e.body[i] = f[47 - 8*i -: 8];
        e.body[6] = entries[15:8]; e.body[7] = entries[7:0];
        for (int i = 8; i < e.nbytes; i++) e.body[i] = $urandom;
        exp_maps.push_back(e);
        @(posedge clk_core); #1;
        for (int i = 0; i < e.nbytes / 4; i++) begin
            if (i == stall_at) begin
                map_valid <= 0;
                core_cycles(stall_cycles);
                #1;
            end
            w = {e.body[4*i], e.body[4*i+1], e.body[4*i+2], e.body[4*i+3]};
            map_valid <= 1; map_data <= w;
            map_first <= (i == 0); map_last <= (i == e.nbytes / 4 - 1);
            do @(posedge clk_core); while (!map_ready_q);
            #1;
        end
        map_last_ns = $realtime;
        map_valid <= 0;
    endtask

    // copies are sent only against credits
    task automatic try_copy(input int nbytes);
        int units;
        units = (nbytes + 63) / 64;
        if (waiting_ack || syncs_since_ack < 2) return;
        if (credits < units) return;
        credits -= units;
        send_copy(nbytes);
    endtask

    task automatic wait_ready(input int max_ns);
        real t0;
        t0 = $realtime;
        while ((waiting_ack || syncs_since_ack < 2) && $realtime - t0 < max_ns)
            core_cycles(10);
        if (waiting_ack || syncs_since_ack < 2)
            fail("port did not resume");
    endtask

    task automatic wait_idle;
        real t0;
        t0 = $realtime;
        while ((exp_q.size() > 0 || exp_maps.size() > 0 || mac_pending_time.size() > 0)
               && $realtime - t0 < 200000)
            core_cycles(20);
        core_cycles(2000);
    endtask

    task automatic traffic(input int n);
        int len;
        for (int i = 0; i < n; i++) begin
            len = (i % 3 == 0) ? 72 + ($urandom % 60) : 72 + ($urandom % 1459);
            try_copy(len);
            if (i % 7 == 3) send_map($urandom % 9);
        end
    endtask

    task automatic wait_symbols(input int n);
        #(n * 10 * t_ret);
    endtask

    task automatic expect_code_errors(input int low, input int high, input string what);
        if (code_errors_seen < low || code_errors_seen > high)
            fail($sformatf("%s: %0d code errors reached the core, expected %0d to %0d",
                           what, code_errors_seen, low, high));
    endtask

    task automatic check_credit_sum(input string where);
        wait_idle();
        // a CREDIT follows every SYNC, so wait for one
        #(FRAME_NS * 1.2);
        if (credits != BUF_UNITS - mac_used)
            fail($sformatf("%s: port holds %0d credits, MAC has %0d free", where, credits, BUF_UNITS - mac_used));
    endtask

    // Steps over a window of fixed drift: one per quarter bit of drift, give
    // or take one, all in one direction, with no realignment on the way.
    task automatic phase_window(input real window_ns, input int direction);
        int   early0, late0, faults0, steps, expected, wrong;
        real  drift;
        early0 = track_early; late0 = track_late; faults0 = faults_seen;
        #(window_ns);
        drift    = (t_ret - T_LINK) / t_ret;
        if (drift < 0.0) drift = -drift;
        expected = $rtoi(window_ns * drift / (T_LINK / 4.0) + 0.5);
        steps    = (direction > 0) ? track_early - early0 : track_late - late0;
        wrong    = (direction > 0) ? track_late - late0 : track_early - early0;
        $display("%0t ns: %0d %s steps in %0.0f ns, %0d expected", $realtime, steps,
                 (direction > 0) ? "early" : "late", window_ns, expected);
        if (steps < expected - 1 || steps > expected + 1)
            fail($sformatf("%0d phase steps for %0d expected", steps, expected));
        if (wrong != 0) fail($sformatf("%0d phase steps against the drift", wrong));
        if (faults_seen != faults0) fail("realignment while tracking a drift");
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        int f0, a0, c0, c1;
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_link.vcd");
            $dumpvars(0, tb_link);
        end
        test_name = "8b10b";
        build_tables();

        // startup: the first message after reset is a FLUSH
        test_name = "startup";
        #100;
        rst_core = 0;
        #50;
        rst_link = 0;
        wait_ready(80000);
        if (flushes_ok != 1) fail("first message was not a single FLUSH");
        traffic(40);
        check_credit_sum("startup");

        // a CREDIT lost to a code error is made good by the next one
        test_name = "credit_lost";
        credits_lost_at = 0;
        corrupt_credit = 1;
        traffic(10);
        $display("%0t ns: traffic done, waiting for a CREDIT", $realtime);
        while (corrupt_credit) core_cycles(50);
        $display("%0t ns: CREDIT(%0d) corrupted", $realtime, credits_lost_at);
        check_credit_sum("credit_lost");

        // second review case 2: fault on the return pair of an idle port
        test_name = "idle_fault";
        wait_idle();
        #(FRAME_NS);
        f0 = faults_seen; a0 = acks_seen;
        c0 = code_errors_seen;
        ret_corrupt = 6;
        core_cycles(3000);
        if (faults_seen != f0 + 1 || last_cause != 5'b00010) fail("burst not reported once");
        // the two errors after the fourth fall in the realignment
        expect_code_errors(c0 + 4, c0 + 4, "burst");
        wait_ready(80000);
        if (acks_seen != a0 + 1) fail("no FLUSH_ACK after the burst");
        if (credits != BUF_UNITS) fail("idle port did not get the whole buffer back");
        traffic(15);
        check_credit_sum("idle_fault");

        // fault with the MAC buffer full
        test_name = "full_fault";
        mac_hold = 1;
        for (int i = 0; i < 60; i++) try_copy(1530);
        core_cycles(20000);
        if (mac_used < BUF_UNITS - 24) fail($sformatf("MAC not full (%0d units)", mac_used));
        f0 = faults_seen;
        ret_no_comma = 40;
        core_cycles(6000);
        mac_hold = 0;
        if (faults_seen != f0 + 1 || last_cause != 5'b00001) fail("comma loss not reported once");
        wait_ready(80000);
        if (credits != BUF_UNITS) fail("flush did not return the whole buffer");
        traffic(15);
        check_credit_sum("full_fault");

        // FLUSH_ACK lost: timeout, then a new session
        test_name = "ack_lost";
        f0 = faults_seen;
        ret_drop_ack = 1;
        ret_corrupt = 6;
        core_cycles(12000);
        if (faults_seen < f0 + 2) fail("no timeout fault after a lost FLUSH_ACK");
        wait_ready(80000);
        traffic(10);
        check_credit_sum("ack_lost");

        // a map starts once its two header words are in, ahead of its last word
        test_name = "map_cut_through";
        wait_idle();
        f0 = faults_seen; a0 = maps_ok;
        send_map(200);
        wait_idle();
        if (maps_ok != a0 + 1) fail("long map not delivered");
        if (!(map_start_ns > 0.0 && map_start_ns < map_last_ns))
            fail($sformatf("map started at %0.1f ns, after its last word at %0.1f ns", map_start_ns, map_last_ns));
        else
            $display("%0t ns: map on the link %0.1f ns before its last word was written",
                     $realtime, map_last_ns - map_start_ns);
        if (faults_seen != f0) fail("fault during a map sent back to back");
        traffic(10);
        check_credit_sum("map_cut_through");

        // a map whose words stop coming underruns, is cut, and raises cause bit 5
        test_name = "map_underrun";
        wait_idle();
        f0 = faults_seen; a0 = maps_ok;
        if (link_underrun) fail("underrun flag set before the underrun case");
        send_map(40, 6, 60);
        core_cycles(200);
        if (faults_seen != f0 + 1 || last_cause != 6'b100000)
            fail($sformatf("underrun not reported once with cause 100000 (faults %0d, cause %06b)",
                           faults_seen - f0, last_cause));
        if (!link_underrun) fail("underrun status not set");
        wait_ready(80000);
        if (maps_ok != a0) fail("map cut by an underrun was accepted");
        traffic(10);
        check_credit_sum("map_underrun");

        // A segment waits until all its words are in, so a framer that stalls
        // in the middle of a segment delays it but never cuts it
        test_name = "copy_stall";
        wait_idle();
        f0 = faults_seen; a0 = copies_ok;
        credits -= 10;
        send_copy(600, -1, 40, 3000);
        wait_idle();
        if (faults_seen != f0) fail("fault raised by a framer stall inside a segment");
        if (copies_ok != a0 + 1) fail("copy with a stall inside a segment not delivered");

        // A flush that cuts a copy short in the core makes the words already
        // written visible at once. The flush entry normally reaches the framer
        // first, and the words are drained. Every other time the framer is
        // kept from seeing the entry for a while, so it starts the segment and
        // must end it on the marker. Either way the MAC takes no part of the
        // cut segment and no fault is raised.
        test_name = "flush_cut";
        for (int n = 0; n < 8; n++) begin
            wait_idle();
            f0 = faults_seen; a0 = acks_seen;
            credits -= 10;
            send_copy(600, 33 + n);
            core_cycles(n);
            if (n % 2 == 1) begin
                force dut.u_tx.flush_pending = 1'b0;
                fork begin core_cycles(200); release dut.u_tx.flush_pending; end join_none
            end
            request_flush();
            wait_ready(80000);
            if (faults_seen != f0) fail("fault raised by a flush that cut a copy");
            if (acks_seen != a0 + 1) fail("no FLUSH_ACK after a flush that cut a copy");
        end
        $display("%0t ns: cut copies, %0d drained and %0d ended on the marker", $realtime, cut_drained, cut_ended);
        if (cut_drained == 0 || cut_ended == 0) fail("a cut copy did not take both ways");
        traffic(10);
        check_credit_sum("flush_cut");

        // STATUS is passed on, and bit 0 (bad forward message at the MAC) is a fault
        test_name = "status";
        wait_idle();
        f0 = faults_seen; a0 = status_seen;
        ret_message(8'hFB, 1, 48'h00_0000_0000_40);
        core_cycles(400);
        if (status_seen != a0 + 1 || last_status != 8'h40) fail("STATUS 0x40 not passed on");
        if (faults_seen != f0) fail("STATUS without bit 0 raised a fault");
        ret_message(8'hFB, 1, 48'h00_0000_0000_41);
        core_cycles(400);
        if (status_seen != a0 + 2 || last_status != 8'h41) fail("STATUS 0x41 not passed on");
        if (faults_seen != f0 + 1 || last_cause != 6'b000100)
            fail($sformatf("STATUS bit 0 not reported once with cause 000100 (cause %06b)", last_cause));
        wait_ready(80000);
        traffic(10);
        check_credit_sum("status");

        // Errors far enough apart to raise no fault are each counted once:
        // three invalid symbols (1110000011, bit a first), a K28.5 of the
        // wrong disparity and two CREDITs with a bad CRC-8
        test_name = "code_errors";
        wait_idle();
        f0 = faults_seen; c0 = code_errors_seen; c1 = c0;
        for (int n = 0; n < 3; n++) begin
            ret_swap_sym = 10'b1100000111;
            ret_swap = 1;
            wait_symbols(150);
            expect_code_errors(c0 + n + 1, c0 + n + 1, "invalid symbol");
        end
        ret_bad_disparity = 1;
        wait_symbols(150);
        expect_code_errors(c0 + 4, c0 + 5, "K28.5 of the wrong disparity");
        c0 = code_errors_seen - 4;
        for (int n = 0; n < 2; n++) begin
            ret_bad_credit();
            wait_symbols(150);
            expect_code_errors(c0 + n + 5, c0 + n + 5, "CREDIT with a bad CRC");
        end
        if (faults_seen != f0) fail("code errors 150 symbols apart raised a link fault");
        if (!link_aligned) fail("return pair not aligned after spaced code errors");
        $display("%0t ns: %0d code errors counted", $realtime, code_errors_seen - c1);

        // and also while the port recovers, here with its FLUSH_ACK lost
        test_name = "code_errors_recovering";
        f0 = faults_seen; c0 = code_errors_seen;
        ret_drop_ack = 1;
        request_flush();
        while (mac_session != session) core_cycles(10);
        ret_swap_sym = 10'b1100000111;
        ret_swap = 1;
        wait_symbols(150);
        if (faults_seen != f0 || !dut.u_rx.recovering) fail("port left recovery before the error was counted");
        expect_code_errors(c0 + 1, c0 + 1, "invalid symbol while recovering");
        while (faults_seen == f0) core_cycles(50);
        wait_ready(80000);
        traffic(10);
        check_credit_sum("code_errors");

        // the sample point follows a known drift one way, then the other from
        // the cycle after an early step
        test_name = "phase_track";
        wait_idle();
        t_ret = T_LINK * (1.0 + 300e-6);
        phase_window(300000.0, 1);
        a0 = track_early;
        for (int n = 0; n < 15000 && track_early == a0; n++) @(posedge clk_link);
        if (track_early == a0) fail("no early step within 100 us");
        t_ret = T_LINK * (1.0 - 300e-6);
        a0 = track_after_early_checked;
        phase_window(300000.0, -1);
        if (track_after_early_checked != a0 + 1) fail("no late step checked right after an early step");
        t_ret = T_LINK * (1.0 + 300e-6);
        traffic(10);
        check_credit_sum("phase_track");

        // link reset alone in mid-traffic
        test_name = "link_reset";
        f0 = faults_seen;
        fork
            traffic(20);
            begin core_cycles(300); rst_link = 1; #200; rst_link = 0; end
        join
        wait_ready(80000);
        if (faults_seen == f0) fail("link reset not reported");
        traffic(10);
        check_credit_sum("link_reset");

        // core reset alone, and a copy offered in its first cycle
        test_name = "core_reset";
        f0 = faults_seen;
        auto_flush = 0;
        @(posedge clk_core);
        rst_core <= 1;
        core_cycles(20);
        exp_q.delete();
        exp_maps.delete();
        cur_copy_off = 0;
        copy_valid <= 1;
        copy_sop <= 1; copy_eop <= 1; copy_bytes <= 72;
        rst_core <= 0;
        // ready is judged half a cycle ahead of the edge that would take the beat
        @(negedge clk_core);
        if (copy_ready) fail("copy accepted in the first cycle after the core reset");
        if (map_ready) fail("map accepted in the first cycle after the core reset");
        if (flush_ready) fail("flush accepted in the first cycle after the core reset");
        @(posedge clk_core);
        copy_valid <= 0;
        auto_flush = 1;
        waiting_ack = 0;
        while (faults_seen == f0) core_cycles(50);
        wait_ready(80000);
        traffic(15);
        check_credit_sum("core_reset");

        // report
        $display("copies %0d, segments %0d, maps %0d, flushes %0d, faults %0d, acks %0d, status %0d",
                 copies_ok, segments_ok, maps_ok, flushes_ok, faults_seen, acks_seen, status_seen);
        $display("sync latency %0d..%0d core cycles, return phase %0d", sync_lat_min, sync_lat_max, link_phase);
        if (sync_lat_max - sync_lat_min > 3) fail("sync latency not fixed");
        $display("phase steps %0d early, %0d late, %0d checked at %0d net votes, %0d right after an early step",
                 track_early, track_late, track_checked, TRACK_VOTES, track_after_early_checked);
        if (track_checked < 100 || track_after_early_checked < 50 || track_late < 20)
            fail("too few phase steps checked");
        if (link_underrun) fail("transmit underrun inside a message");
        if (copies_ok < 100) fail("too few copies delivered");
        if (errors == 0) $display("PASS tb_link");
        else $display("FAIL tb_link: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_link: time-out in %s", test_name);
        $display("copies %0d segments %0d maps %0d credits %0d copy_valid %b copy_active %b gen %b kind %0d map_both %b copy_left %0d fetch_left %0d body_left %0d words %0d map_valid %b map_word %h",
                 copies_ok, segments_ok, maps_ok, credits, dut.cs_valid, dut.u_tx.copy_active, dut.u_tx.gen_msg,
                 dut.u_tx.msg_kind, dut.ms_both, dut.u_tx.copy_left, dut.u_tx.fetch_left, dut.u_tx.body_left, dut.u_tx.word_count, dut.ms_valid, dut.ms_data);
        $display("copy head %h valid %b", dut.cf_rd_data, dut.cf_rd_valid);
        $finish;
    end

endmodule
