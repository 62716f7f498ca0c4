// ============================================================================
// tb_uplink.sv : self-checking testbench of the uplink MACs and merge
// ============================================================================
`timescale 1ns / 1ps

module tb_uplink;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk_core = 1'b0;
    logic clk_tx   = 1'b0;
    logic [1:0] clk_rx = 2'b00;
    logic rst_core = 1'b1;
    logic rst_tx   = 1'b1;
    logic [1:0] rst_rx = 2'b11;

    always #5.5555 clk_core  = ~clk_core;
    always #4.0    clk_tx    = ~clk_tx;
    always #4.0    clk_rx[0] = ~clk_rx[0];
    // uplink 1 runs 100 ppm slow and out of phase
    initial begin
        #1.3;
        forever #4.0004 clk_rx[1] = ~clk_rx[1];
    end

    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 60)
            $display("ERROR @%0t: %s", $time, what);
    endtask

    // ========================================================================
    // DUT
    // ========================================================================
    logic [3:0] rx_rise [2];
    logic [3:0] rx_fall [2];
    logic [1:0] rx_ctl_r = 2'b00;
    logic [1:0] rx_ctl_f = 2'b00;
    logic [1:0] epoch = 2'b00;
    logic [1:0] rx_down;

    logic [1:0]   up_valid;
    logic [1:0]   up_ready;
    logic [127:0] up_data;
    logic [1:0]   up_sop;
    logic [1:0]   up_eop;
    logic [5:0]   up_mty;
    logic [21:0]  up_len;
    logic [3:0]   up_epoch;
    logic [1:0]   up_uplink;
    logic [1:0]   up_marker;
    logic [1:0]   ev_good;
    logic [21:0]  ev_bytes;
    logic [1:0]   ev_fcs;
    logic [1:0]   ev_length;
    logic [1:0]   ev_overflow;

    genvar u;
    generate
        for (u = 0; u < 2; u = u + 1) begin : g_up
            uplink_rx #(.UPLINK(u)) dut_rx (
                .clk_rx       (clk_rx[u]),
                .rst_rx       (rst_rx[u]),
                .rx_data_rise (rx_rise[u]),
                .rx_data_fall (rx_fall[u]),
                .rx_ctl_rise  (rx_ctl_r[u]),
                .rx_ctl_fall  (rx_ctl_f[u]),
                .clk_core     (clk_core),
                .rst_core     (rst_core),
                .epoch        (epoch),
                .enable       (1'b1),
                .rx_down      (rx_down[u]),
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
                .good_frame   (ev_good[u]),
                .good_bytes   (ev_bytes[11*u +: 11]),
                .fcs_error    (ev_fcs[u]),
                .length_error (ev_length[u]),
                .overflow     (ev_overflow[u])
            );
        end
    endgenerate

    logic        out_valid;
    logic        out_ready = 1'b1;
    logic [63:0] out_data;
    logic        out_sop;
    logic        out_eop;
    logic [2:0]  out_mty;
    logic [10:0] out_len;
    logic [1:0]  out_epoch;
    logic        out_uplink;
    logic        out_marker;

    uplink_merge dut_merge (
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
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_sop    (out_sop),
        .out_eop    (out_eop),
        .out_mty    (out_mty),
        .out_len    (out_len),
        .out_epoch  (out_epoch),
        .out_uplink (out_uplink),
        .out_marker (out_marker)
    );

    logic        mb_write = 1'b0;
    logic [8:0]  mb_address = '0;
    logic [31:0] mb_data = '0;
    logic        mb_start = 1'b0;
    logic [10:0] mb_length = '0;
    logic        mb_busy;
    logic        mb_done;
    logic        mb_refused;
    logic [3:0]  tx_rise;
    logic [3:0]  tx_fall;
    logic        tx_ctl_r;
    logic        tx_ctl_f;

    uplink_tx dut_tx (
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .mb_write     (mb_write),
        .mb_address   (mb_address),
        .mb_data      (mb_data),
        .mb_start     (mb_start),
        .mb_length    (mb_length),
        .mb_busy      (mb_busy),
        .mb_done      (mb_done),
        .mb_refused   (mb_refused),
        .clk_tx       (clk_tx),
        .rst_tx       (rst_tx),
        .tx_data_rise (tx_rise),
        .tx_data_fall (tx_fall),
        .tx_ctl_rise  (tx_ctl_r),
        .tx_ctl_fall  (tx_ctl_f)
    );

    // ========================================================================
    // Frames
    // ========================================================================
    localparam int GOOD = 0, BAD_FCS = 1, RUNT = 2, GIANT = 3, RX_ERROR = 4;

    typedef struct {
        int          serial;
        int          uplink;
        int          kind;
        bit          vlan;
        int          length;
        realtime     end_time;
        bit          may_drop;
        logic [7:0]  bytes [$];
    } frame_t;

    function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
        for (int i = 0; i < 8; i++)
            crc = {1'b0, crc[31:1]} ^ (32'hEDB88320 & {32{crc[0] ^ data[i]}});
        return crc;
    endfunction

    int serial = 1;

    function automatic frame_t make_frame(input int uplink, input int kind, input bit vlan, input int length);
        frame_t f;
        logic [31:0] crc = 32'hFFFFFFFF;
        f.serial = serial++;
        f.uplink = uplink;
        f.kind   = kind;
        f.vlan   = vlan;
        f.length = length;
        f.may_drop = 0;
        for (int i = 0; i < length - 4; i++) begin
            logic [7:0] b;
            case (i)
                0:  b = 8'h01;
                1:  b = 8'h00;
                2:  b = 8'(f.serial >> 24);
                3:  b = 8'(f.serial >> 16);
                4:  b = 8'(f.serial >> 8);
                5:  b = 8'(f.serial);
                12: b = vlan ? 8'h81 : 8'h08;
                13: b = 8'h00;
                default: b = 8'($urandom);
            endcase
            f.bytes.push_back(b);
            crc = crc_update(crc, b);
        end
        crc = ~crc;
        if (kind == BAD_FCS)
            crc[5] = !crc[5];
        for (int i = 0; i < 4; i++)
            f.bytes.push_back(crc[8*i +: 8]);
        return f;
    endfunction

    // ========================================================================
    // RGMII drivers
    // ========================================================================
    frame_t expected [2][$];
    int     sent_good [2];
    int     sent_fcs [2];
    int     sent_length [2];

    task automatic drive_byte(input int uplink, input logic [7:0] b, input bit dv, input bit er);
        if (uplink == 0) @(negedge clk_rx[0]); else @(negedge clk_rx[1]);
        rx_rise[uplink]  = b[3:0];
        rx_fall[uplink]  = b[7:4];
        rx_ctl_r[uplink] = dv;
        rx_ctl_f[uplink] = dv ^ er;
    endtask

    task automatic send(input int uplink, input frame_t f, input int gap, input bit lossy);
        int error_at = f.kind == RX_ERROR ? f.length / 2 : -1;
        for (int i = 0; i < 7; i++) drive_byte(uplink, 8'h55, 1, 0);
        drive_byte(uplink, 8'hD5, 1, 0);
        foreach (f.bytes[i]) drive_byte(uplink, f.bytes[i], 1, i == error_at);
        f.end_time = $realtime;
        f.may_drop = lossy;
        if (f.kind == GOOD) begin
            expected[uplink].push_back(f);
            sent_good[uplink]++;
        end else if (f.kind == BAD_FCS || f.kind == RX_ERROR) begin
            sent_fcs[uplink]++;
        end else begin
            sent_length[uplink]++;
        end
        for (int i = 0; i < gap; i++) drive_byte(uplink, 8'h00, 0, 0);
    endtask

    task automatic random_frame(input int uplink, input bit lossy);
        int pick = $urandom % 100;
        int gap  = ($urandom % 4 == 0) ? 4 : 12;
        bit vlan = $urandom % 3 == 0;
        if (pick < 70)
            send(uplink, make_frame(uplink, GOOD, vlan, 64 + $urandom % 200), gap, lossy);
        else if (pick < 76)
            send(uplink, make_frame(uplink, GOOD, vlan, vlan ? 1522 : 1518), gap, lossy);
        else if (pick < 82)
            send(uplink, make_frame(uplink, BAD_FCS, vlan, 64 + $urandom % 100), gap, lossy);
        else if (pick < 86)
            send(uplink, make_frame(uplink, RUNT, vlan, 20 + $urandom % 44), gap, lossy);
        else if (pick < 90)
            send(uplink, make_frame(uplink, GIANT, vlan, vlan ? 1523 : 1519 + $urandom % 4), gap, lossy);
        else if (pick < 93)
            send(uplink, make_frame(uplink, GIANT, 0, 2000), gap, lossy);
        else
            send(uplink, make_frame(uplink, RX_ERROR, vlan, 64 + $urandom % 100), gap, lossy);
    endtask

    // ========================================================================
    // Epoch changes
    // ========================================================================
    realtime change_time [$];
    logic [1:0] change_to [$];
    int changes = 0;

    function automatic logic [1:0] gray_next(input logic [1:0] g);
        case (g)
            2'b00:   return 2'b01;
            2'b01:   return 2'b11;
            2'b11:   return 2'b10;
            default: return 2'b00;
        endcase
    endfunction

    task automatic advance_epoch();
        @(negedge clk_core);
        epoch = gray_next(epoch);
        change_time.push_back($realtime);
        change_to.push_back(epoch);
        changes++;
    endtask

    // epoch that a frame ending at time t must carry, or -1 near a change
    function automatic int epoch_at(input realtime t);
        logic [1:0] e = 2'b00;
        foreach (change_time[i]) begin
            if (t > change_time[i] + 80.0)
                e = change_to[i];
            else if (t > change_time[i] - 20.0)
                return -1;
        end
        return int'(e);
    endfunction

    // ========================================================================
    // Monitors
    // ========================================================================
    int          delivered [2];
    int          markers_up [2];
    int          markers_merged = 0;
    logic [1:0]  stream_epoch [2];
    logic [1:0]  merged_epoch = 2'b00;
    frame_t      current [2];
    int          beat [2];
    int          seen_good [2];
    int          seen_fcs [2];
    int          seen_length [2];
    int          seen_overflow [2];
    longint      seen_bytes [2];
    longint      sent_bytes [2];

    // per-uplink stream at the merge input
    always @(posedge clk_core) begin
        for (int n = 0; n < 2; n++) begin
            if (!rst_core) begin
                seen_good[n]     += ev_good[n];
                seen_fcs[n]      += ev_fcs[n];
                seen_length[n]   += ev_length[n];
                seen_overflow[n] += ev_overflow[n];
                if (ev_good[n]) seen_bytes[n] += ev_bytes[11*n +: 11];
            end
            if (up_valid[n] && up_ready[n] && !rst_core) begin
                if (up_marker[n]) begin
                    markers_up[n]++;
                    checks++;
                    if (up_epoch[2*n +: 2] != stream_epoch[n])
                        fail($sformatf("uplink %0d marker %0d, stream epoch %0d", n, up_epoch[2*n +: 2], stream_epoch[n]));
                    stream_epoch[n] = gray_next(up_epoch[2*n +: 2]);
                end else begin
                    if (up_sop[n]) begin
                        logic [31:0] s;
                        s = up_data[64*n + 16 +: 32];
                        beat[n] = 0;
                        while (expected[n].size() > 0 && expected[n][0].serial != int'(s)) begin
                            if (!expected[n][0].may_drop)
                                fail($sformatf("uplink %0d frame %0d missing", n, expected[n][0].serial));
                            void'(expected[n].pop_front());
                        end
                        if (expected[n].size() == 0) begin
                            fail($sformatf("uplink %0d unexpected frame %0d", n, s));
                            current[n].length = 0;
                        end else begin
                            int e;
                            current[n] = expected[n].pop_front();
                            delivered[n]++;
                            checks++;
                            e = epoch_at(current[n].end_time);
                            if (e >= 0 && up_epoch[2*n +: 2] != 2'(e) && !current[n].may_drop)
                                fail($sformatf("uplink %0d frame %0d epoch %0d, expected %0d",
                                               n, s, up_epoch[2*n +: 2], e));
                            if (up_epoch[2*n +: 2] != stream_epoch[n] && !current[n].may_drop)
                                fail($sformatf("uplink %0d frame %0d epoch %0d after marker of %0d",
                                               n, s, up_epoch[2*n +: 2], stream_epoch[n]));
                            stream_epoch[n] = up_epoch[2*n +: 2];
                        end
                    end
                    if (current[n].length > 0) begin
                        int len;
                        logic [63:0] w;
                        len = current[n].length - 4;
                        w = '0;
                        for (int b = 0; b < 8; b++)
                            if (beat[n] * 8 + b < len)
                                w[63 - 8*b -: 8] = current[n].bytes[beat[n] * 8 + b];
                        for (int b = 0; b < 8; b++)
                            if (beat[n] * 8 + b >= len)
                                w[63 - 8*b -: 8] = up_data[64*n + 63 - 8*b -: 8];
                        if (up_data[64*n +: 64] != w)
                            fail($sformatf("uplink %0d frame %0d beat %0d data", n, current[n].serial, beat[n]));
                        if (up_len[11*n +: 11] != 11'(len))
                            fail($sformatf("uplink %0d frame %0d len %0d", n, current[n].serial, up_len[11*n +: 11]));
                        if (up_eop[n] != (beat[n] == (len + 7) / 8 - 1))
                            fail($sformatf("uplink %0d frame %0d eop at beat %0d", n, current[n].serial, beat[n]));
                        if (up_eop[n] && up_mty[3*n +: 3] != 3'((len + 7) / 8 * 8 - len))
                            fail($sformatf("uplink %0d frame %0d mty", n, current[n].serial));
                        if (up_uplink[n] != 1'(n))
                            fail("uplink field");
                        beat[n]++;
                    end
                end
            end
        end
    end

    // merged stream: epochs never go back, and a marker follows its epoch
    logic merge_in_packet = 0;
    logic merge_owner = 0;

    always @(posedge clk_core) begin
        if (out_valid && out_ready && !rst_core) begin
            if (out_marker) begin
                markers_merged++;
                checks++;
                if (merge_in_packet)
                    fail("merged marker inside a packet");
                if (out_epoch != merged_epoch)
                    fail($sformatf("merged marker %0d, expected %0d", out_epoch, merged_epoch));
                merged_epoch = gray_next(merged_epoch);
            end else begin
                if (out_sop) begin
                    if (merge_in_packet)
                        fail("merged packets interleaved");
                    merge_in_packet = 1;
                    merge_owner     = out_uplink;
                    if (out_epoch != merged_epoch)
                        fail($sformatf("merged packet epoch %0d, expected %0d", out_epoch, merged_epoch));
                end else if (!merge_in_packet || out_uplink != merge_owner) begin
                    fail("merged beat outside its packet");
                end
                if (out_eop)
                    merge_in_packet = 0;
            end
        end
    end

    // A merged packet must move one beat per cycle while the output is ready
    int merge_bubbles = 0;
    int merge_beats = 0;

    always @(posedge clk_core) begin
        if (!rst_core && out_ready && merge_in_packet && !out_valid)
            merge_bubbles++;
        if (!rst_core && out_valid && out_ready && !out_marker)
            merge_beats++;
    end

    // ========================================================================
    // Transmit monitor
    // ========================================================================
    logic [7:0] tx_frame [$];
    logic [7:0] tx_last [$];
    int         tx_frames = 0;
    int         tx_gap = 100;
    int         tx_min_gap = 100;

    always @(posedge clk_tx) begin
        if (tx_ctl_r) begin
            if (tx_frame.size() == 0 && tx_frames > 0 && tx_gap < tx_min_gap)
                tx_min_gap = tx_gap;
            tx_frame.push_back({tx_fall, tx_rise});
            tx_gap = 0;
        end else begin
            tx_gap++;
            if (tx_frame.size() > 0) begin
                tx_last = tx_frame;
                tx_frame.delete();
                tx_frames++;
            end
        end
    end

    task automatic mailbox_send(input int length, output logic [7:0] bytes [$]);
        logic [31:0] w;
        bytes.delete();
        for (int i = 0; i < length; i++)
            bytes.push_back(8'($urandom));
        for (int a = 0; a < (length + 3) / 4; a++) begin
            w = '0;
            for (int b = 0; b < 4; b++)
                if (a * 4 + b < length)
                    w[31 - 8*b -: 8] = bytes[a * 4 + b];
            @(negedge clk_core);
            mb_write   = 1'b1;
            mb_address = 9'(a);
            mb_data    = w;
        end
        @(negedge clk_core);
        mb_write  = 1'b0;
        mb_start  = 1'b1;
        mb_length = 11'(length);
        @(negedge clk_core);
        mb_start  = 1'b0;
    endtask

    task automatic check_tx(input logic [7:0] bytes [$]);
        logic [31:0] crc = 32'hFFFFFFFF;
        checks++;
        if (tx_last.size() != bytes.size() + 12) begin
            fail($sformatf("tx frame of %0d bytes, expected %0d", tx_last.size(), bytes.size() + 12));
            return;
        end
        for (int i = 0; i < 7; i++)
            if (tx_last[i] != 8'h55) fail("tx preamble");
        if (tx_last[7] != 8'hD5) fail("tx SFD");
        foreach (bytes[i])
            if (tx_last[8 + i] != bytes[i]) fail($sformatf("tx byte %0d", i));
        for (int i = 8; i < tx_last.size(); i++)
            crc = crc_update(crc, tx_last[i]);
        if (crc != 32'hDEBB20E3)
            fail("tx FCS");
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    task automatic traffic(input int uplink, input int frames, input bit lossy);
        for (int i = 0; i < frames; i++)
            random_frame(uplink, lossy);
    endtask

    task automatic wait_drained();
        repeat (2000) @(posedge clk_core);
    endtask

    initial begin
        logic [7:0] tx_bytes [$];
        int good_before [2];
        int over_before [2];

        for (int n = 0; n < 2; n++) begin
            rx_rise[n] = 4'h0;
            rx_fall[n] = 4'h0;
            stream_epoch[n] = 2'b00;
        end

        #100;
        rst_core = 1'b0;
        rst_tx   = 1'b0;
        rst_rx   = 2'b00;
        #200;

        // --------------------------------------------------------------------
        // Mixed frames on both uplinks, epoch changes in mid-frame
        // --------------------------------------------------------------------
        fork
            begin
                traffic(0, 30, 0);
                send(0, make_frame(0, GOOD, 1, 1522), 12, 0);
                traffic(0, 30, 0);
            end
            begin
                traffic(1, 30, 0);
                send(1, make_frame(1, GOOD, 0, 1518), 12, 0);
                traffic(1, 30, 0);
            end
            begin
                repeat (4) begin
                    #(9000 + $urandom % 5000);
                    advance_epoch();
                end
            end
        join
        // back to back at the minimum gap, with a cutoff in a long frame
        fork
            begin for (int i = 0; i < 40; i++) send(0, make_frame(0, GOOD, 0, 64), 12, 0); end
            begin for (int i = 0; i < 40; i++) send(1, make_frame(1, GOOD, 1, 68), 12, 0); end
        join
        fork
            begin send(0, make_frame(0, GOOD, 0, 1500), 12, 0); end
            begin send(1, make_frame(1, GOOD, 0, 1500), 12, 0); end
            begin #6000; advance_epoch(); end
        join
        wait_drained();
        for (int n = 0; n < 2; n++) begin
            checks++;
            if (seen_good[n] != sent_good[n] || seen_fcs[n] != sent_fcs[n] ||
                seen_length[n] != sent_length[n] || seen_overflow[n] != 0)
                fail($sformatf("uplink %0d counters good %0d/%0d fcs %0d/%0d length %0d/%0d overflow %0d",
                               n, seen_good[n], sent_good[n], seen_fcs[n], sent_fcs[n],
                               seen_length[n], sent_length[n], seen_overflow[n]));
            if (expected[n].size() != 0)
                fail($sformatf("uplink %0d: %0d frames not delivered", n, expected[n].size()));
        end

        // --------------------------------------------------------------------
        // Stalled merge: the receive FIFOs fill and drop whole frames
        // --------------------------------------------------------------------
        good_before = seen_good;
        over_before = seen_overflow;
        for (int n = 0; n < 2; n++) sent_good[n] = 0;
        out_ready = 1'b0;
        fork
            begin for (int i = 0; i < 8; i++) send(0, make_frame(0, GOOD, 1, 1200), 12, 1); end
            begin for (int i = 0; i < 8; i++) send(1, make_frame(1, GOOD, 0, 900), 12, 1); end
        join
        out_ready = 1'b1;
        wait_drained();
        for (int n = 0; n < 2; n++) begin
            checks++;
            if (seen_overflow[n] == over_before[n])
                fail($sformatf("uplink %0d: no overflow while stalled", n));
            if (seen_good[n] - good_before[n] + seen_overflow[n] - over_before[n] != sent_good[n])
                fail($sformatf("uplink %0d: %0d good and %0d overflows of %0d frames", n,
                               seen_good[n] - good_before[n], seen_overflow[n] - over_before[n], sent_good[n]));
            if (expected[n].size() != 0 && !expected[n][$].may_drop)
                fail($sformatf("uplink %0d: frames left after the stall", n));
            expected[n].delete();
        end

        // --------------------------------------------------------------------
        // Uplink 0 reset in mid-traffic, with a cutoff while it is down
        // --------------------------------------------------------------------
        fork
            begin traffic(0, 20, 1); end
            begin traffic(1, 40, 0); end
            begin
                #20000;
                @(negedge clk_rx[0]);
                rst_rx[0] = 1'b1;
                #3000;
                advance_epoch();
                #3000;
                @(negedge clk_rx[0]);
                rst_rx[0] = 1'b0;
            end
        join
        fork
            begin traffic(0, 10, 0); end
            begin traffic(1, 10, 0); end
            begin #5000; advance_epoch(); end
        join
        wait_drained();
        for (int n = 0; n < 2; n++)
            if (expected[n].size() != 0)
                fail($sformatf("uplink %0d: %0d frames not delivered after the reset", n, expected[n].size()));

        // --------------------------------------------------------------------
        // Transmit mailbox
        // --------------------------------------------------------------------
        mailbox_send(100, tx_bytes);
        @(negedge clk_core);
        checks++;
        if (!mb_busy) fail("mailbox not busy after START");
        mb_start = 1'b1; mb_length = 11'd100;
        @(negedge clk_core);
        mb_start = 1'b0;
        if (!mb_refused) fail("START while busy not refused");
        while (!mb_done) @(negedge clk_core);
        repeat (40) @(negedge clk_core);
        check_tx(tx_bytes);
        mailbox_send(1518, tx_bytes);
        while (!mb_done) @(negedge clk_core);
        repeat (40) @(negedge clk_core);
        check_tx(tx_bytes);
        mailbox_send(60, tx_bytes);
        while (!mb_done) @(negedge clk_core);
        repeat (40) @(negedge clk_core);
        check_tx(tx_bytes);
        if (tx_min_gap < 12) fail($sformatf("tx gap of %0d bytes", tx_min_gap));
        @(negedge clk_core);
        mb_start = 1'b1; mb_length = 11'd59;
        @(negedge clk_core);
        mb_start = 1'b0;
        checks++;
        if (!mb_refused) fail("START with 59 bytes not refused");

        // --------------------------------------------------------------------
        // Markers: one merged marker per cutoff
        // --------------------------------------------------------------------
        checks++;
        if (markers_merged != changes)
            fail($sformatf("%0d merged markers for %0d cutoffs", markers_merged, changes));
        if (markers_up[1] != changes)
            fail($sformatf("uplink 1 sent %0d markers for %0d cutoffs", markers_up[1], changes));

        checks++;
        if (merge_bubbles != 0)
            fail($sformatf("%0d cycles without a beat inside merged packets", merge_bubbles));

        $display("tb_uplink: delivered %0d + %0d frames, %0d merged beats, %0d cutoffs, %0d tx frames, %0d checks",
                 delivered[0], delivered[1], merge_beats, changes, tx_frames, checks);
        if (errors == 0 && checks > 0)
            $display("uplink: %0d passed, 0 failed", checks);
        else
            $display("uplink: %0d passed, %0d failed", checks, errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_uplink: time-out");
        $display("uplink: 0 passed, 1 failed");
        $finish;
    end

endmodule
