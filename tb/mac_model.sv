// ============================================================================
// mac_model.sv : PON MAC side of one replicator link
// ============================================================================
`timescale 1ps/1ps

module mac_model #(
    parameter int PORT = 0
) (
    input  wire       fclk,
    input  wire [2:0] lane,
    output logic      ret
);

    import tb_pkg::*;
    import tb_env_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    int     total_units;
    longint t0_ps;
    longint byte_ps;
    longint first_frame;
    int     log;

    initial begin
        #1;
        total_units = int'(param("credit_units", 512));
        t0_ps       = param("latest_t0_ps", 1000000);
        byte_ps     = param("latest_byte_ps", 7610);
        first_frame = param("first_frame", 64'h100);
        log = $fopen($sformatf("%s/mac%0d.log", case_dir, PORT), "w");
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    typedef struct {
        int          count;
        int          gem [$];
        int          len [$];
        longint      arrival;
    } map_t;

    typedef struct {
        longint      arrival;
        int          len;
        int          gem;
    } copy_t;

    map_t        maps      [longint];
    copy_t       copies    [longint][int];
    int          units_of  [longint];
    int          received  [longint];
    longint      sync_time [longint];

    longint      cur_frame   = -1;
    longint      order_frame = -1;
    longint      last_map    = -1;
    int          held        = 0;
    int          owed        = 0;
    int          returned    = 0;
    int          freed_count = 0;
    int          flushes     = 0;
    int          copies_seen = 0;
    int          discarded   = 0;
    int          maps_seen   = 0;
    int          code_errors = 0;

    // ------------------------------------------------------------------------
    // Forward lane sampling
    // ------------------------------------------------------------------------
    // Bits are sampled mid-eye. The eye position is taken from the first data
    // transition after the forwarded clock starts, and again after it stops.
    // The ODDRX2F model leaves zero-width pulses between equal bits, so the
    // forwarded clock is taken 10 ps after each change.
    logic   fclk_clean = 0;

    always @(fclk) begin
        #(10);
        fclk_clean = fclk;
    end

    longint period_ps   = 0;
    longint bit_ps      = 0;
    longint offset_ps   = -1;
    longint last_rise   = 0;

    always @(posedge fclk_clean) begin
        clock_edge();
        if (last_rise != 0 && $time - last_rise < 20000) begin
            if (period_ps == 0 || ($time - last_rise) != period_ps) begin
                period_ps = $time - last_rise;
                bit_ps    = period_ps / 4;
            end
        end else begin
            offset_ps = -1;
        end
        last_rise = $time;
    end

    always @(lane) begin
        if (bit_ps != 0 && offset_ps < 0) begin
            longint phase;
            phase = ($time - last_rise) % bit_ps;
            offset_ps = (phase + bit_ps / 2) % bit_ps;
        end
    end

    logic [9:0] window   [3];
    int         bitcount [3];
    bit         aligned  [3];
    bit         rd       [3];
    int         align_events = 0;

    initial begin
        for (int l = 0; l < 3; l++) begin
            lane_head[l] = 0;
            lane_fill[l] = 0;
            aligned[l] = 0;
            bitcount[l] = 0;
            rd[l] = 0;
        end
        forever begin
            longint edge_time;
            @(posedge fclk_clean);
            clock_edge();
            edge_time = $time;
            if (offset_ps >= 0 && bit_ps != 0) begin
                for (int k = 0; k < 4; k++) begin
                    longint when;
                    when = edge_time + offset_ps + k * bit_ps;
                    if (when > $time) #(when - $time);
                    for (int l = 0; l < 3; l++) take_bit(l, lane[l]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol alignment and decode
    // ------------------------------------------------------------------------
    typedef struct packed {
        bit         k;
        bit         bad;
        logic [7:0] b;
    } sym_t;

    // Per-lane symbol FIFOs for deskew, kept as rings to avoid queue copies
    sym_t lane_ring  [3][16];
    int   lane_head  [3];
    int   lane_fill  [3];

    function automatic void lane_push(input int l, input sym_t s);
        if (lane_fill[l] == 16) begin
            error($sformatf("mac %0d: lane %0d deskew overflow", PORT, l));
            lane_fill[l] = 0;
        end
        lane_ring[l][(lane_head[l] + lane_fill[l]) % 16] = s;
        lane_fill[l]++;
    endfunction

    function automatic sym_t lane_pop(input int l);
        sym_t s = lane_ring[l][lane_head[l]];
        lane_head[l] = (lane_head[l] + 1) % 16;
        lane_fill[l]--;
        return s;
    endfunction

    function automatic void take_bit(input int l, input logic b);
        window[l] = {b, window[l][9:1]};
        bitcount[l]++;
        if (is_comma(window[l]) && (!aligned[l] || bitcount[l] != 10)) begin
            if (aligned[l]) align_events++;
            aligned[l]  = 1;
            bitcount[l] = 10;
            rd[l]       = window[l][0];
        end
        if (aligned[l] && bitcount[l] == 10) begin
            sym_t s;
            logic [7:0] value;
            bit k;
            bit disparity;
            bitcount[l] = 0;
            disparity = rd[l];
            s.bad = !dec8b10b(window[l], disparity, value, k);
            rd[l] = disparity;
            s.k   = k;
            s.b   = value;
            lane_push(l, s);
            if (lane_fill[0] > 0 && lane_fill[1] > 0 && lane_fill[2] > 0)
                take_column();
        end
    endfunction

    // Deskew: a lane that leaves idle early is held until the others do.
    bit deskewed = 0;

    function automatic bit is_idle(input sym_t s);
        return s.k && s.b == K28_5 && !s.bad;
    endfunction

    function automatic void take_column();
        sym_t col [3];
        if (!deskewed) begin
            int idles = 0;
            for (int l = 0; l < 3; l++) if (is_idle(lane_ring[l][lane_head[l]])) idles++;
            if (idles == 3) begin
                for (int l = 0; l < 3; l++) void'(lane_pop(l));
                return;
            end
            if (idles != 0) begin
                for (int l = 0; l < 3; l++)
                    if (is_idle(lane_ring[l][lane_head[l]])) void'(lane_pop(l));
                return;
            end
            deskewed = 1;
        end
        for (int l = 0; l < 3; l++) col[l] = lane_pop(l);
        for (int l = 0; l < 3; l++) parse_symbol(col[l], l);
    endfunction

    // ------------------------------------------------------------------------
    // Message parser
    // ------------------------------------------------------------------------
    typedef enum {P_IDLE, P_BODY, P_PAD} pstate_t;

    pstate_t     pstate = P_IDLE;
    logic [7:0]  msg_kind;
    byte unsigned body [$];
    bit          need_idle = 0;

    function automatic void parse_symbol(input sym_t s, input int l);
        // Only the first code errors of a port are printed, all are counted.
        if (s.bad) begin
            code_errors++;
            if (code_errors <= 16) error($sformatf("mac %0d: code error on lane %0d", PORT, l));
            else error_count++;
            pstate = P_IDLE;
            return;
        end
        case (pstate)
            P_IDLE: begin
                if (l == 0 && is_idle(s)) begin
                    need_idle = 0;
                end else if (l == 0 && s.k && s.b inside {K27_7, K28_2, K28_3}) begin
                    if (need_idle) error($sformatf("mac %0d: no idle column between messages", PORT));
                    msg_kind = s.b;
                    body.delete();
                    pstate = P_BODY;
                end else if (!is_idle(s)) begin
                    error($sformatf("mac %0d: unexpected symbol %s%02x on lane %0d outside a message",
                                    PORT, s.k ? "K" : "D", s.b, l));
                    deskewed = 0;
                end
            end
            P_BODY: begin
                if (!s.k) begin
                    body.push_back(s.b);
                end else if (s.b == K29_7) begin
                    end_message();
                    pstate = (l == 2) ? P_IDLE : P_PAD;
                    need_idle = 1;
                end else if (is_idle(s)) begin
                    discard_message();
                    pstate = P_IDLE;
                    need_idle = 0;
                end else begin
                    error($sformatf("mac %0d: K%02x inside a message", PORT, s.b));
                    pstate = P_IDLE;
                end
            end
            P_PAD: begin
                if (!(s.k && s.b == K23_7))
                    error($sformatf("mac %0d: missing pad after end of message", PORT));
                if (l == 2) pstate = P_IDLE;
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Forwarded clock stopped
    // ------------------------------------------------------------------------
    // A link reset stops the forwarded clock of the side. The MAC then takes
    // the link as down: it hunts for commas again, drops the message it was
    // receiving and expects no map until the next FLUSH.
    longint edge_seen = 0;
    bit     link_down = 0;

    function automatic void clock_edge();
        if (edge_seen == $time) return;
        if (edge_seen != 0 && $time - edge_seen >= 20000) begin
            link_down = 1;
            deskewed  = 0;
            for (int l = 0; l < 3; l++) begin
                window[l]    = 0;
                aligned[l]   = 0;
                bitcount[l]  = 0;
                lane_head[l] = 0;
                lane_fill[l] = 0;
            end
            if (pstate == P_BODY) discard_message();
            pstate    = P_IDLE;
            need_idle = 0;
            $fdisplay(log, "CLOCK_STOP %0d %0d %0d", PORT, edge_seen, $time);
        end
        edge_seen = $time;
    endfunction

    function automatic bit crc_ok(input int from, input int upto);
        logic [15:0] crc = 16'hFFFF;
        for (int i = from; i < upto; i++) crc = crc16_byte(crc, body[i]);
        return crc == {body[upto], body[upto + 1]};
    endfunction

    // A message cut off by an IDLE column is dropped. A cut segment also
    // drops its open copy, and the checker decides whether the cut was allowed.
    function automatic void discard_message();
        int tag = -1;
        int seq = -1;
        discarded++;
        if (msg_kind == K27_7) begin
            if (body.size() >= 4) begin
                tag = body[1];
                seq = {body[2], body[3]};
            end else if (copy_open) begin
                tag = copy_tag;
                seq = copy_seq;
            end
            copy_open = 0;
            copy_bytes.delete();
        end
        $fdisplay(log, "DISCARD %0d %s %0d %0d %0d", PORT,
                  msg_kind == K27_7 ? "segment" : msg_kind == K28_2 ? "map" : "flush", tag, seq, $time);
        body.delete();
    endfunction

    function automatic void end_message();
        case (msg_kind)
            K27_7: take_segment();
            K28_2: take_map();
            K28_3: take_flush();
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Copy segments
    // ------------------------------------------------------------------------
    bit           copy_open = 0;
    int           copy_tag, copy_seq;
    byte unsigned copy_bytes [$];

    // A tag names the current frame or one of the next 127, and any other
    // tag a late copy of an earlier frame.
    function automatic longint resolve_frame(input int tag);
        int offset;
        if (cur_frame < 0) return -1;
        offset = (tag - int'(cur_frame[7:0])) & 255;
        return offset < 128 ? cur_frame + offset : cur_frame + offset - 256;
    endfunction

    function automatic void take_segment();
        int flags, tag, seq, seg_len;
        if (body.size() < 8) begin
            error($sformatf("mac %0d: short segment of %0d bytes", PORT, body.size()));
            return;
        end
        flags   = body[0];
        tag     = body[1];
        seq     = {body[2], body[3]};
        seg_len = body[4] + 1;
        if (body.size() != seg_len + 7) begin
            error($sformatf("mac %0d: segment length %0d but %0d bytes", PORT, seg_len, body.size() - 7));
            return;
        end
        if (!crc_ok(0, body.size() - 2)) begin
            error($sformatf("mac %0d: segment CRC error (frame tag %02x seq %0d)", PORT, tag, seq));
            return;
        end

        if (flags[0]) begin
            if (copy_open) error($sformatf("mac %0d: copy seq %0d restarted by seq %0d", PORT, copy_seq, seq));
            copy_open = 1;
            copy_tag  = tag;
            copy_seq  = seq;
            copy_bytes.delete();
        end else if (!copy_open || tag != copy_tag || seq != copy_seq) begin
            error($sformatf("mac %0d: segment of tag %02x seq %0d with no copy open", PORT, tag, seq));
            return;
        end
        for (int i = 5; i < 5 + seg_len; i++) copy_bytes.push_back(body[i]);

        if (flags[0] && copy_bytes.size() >= 8) take_credit();

        if (flags[1]) begin
            copy_open = 0;
            take_copy();
        end
    endfunction

    int pending_units = 0;

    function automatic void take_credit();
        int pli = {copy_bytes[0], copy_bytes[1]} >> 2;
        pending_units = (pli + 8 + 63) / 64;
        if (held + owed + pending_units > total_units)
            error($sformatf("mac %0d: credit overrun, %0d units held, %0d owed, copy needs %0d of %0d",
                            PORT, held, owed, pending_units, total_units));
        held += pending_units;
        if (holding && starved_at < 0 && held + owed >= total_units) begin
            starved_at = $time;
            $fdisplay(log, "STARVED %0d %0d %0d %0d", PORT, $time, held, owed);
        end
    endfunction

    function automatic void take_copy();
        longint frame;
        copy_t c;
        logic [63:0] head;
        int key_index, gem, pli;
        string hex;

        if (copy_bytes.size() < 8) begin
            error($sformatf("mac %0d: copy of %0d bytes has no header", PORT, copy_bytes.size()));
            return;
        end
        for (int i = 0; i < 8; i++) head[63 - 8*i -: 8] = copy_bytes[i];
        pli       = head[63:50];
        key_index = head[49:48];
        gem       = head[47:32];
        if (pli + 8 != copy_bytes.size())
            error($sformatf("mac %0d: copy PLI %0d but %0d payload bytes", PORT, pli, copy_bytes.size() - 8));

        frame = resolve_frame(copy_tag);
        copies_seen++;
        c.arrival = $time;
        c.len     = copy_bytes.size();
        c.gem     = gem;

        hex = "";
        foreach (copy_bytes[i]) hex = {hex, $sformatf("%02x", copy_bytes[i])};
        $fdisplay(log, "COPY %0d %0d %0d %0d %0d %0d %0d %s",
                  PORT, frame, copy_seq, key_index, gem, c.len, $time, hex);

        if (frame < 0 || frame > cur_frame + 6) begin
            error($sformatf("mac %0d: copy tag %02x fits no open frame (current %0d)", PORT, copy_tag, cur_frame));
            held -= pending_units;
            return;
        end
        if (frame < cur_frame)
            late_or_error(frame, $sformatf("mac %0d: copy of frame %0d seq %0d after its frame ended",
                                           PORT, frame, copy_seq));

        // Strict frame order
        if (order_frame >= 0 && frame < order_frame)
            error($sformatf("mac %0d: copy of frame %0d after copies of frame %0d", PORT, frame, order_frame));
        if (order_frame >= 0)
            for (longint f = order_frame; f < frame; f++)
                if (!maps.exists(f) || received[f] != maps[f].count)
                    error($sformatf("mac %0d: copy of frame %0d before frame %0d was closed and complete",
                                    PORT, frame, f));
        if (frame > order_frame) order_frame = frame;

        if (!received.exists(frame)) received[frame] = 0;
        if (copy_seq != received[frame])
            error($sformatf("mac %0d: frame %0d seq %0d arrived in place of seq %0d",
                            PORT, frame, copy_seq, received[frame]));
        if (copies.exists(frame) && copies[frame].exists(copy_seq))
            error($sformatf("mac %0d: duplicate copy frame %0d seq %0d", PORT, frame, copy_seq));
        received[frame]++;
        copies[frame][copy_seq] = c;
        if (!units_of.exists(frame)) units_of[frame] = 0;
        units_of[frame] += pending_units;

        if (maps.exists(frame)) check_copy(frame, copy_seq);
    endfunction

    // Latest arrival A(b) = T_N + t0 + b x 7.61 ns
    function automatic void check_copy(input longint frame, input int seq);
        longint b = 0;
        longint latest;
        if (seq >= maps[frame].count) begin
            error($sformatf("mac %0d: frame %0d seq %0d beyond its map of %0d", PORT, frame, seq, maps[frame].count));
            return;
        end
        for (int i = 0; i <= seq; i++) b += maps[frame].len[i];
        if (copies[frame][seq].len != maps[frame].len[seq] || copies[frame][seq].gem != maps[frame].gem[seq])
            error($sformatf("mac %0d: frame %0d seq %0d is %0d B for port %0d, map says %0d B for port %0d",
                            PORT, frame, seq, copies[frame][seq].len, copies[frame][seq].gem,
                            maps[frame].len[seq], maps[frame].gem[seq]));
        latest = scheduled_boundary(frame) + t0_ps + b * byte_ps;
        if (copies[frame][seq].arrival > latest)
            late_or_error(frame, $sformatf("mac %0d: frame %0d seq %0d arrived %0d ns after its latest time",
                                           PORT, frame, seq, (copies[frame][seq].arrival - latest) / 1000));
    endfunction

    function automatic longint scheduled_boundary(input longint frame);
        if (sync_time.exists(frame)) return sync_time[frame];
        return boundary(PORT, frame - first_frame);
    endfunction

    // ------------------------------------------------------------------------
    // Maps and flushes
    // ------------------------------------------------------------------------
    function automatic void take_map();
        longint frame = 0;
        map_t m;
        string entries;
        if (body.size() < 10 || !crc_ok(0, body.size() - 2)) begin
            error($sformatf("mac %0d: map CRC or size error (%0d bytes)", PORT, body.size()));
            return;
        end
        for (int i = 0; i < 6; i++) frame = (frame << 8) | body[i];
        m.count = {body[6], body[7]};
        if (body.size() != 10 + 4 * m.count) begin
            error($sformatf("mac %0d: map of %0d entries in %0d bytes", PORT, m.count, body.size()));
            return;
        end
        entries = "";
        for (int i = 0; i < m.count; i++) begin
            m.gem.push_back({body[8 + 4*i], body[9 + 4*i]});
            m.len.push_back({body[10 + 4*i][2:0], body[11 + 4*i]});
            entries = {entries, $sformatf(" %0d:%0d", m.gem[i], m.len[i])};
        end
        m.arrival = $time;
        maps_seen++;
        $fdisplay(log, "MAP %0d %0d %0d %0d %0d%s", PORT, frame, m.count, $time,
                  scheduled_boundary(frame), entries);

        if (maps.exists(frame)) begin
            error($sformatf("mac %0d: second map for frame %0d", PORT, frame));
            return;
        end
        if (frame <= cur_frame)
            error($sformatf("mac %0d: map %0d arrived %0d ns after its boundary",
                            PORT, frame, ($time - scheduled_boundary(frame)) / 1000));
        if (last_map >= 0 && frame != last_map + 1)
            error($sformatf("mac %0d: map %0d follows map %0d", PORT, frame, last_map));
        last_map = frame;
        maps[frame] = m;
        if (copies.exists(frame))
            foreach (copies[frame][seq]) check_copy(frame, seq);
    endfunction

    // The FLUSH_ACK turnaround is immediate unless the case sets the MAC's
    // assumed figure.
    byte unsigned ack_queue [$];
    longint       ack_due   [$];

    function automatic void take_flush();
        if (body.size() != 3 || !crc_ok(0, 1)) begin
            error($sformatf("mac %0d: bad flush message", PORT));
            return;
        end
        flushes++;
        maps.delete();
        copies.delete();
        received.delete();
        units_of.delete();
        copy_open   = 0;
        order_frame = -1;
        last_map    = -1;
        held        = 0;
        owed        = 0;
        link_down   = 0;
        $fdisplay(log, "FLUSH %0d %0d %0d", PORT, body[0], $time);
        if (ack_lost()) begin
            $fdisplay(log, "ACK_DROP %0d %0d %0d", PORT, body[0], $time);
        end else begin
            ack_queue.push_back(body[0]);
            ack_due.push_back($time + ack_delay());
        end
    endfunction

    // From the start of traffic the MAC loses the FLUSH_ACK of the next
    // drop_acks flushes, so the port must repeat its FLUSH.
    int acks_dropped = 0;

    function automatic bit ack_lost();
        if (!params.exists("base_index")) return 0;
        if (acks_dropped >= param($sformatf("port%0d_drop_acks", PORT), 0)) return 0;
        acks_dropped++;
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // FLUSH_ACK turnaround of one port
    // ------------------------------------------------------------------------
    // From the start of traffic a case can give one port a turnaround of its
    // own, which keeps that port waiting for FLUSH_ACK long enough for the
    // register script to act on the wait.
    function automatic longint ack_delay();
        string key = $sformatf("port%0d_ack_delay_ps", PORT);
        if (params.exists("base_index") && params.exists(key)) return params[key];
        return param("flush_ack_delay_ps", 0);
    endfunction

    // ------------------------------------------------------------------------
    // Frame boundaries
    // ------------------------------------------------------------------------
    function automatic void frame_start(input longint frame);
        longint done = frame - 1;
        cur_frame = frame;
        sync_time[frame] = $time;
        $fdisplay(log, "SYNC %0d %0d %0d", PORT, frame, $time);

        if (!link_down) begin
            if (copies.exists(frame) && !maps.exists(frame))
                error($sformatf("mac %0d: frame %0d started with copies but no map", PORT, frame));
            if (last_map >= 0 && last_map == done && !maps.exists(frame))
                error($sformatf("mac %0d: no map for frame %0d at its boundary", PORT, frame));
            if (maps.exists(done) && (received.exists(done) ? received[done] : 0) < maps[done].count)
                late_or_error(done, $sformatf("mac %0d: frame %0d ended with %0d of %0d copies", PORT, done,
                                              received.exists(done) ? received[done] : 0, maps[done].count));
        end

        hold_at_boundary(frame);

        // Copies of every ended frame leave the buffer now.
        foreach (units_of[f])
            if (f <= done) begin
                held -= units_of[f];
                owed += units_of[f];
            end
        for (longint f = done - 8; f <= done; f++) begin
            units_of.delete(f);
            copies.delete(f);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Credit hold
    // ------------------------------------------------------------------------
    // From frame hold_from of the traffic the MAC returns no credits until
    // the port has used every unit, keeps it at zero for starve_ps and then
    // returns them all. Copies of the frames that end in that time, and of
    // the catchup_frames after the return, may be late without an error.
    bit     holding       = 0;
    bit     credit_logged = 0;
    longint starved_at    = -1;
    longint released_at   = -1;
    longint hold_index    = -1;
    longint starve_ps     = 0;

    function automatic void hold_at_boundary(input longint frame);
        longint index;
        if (!params.exists("base_index") || !params.exists($sformatf("port%0d_hold_from", PORT))) return;
        index = frame - first_frame - params["base_index"];
        if (hold_index < 0 && index == param($sformatf("port%0d_hold_from", PORT), -1)) begin
            holding    = 1;
            hold_index = index;
            starve_ps  = param($sformatf("port%0d_starve_ps", PORT), 0);
            $fdisplay(log, "HOLD %0d %0d %0d %0d", PORT, $time, held, owed);
        end
        if (holding && starved_at < 0 && index >= hold_index + param($sformatf("port%0d_hold_max", PORT), 8)) begin
            error($sformatf("mac %0d: credits withheld for %0d frames, but the port left %0d of %0d units unused",
                            PORT, index - hold_index, total_units - held - owed, total_units));
            holding     = 0;
            released_at = $time;
            $fdisplay(log, "RELEASE %0d %0d %0d", PORT, $time, owed);
        end
    endfunction

    function automatic bit starved_frame(input longint frame);
        longint catchup = param($sformatf("port%0d_catchup_frames", PORT), 0);
        if (starved_at < 0 || boundary(PORT, frame + 1 - first_frame) <= starved_at) return 0;
        return released_at < 0 || boundary(PORT, frame - first_frame - catchup) < released_at;
    endfunction

    function automatic void late_or_error(input longint frame, input string text);
        if (starved_frame(frame)) $fdisplay(log, "LATE %0d %0d %0d %s", PORT, frame, $time, text);
        else error(text);
    endfunction

    // ------------------------------------------------------------------------
    // Return pair
    // ------------------------------------------------------------------------
    logic [9:0] bad_code;
    bit         ret_rd = 0;
    logic [9:0] ret_queue [$];
    longint     next_index = 0;
    bit         status_due = 0;
    logic [7:0] status_byte;
    int         error_burst = 0;
    int         error_gap   = 0;
    int         error_spacing = 1;

    initial begin
        bad_code = 0;
        for (int c = 0; c < 1024; c++) begin
            if ($countones(c) == 5 && !is_comma(c[9:0]) && !is_code(c[9:0])) begin
                bad_code = c[9:0];
                break;
            end
        end
    end

    function automatic void queue_symbol(input logic [7:0] b, input bit k);
        bit disparity = ret_rd;
        ret_queue.push_back(enc8b10b(b, k, disparity));
        ret_rd = disparity;
    endfunction

    function automatic void queue_crc8_message(input logic [7:0] kcode, input byte unsigned data[$]);
        logic [7:0] crc = 0;
        queue_symbol(kcode, 1);
        foreach (data[i]) begin
            queue_symbol(data[i], 0);
            crc = crc8_byte(crc, data[i]);
        end
        queue_symbol(crc, 0);
    endfunction

    // Injected faults name frames relative to the start of traffic, so they
    // stay off until the register script has fixed that frame.
    function automatic bit injected_at(input string name, input longint index);
        string key = $sformatf("port%0d_%s", PORT, name);
        if (!params.exists(key) || !params.exists("base_index")) return 0;
        return params["base_index"] + params[key] == index;
    endfunction

    // Messages other than SYNC go out only if they end before the next
    // boundary, so a sync is never delayed by more than one symbol.
    function automatic void next_symbol();
        longint due = boundary(PORT, next_index) - early_advance(next_index);
        longint symbol_ps = 10 * period_ps;
        byte unsigned data [$];

        early_frame_start(symbol_ps);
        while (boundary(PORT, next_index + 1) <= $time) begin
            next_index++;
            due = boundary(PORT, next_index) - early_advance(next_index);
        end

        if ($time + symbol_ps / 2 >= due) begin
            longint frame = first_frame + next_index;
            if (injected_at("skip_sync", next_index)) begin
                queue_symbol(K28_5, 1);
            end else begin
                for (int i = 5; i >= 0; i--) data.push_back(frame[8*i +: 8]);
                queue_crc8_message(K28_1, data);
                if (early_advance(next_index) > 0) begin
                    early_frame = frame;
                    early_due   = boundary(PORT, next_index);
                    $fdisplay(log, "EARLY_SYNC %0d %0d %0d %0d", PORT, frame, $time, early_due);
                end else begin
                    frame_start(frame);
                end
            end
            next_index++;

            if (injected_at("status_frame", next_index - 1)) begin
                status_due  = 1;
                status_byte = param($sformatf("port%0d_status_byte", PORT), 0);
            end

            if (injected_at("error_frame", next_index - 1)) begin
                error_burst   = int'(param($sformatf("port%0d_error_count", PORT), 1));
                error_spacing = int'(param($sformatf("port%0d_error_spacing", PORT), 4));
                error_gap     = int'(param($sformatf("port%0d_error_gap", PORT), 20));
            end
            return;
        end

        if (return_fault(due, symbol_ps)) return;

        if (error_burst > 0) error_gap--;
        if (error_burst > 0 && error_gap <= 0) begin
            ret_queue.push_back(bad_code);
            error_burst--;
            error_gap = error_spacing;
            $fdisplay(log, "CODE_ERROR %0d %0d", PORT, $time);
            return;
        end

        // nothing across the start of an early-synced frame
        if (early_frame >= 0 && early_due < due) due = early_due;
        if ($time + 6 * symbol_ps < due) begin
            if (ack_queue.size() > 0 && $time >= ack_due[0]) begin
                data.push_back(ack_queue[0]);
                void'(ack_queue.pop_front());
                void'(ack_due.pop_front());
                freed_count = 0;
                owed = 0;
                data.push_back(total_units[15:8]);
                data.push_back(total_units[7:0]);
                queue_crc8_message(K28_6, data);
                $fdisplay(log, "ACK %0d %0d %0d %0d", PORT, data[0], total_units, $time);
                return;
            end
            if (status_due) begin
                status_due = 0;
                data.push_back(status_byte);
                queue_crc8_message(K27_7, data);
                $fdisplay(log, "STATUS %0d %02x %0d", PORT, status_byte, $time);
                return;
            end
            // CREDIT carries the running count of freed units since the last FLUSH_ACK.
            if (owed > 0 && !credit_held()) begin
                returned += owed;
                freed_count = (freed_count + owed) % 65536;
                owed = 0;
                data.push_back(freed_count[15:8]);
                data.push_back(freed_count[7:0]);
                queue_crc8_message(K28_4, data);
                if (released_at >= 0 && !credit_logged) begin
                    credit_logged = 1;
                    $fdisplay(log, "CREDIT %0d %0d %0d", PORT, freed_count, $time);
                end
                return;
            end
        end
        queue_symbol(K28_5, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Early sync
    // ------------------------------------------------------------------------
    // The SYNC of traffic frame early_sync_frame leaves early_sync_ps ahead
    // of its boundary. The MAC itself still starts that frame at its
    // boundary, so its own map and copy checks keep their timing.
    longint early_frame = -1;
    longint early_due   = 0;

    function automatic longint early_advance(input longint index);
        if (!injected_at("early_sync_frame", index)) return 0;
        return param($sformatf("port%0d_early_sync_ps", PORT), 0);
    endfunction

    function automatic void early_frame_start(input longint symbol_ps);
        if (early_frame < 0 || $time + symbol_ps / 2 < early_due) return;
        frame_start(early_frame);
        early_frame = -1;
    endfunction

    function automatic bit credit_held();
        if (holding && starved_at >= 0 && $time >= starved_at + starve_ps) begin
            holding     = 0;
            released_at = $time;
            $fdisplay(log, "RELEASE %0d %0d %0d", PORT, $time, owed);
        end
        return holding;
    endfunction

    // One bit per forwarded clock, launched after the MAC's own output delay,
    // which must stay below one clock period.
    initial begin
        logic [9:0] sym;
        int bit_index;
        longint delay;
        bit_index = 10;
        ret = 0;
        #1;
        delay = param("ret_delay_ps", 1500);
        forever begin
            @(posedge fclk_clean);
            clock_edge();
            if (period_ps == 0) continue;
            if (bit_index == 10) begin
                if (ret_queue.size() == 0) next_symbol();
                sym = ret_queue.pop_front();
                bit_index = 0;
            end
            #(delay);
            ret = sym[bit_index];
            bit_index++;
        end
    end

    // ------------------------------------------------------------------------
    // Return-pair errors by kind
    // ------------------------------------------------------------------------
    // From traffic frame port<p>_ret_errors_frame the MAC sends, one after
    // another and port<p>_ret_spacing symbols apart at least, the invalid
    // symbols, the K28.5s of the wrong disparity and the CREDITs with a bad
    // CRC-8 that the case asks for. All counts are 0 unless a case sets them.
    // abcdei fghj = 111000 0011 with bit a in bit 0, a code at neither disparity
    localparam logic [9:0] INVALID_SYMBOL = 10'b1100000111;

    int     ret_invalid   = -1;
    int     ret_disparity = 0;
    int     ret_bad_crc   = 0;
    int     ret_spacing   = 0;
    int     ret_wait      = 0;
    longint resend_after  = -1;
    string  ret_errors_key = "";

    initial begin
        #1;
        if (params.exists($sformatf("port%0d_ret_errors_frame", PORT)))
            ret_errors_key = $sformatf("port%0d_ret_errors_frame", PORT);
    end

    function automatic void ret_errors_start();
        string prefix = $sformatf("port%0d_ret_", PORT);
        ret_invalid   = int'(param({prefix, "invalid"}, 0));
        ret_disparity = int'(param({prefix, "disparity"}, 0));
        ret_bad_crc   = int'(param({prefix, "bad_credits"}, 0));
        ret_spacing   = int'(param({prefix, "spacing"}, 150));
        ret_wait      = ret_spacing;
    endfunction

    // A CREDIT with a bad CRC carries units, so the port loses them until
    // the MAC repeats its running count after the next SYNC.
    function automatic void send_credit(input bit bad);
        byte unsigned data [$];
        logic [7:0] crc = 0;
        returned += owed;
        freed_count = (freed_count + owed) % 65536;
        owed = 0;
        data.push_back(freed_count[15:8]);
        data.push_back(freed_count[7:0]);
        queue_symbol(K28_4, 1);
        foreach (data[i]) begin
            queue_symbol(data[i], 0);
            crc = crc8_byte(crc, data[i]);
        end
        queue_symbol(bad ? ~crc : crc, 0);
    endfunction

    function automatic bit return_fault(input longint due, input longint symbol_ps);
        bit room = $time + 6 * symbol_ps < due;
        if (ret_invalid < 0) begin
            if (ret_errors_key != "" && params.exists("base_index")
                    && next_index - 1 >= params["base_index"] + params[ret_errors_key])
                ret_errors_start();
            return 0;
        end

        if (resend_after >= 0 && cur_frame > resend_after && room && !credit_held()) begin
            resend_after = -1;
            send_credit(0);
            $fdisplay(log, "RET_REPEAT %0d %0d %0d", PORT, freed_count, $time);
            return 1;
        end

        if (ret_wait > 0) ret_wait--;
        if (ret_wait > 0) return 0;
        if (ret_invalid > 0) begin
            ret_queue.push_back(INVALID_SYMBOL);
            ret_invalid--;
            $fdisplay(log, "RET_ERROR %0d invalid %0d", PORT, $time);
        end else if (ret_disparity > 0) begin
            // The symbol of the other disparity leaves ret_rd as it was,
            // which is also where a decoder that follows the received code
            // ends up.
            bit flipped = !ret_rd;
            ret_queue.push_back(enc8b10b(K28_5, 1, flipped));
            ret_disparity--;
            $fdisplay(log, "RET_ERROR %0d disparity %0d", PORT, $time);
        end else if (ret_bad_crc > 0 && owed > 0 && room && !credit_held()) begin
            send_credit(1);
            ret_bad_crc--;
            resend_after = cur_frame;
            $fdisplay(log, "RET_ERROR %0d bad_crc %0d %0d", PORT, $time, freed_count);
        end else begin
            return 0;
        end
        ret_wait = ret_spacing;
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    function automatic void summary();
        $fdisplay(log, "SUMMARY %0d copies %0d maps %0d flushes %0d returned %0d code_errors %0d realigns %0d discarded %0d",
                  PORT, copies_seen, maps_seen, flushes, returned, code_errors, align_events, discarded);
        $fflush(log);
    endfunction

endmodule
