// ============================================================================
// tb_sched.sv : self-checking testbench for the slot scheduler
// ============================================================================
`timescale 1ns / 1ps

module tb_sched;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam PORTS      = 4;
    localparam TIME_W     = 24;
    localparam PERIOD     = 1800;
    localparam PERIOD16   = PERIOD * 16 + 3;
    localparam LEAD       = 1440;
    localparam BUDGET     = 15625;
    localparam MAP_GUARD  = 90;
    localparam CR_DELAY   = 400;
    localparam ACK_DELAY  = 40;
    localparam RETRY      = 12600;
    localparam ACK_EXPIRY = 11250;
    localparam CREDITS    = 128;
    localparam MAXP       = 4096;
    localparam MAXG       = 64;
    localparam [47:0] N0  = 48'h0012_3456_FFF0;
    localparam T0         = 400;

    reg clk_core = 1'b0;
    reg rst_core = 1'b1;
    always #5.555 clk_core = ~clk_core;

    integer cycle = 0;
    always @(posedge clk_core) cycle <= cycle + 1;

    // handshake stalls, about one cycle in four
    always @(posedge clk_core) begin
        ref_ready       <= ($random(stall_seed) & 3) != 0;
        rel_ready       <= {($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0,
                            ($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0};
        flush_req_ready <= {($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0,
                            ($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0};
        bank_ready      <= {($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0,
                            ($random(stall_seed) & 3) != 0, ($random(stall_seed) & 3) != 0} & ~hp_block;
    end

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*64-1:0] what, input integer a, input integer b);
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("ERROR @%0d: %0s (%0d, %0d)", cycle, what, a, b);
        end
    endtask

    // ========================================================================
    // Device under test
    // ========================================================================
    wire [TIME_W-1:0]     core_time;
    wire [1:0]            cut_epoch;
    wire                  cut_running;
    wire                  cutoff;
    wire [47:0]           cut_frame;

    reg                   bk_valid = 1'b0;
    wire                  bk_ready;
    reg                   bk_marker = 1'b0;
    reg  [10:0]           bk_slot = 0;
    reg  [10:0]           bk_len = 0;
    reg                   bk_tagged = 0;
    reg  [11:0]           bk_group = 0;
    reg  [31:0]           bk_count = 0;
    reg  [1:0]            bk_epoch = 0;

    reg                   ref_ready = 1'b0;
    reg  [3:0]            rel_ready = 4'h0;
    reg  [3:0]            flush_req_ready = 4'h0;
    reg  [3:0]            bank_ready = 4'h0;
    reg  [3:0]            hp_block = 4'h0;
    integer               stall_seed = 7;
    wire                  ref_valid;
    wire [10:0]           ref_slot;
    wire [2:0]            ref_count;
    wire [3:0]            rel_valid;
    wire [43:0]           rel_slot;

    reg  [3:0]            sync_valid = 0;
    reg  [4*48-1:0]       sync_frame = 0;
    reg  [4*TIME_W-1:0]   sync_time = 0;
    reg  [3:0]            link_fault = 0;
    reg  [3:0]            resync = 0;
    reg  [3:0]            cr_valid = 0;
    reg  [63:0]           cr_units = 0;
    reg  [3:0]            fa_valid = 0;
    reg  [31:0]           fa_session = 0;
    reg  [63:0]           fa_credits = 0;
    wire [3:0]            flush_req_valid;
    wire [31:0]           flush_session;

    wire [3:0]            hp_valid;
    wire                  slice_ready;
    wire [3:0]            hp_ready = {4{slice_ready}};
    wire [10:0]           hp_slot;
    wire [10:0]           hp_len;
    wire                  hp_tagged;
    wire [11:0]           hp_group;
    wire [47:0]           hp_frame;

    reg  [3:0]            bank_we_valid = 0;
    reg  [31:0]           bank_we_onu = 0;
    reg  [3:0]            bank_we_first = 0;
    reg  [3:0]            bank_we_last = 0;
    reg  [43:0]           bank_we_slot = 0;
    reg  [43:0]           bank_we_len = 0;
    reg  [3:0]            bank_we_tagged = 0;
    reg  [11:0]           bank_we_tag = 0;
    reg  [31:0]           bank_walk_empty;

    wire [3:0]            we_valid;
    wire [31:0]           we_onu;
    wire [3:0]            we_first;
    wire [3:0]            we_last;
    wire [43:0]           we_slot;
    wire [43:0]           we_len;
    wire [3:0]            we_tagged;
    wire [11:0]           we_tag;
    wire [31:0]           walk_empty;
    wire [11:0]           walk_base_tag;

    wire [3:0]            onu_rd;
    wire [31:0]           onu_addr;
    reg  [63:0]           onu_gem = 0;
    reg  [47:0]           onu_vid = 0;
    reg  [11:0]           onu_pcp = 0;

    wire [3:0]            map_valid;
    reg  [3:0]            map_ready = 0;
    wire [127:0]          map_data;
    wire [3:0]            map_first;
    wire [3:0]            map_last;

    wire [3:0]            cp_valid;
    reg  [3:0]            cp_ready = 0;
    wire [43:0]           cp_slot;
    wire [43:0]           cp_len;
    wire [3:0]            cp_tagged;
    wire [31:0]           cp_onu;
    wire [63:0]           cp_gem_port;
    wire [47:0]           cp_vid;
    wire [11:0]           cp_pcp;
    wire [4*48-1:0]       cp_frame;
    wire [63:0]           cp_seq;
    wire [43:0]           cp_bytes;
    wire [3:0]            cp_first;
    wire [3:0]            cp_last;

    wire [3:0]            flush_event;
    wire [3:0]            closed_valid;
    wire [4*48-1:0]       closed_frame;
    wire [4*48-1:0]       dispatch_frame;
    wire [3:0]            pend_valid;
    wire [3:0]            flushed;
    wire [4*48-1:0]       newest_frame;
    wire [3:0]            newest_valid;
    wire                  common_closed_valid;
    wire [47:0]           common_closed_frame;
    wire [3:0]            port_sync;
    wire [3:0]            port_run;
    wire [63:0]           port_credits;
    wire                  skew_alarm;
    wire                  skew_event;
    wire                  drop_packet;
    wire [3:0]            drop_copies;
    wire [31:0]           drop_count;
    wire                  epoch_mismatch;
    wire [3:0]            list_overflow;
    wire [3:0]            stall_flush;

    sched_top #(
        .TIME_W (TIME_W)
    ) dut (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .rst_port            ({4{rst_core}}),
        .core_time           (core_time),
        .port_time           (),
        .min_period          (16'd1500),
        .max_period          (16'd2100),
        .cutoff_lead         (LEAD[15:0]),
        .skew_limit          (16'd180),
        .frame_budget        ({4{BUDGET[15:0]}}),
        .cut_epoch           (cut_epoch),
        .cut_running         (cut_running),
        .cutoff              (cutoff),
        .cut_frame           (cut_frame),
        .bk_valid            (bk_valid),
        .bk_ready            (bk_ready),
        .bk_marker           (bk_marker),
        .bk_slot             (bk_slot),
        .bk_len              (bk_len),
        .bk_tagged           (bk_tagged),
        .bk_group            (bk_group),
        .bk_count            (bk_count),
        .bk_epoch            (bk_epoch),
        .bk_taken            (),
        .ref_valid           (ref_valid),
        .ref_ready           (ref_ready),
        .ref_slot            (ref_slot),
        .ref_count           (ref_count),
        .rel_valid           (rel_valid),
        .rel_ready           (rel_ready),
        .rel_slot            (rel_slot),
        .sync_valid          (sync_valid),
        .sync_frame          (sync_frame),
        .sync_time           (sync_time),
        .link_fault          (link_fault),
        .resync              (resync),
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
        .skew_alarm          (skew_alarm),
        .skew_event          (skew_event),
        .drop_packet         (drop_packet),
        .drop_copies         (drop_copies),
        .drop_count          (drop_count),
        .epoch_mismatch      (epoch_mismatch),
        .list_overflow       (list_overflow),
        .stall_flush         (stall_flush)
    );

    // ========================================================================
    // Slice on the list store side
    // ========================================================================
    // The handle carries the whole booked frame here, so the walker model can
    // order its queues by frame.
    wire [3:0]   bank_hp_valid;
    wire [79:0]  bank_hp_handle;
    wire [2:0]   bank_hp_tag;
    wire         hp_held;

    wire [10:0]  bank_hp_slot  = bank_hp_handle[34:24];
    wire [47:0]  bank_hp_frame = {bank_hp_handle[79:35], bank_hp_tag};

    sched_list_slice #(
        .PORTS    (4),
        .HANDLE_W (80)
    ) u_slice (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .hp_valid           (hp_valid),
        .hp_ready           (slice_ready),
        .hp_handle          ({hp_frame[47:3], hp_slot, hp_len, hp_tagged, hp_group}),
        .hp_tag             (hp_frame[2:0]),
        .held               (hp_held),
        .bank_hp_valid      (bank_hp_valid),
        .bank_hp_ready      (bank_ready),
        .bank_hp_handle     (bank_hp_handle),
        .bank_hp_tag        (bank_hp_tag),
        .bank_walk_empty    (bank_walk_empty),
        .walk_empty         (walk_empty),
        .walk_base_tag      (walk_base_tag),
        .bank_walk_base_tag (),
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
    // MAC frame timing
    // ========================================================================
    integer skew [0:3];
    integer sync_n [0:3];
    integer sync_advance [0:3];
    integer sync_error [0:3];
    reg [3:0] sync_mask = 4'hF;

    initial begin
        skew[0] = 0;
        skew[1] = 60;
        skew[2] = 120;
        skew[3] = 175;
        sync_n[0] = 0;
        sync_n[1] = 0;
        sync_n[2] = 0;
        sync_n[3] = 0;
    end

    // boundary of frame N0 + n on port p, with one cycle of crossing jitter
    function integer boundary(input integer p, input integer n);
        begin
            boundary = T0 + (n * PERIOD16) / 16 + skew[p] + ((n * 7 + p) % 3) - 1;
        end
    endfunction

    function integer frame_offset(input [47:0] frame);
        reg [47:0] d;
        begin
            d = frame - N0;
            frame_offset = d[31:0];
        end
    endfunction

    // SYNCs sent early or with a wrong number, for the cutoff cases
    integer p_s;
    initial for (p_s = 0; p_s < 4; p_s = p_s + 1) begin
        sync_advance[p_s] = 0;
        sync_error[p_s]   = 0;
    end

    always @(posedge clk_core) begin
        for (p_s = 0; p_s < PORTS; p_s = p_s + 1) begin
            sync_valid[p_s] <= 1'b0;
            if (cycle + 1 == boundary(p_s, sync_n[p_s]) - sync_advance[p_s]) begin
                if (sync_mask[p_s]) begin
                    sync_valid[p_s]                   <= 1'b1;
                    sync_frame[p_s*48 +: 48]          <= N0 + sync_n[p_s] + sync_error[p_s];
                    sync_time[p_s*TIME_W +: TIME_W]   <= core_time + 1'b1;
                end
                sync_n[p_s] = sync_n[p_s] + 1;
            end
        end
    end

    // ========================================================================
    // Groups, ONU table
    // ========================================================================
    integer grp_count [0:MAXG-1][0:3];

    function [7:0] onu_of(input integer g, input integer p, input integer i);
        begin
            onu_of = (g * 5 + p * 3 + i) % 256;
        end
    endfunction

    // The host rewrites the table every ONU_REWRITE cycles, so a copy
    // dispatched a frame after its walk sees other contents than the walk did.
    localparam ONU_REWRITE = 700;
    integer onu_gen = 0;
    always @(posedge clk_core)
        if (cycle % ONU_REWRITE == ONU_REWRITE - 1)
            onu_gen <= onu_gen + 1;

    function [30:0] fields_of(input integer p, input [7:0] onu, input integer gen);
        reg [15:0] gem;
        reg [11:0] vid;
        reg [2:0]  pcp;
        begin
            gem = 16'h4000 + p * 16'h0400 + onu + (gen % 4) * 16'h1000;
            vid = (onu * 7 + gen * 13 + p) % 4096;
            pcp = (onu + gen) % 8;
            fields_of = {gem, vid, pcp};
        end
    endfunction

    // read port with the block RAM's enable and output register
    reg [123:0] onu_q1;
    integer p_o;
    always @(posedge clk_core) begin
        for (p_o = 0; p_o < PORTS; p_o = p_o + 1) begin
            if (onu_rd[p_o])
                onu_q1[p_o*31 +: 31] <= fields_of(p_o, onu_addr[p_o*8 +: 8], onu_gen);
            onu_gem[p_o*16 +: 16] <= onu_q1[p_o*31 + 15 +: 16];
            onu_vid[p_o*12 +: 12] <= onu_q1[p_o*31 + 3 +: 12];
            onu_pcp[p_o*3 +: 3]   <= onu_q1[p_o*31 +: 3];
        end
    end

    // fields of each walked copy as the table held them at its read
    reg [30:0] walk_fields [0:3][0:MAXP-1][0:255];
    integer    walk_log_id  [0:3][0:63];
    integer    walk_log_idx [0:3][0:63];
    integer    walk_log_wr  [0:3];
    integer    walk_log_rd  [0:3];
    initial for (p_o = 0; p_o < 4; p_o = p_o + 1) begin
        walk_log_wr[p_o] = 0;
        walk_log_rd[p_o] = 0;
    end

    // packet of each entry between its ONU read and its list write
    integer    entry_id [0:3][0:7];
    integer    entry_wr [0:3];
    integer    entry_rd [0:3];
    initial for (p_o = 0; p_o < 4; p_o = p_o + 1) begin
        entry_wr[p_o] = 0;
        entry_rd[p_o] = 0;
    end

    integer p_f;
    integer id_f;
    integer idx_f;
    always @(posedge clk_core) begin
        for (p_f = 0; p_f < PORTS; p_f = p_f + 1)
            if (!rst_core && onu_rd[p_f]) begin
                if (walk_log_rd[p_f] == walk_log_wr[p_f]) begin
                    fail("ONU read without a walk entry", p_f, 0);
                end else begin
                    id_f  = walk_log_id[p_f][walk_log_rd[p_f] % 64];
                    idx_f = walk_log_idx[p_f][walk_log_rd[p_f] % 64];
                    if (onu_addr[p_f*8 +: 8] != onu_of(pkt_group[id_f], p_f, idx_f))
                        fail("ONU read address differs from the walk entry", p_f, onu_addr[p_f*8 +: 8]);
                    walk_fields[p_f][id_f][idx_f] = fields_of(p_f, onu_of(pkt_group[id_f], p_f, idx_f), onu_gen);
                    walk_log_rd[p_f] = walk_log_rd[p_f] + 1;
                    entry_id[p_f][entry_wr[p_f] % 8] = id_f;
                    entry_wr[p_f] = entry_wr[p_f] + 1;
                end
            end
    end

    // ========================================================================
    // Packet records
    // ========================================================================
    integer    pkt_group   [0:MAXP-1];
    integer    pkt_len     [0:MAXP-1];
    integer    pkt_tagged  [0:MAXP-1];
    integer    pkt_arrival [0:MAXP-1];
    reg [47:0] pkt_open    [0:MAXP-1];
    integer    pkt_fitting [0:MAXP-1];
    integer    pkt_slot    [0:MAXP-1];
    integer    pkt_state   [0:MAXP-1];
    reg [47:0] pkt_frame   [0:MAXP-1];
    integer    pkt_refs    [0:MAXP-1];
    integer    pkt_decs    [0:MAXP-1];
    integer    pkt_copies  [0:MAXP-1][0:3];
    integer    pkt_flushed [0:MAXP-1][0:3];
    reg [3:0]  pkt_member  [0:MAXP-1];
    reg [3:0]  pkt_returned [0:MAXP-1];
    integer    npkt = 0;

    // port scanning its lists again before it has run
    reg [3:0]  rescan = 4'h0;

    // slot pool
    integer slot_owner [0:2047];
    integer slot_busy  [0:2047];
    integer slot_ptr = 0;
    integer i_init;
    initial for (i_init = 0; i_init < 2048; i_init = i_init + 1) slot_busy[i_init] = 0;

    function integer copy_bytes(input integer len, input integer is_tagged);
        begin
            copy_bytes = len + (is_tagged ? 0 : 4) + 12;
        end
    endfunction

    // ========================================================================
    // Ingress stream with cutoff markers
    // ========================================================================
    localparam QN = 1024;
    integer ing_kind [0:QN-1];
    integer ing_id   [0:QN-1];
    integer ing_ep   [0:QN-1];
    integer ing_wr = 0;
    integer ing_rd = 0;
    reg [1:0] seen_epoch = 2'b00;
    integer fitting_phase = 1;

    reg [47:0] tb_epoch_frame [0:3];

    task note_epoch;
        begin
            if (cut_epoch !== seen_epoch) begin
                tb_epoch_frame[seen_epoch] = cut_frame - 48'd1;
                ing_kind[ing_wr % QN] = 1;
                ing_id[ing_wr % QN]   = -1;
                ing_ep[ing_wr % QN]   = seen_epoch;
                ing_wr = ing_wr + 1;
                seen_epoch = cut_epoch;
            end
        end
    endtask

    // cutoff lead against the earliest boundary among ports in sync
    integer cutoffs_checked = 0;
    integer p_e;
    integer earliest_b;
    integer fall_seen [0:3];
    integer sync_fall [0:3];
    initial for (p_e = 0; p_e < 4; p_e = p_e + 1) begin
        fall_seen[p_e] = 1;
        sync_fall[p_e] = -1;
    end

    always @(negedge clk_core) begin
        if (!rst_core) begin
            note_epoch;
            if (cutoff) begin
                earliest_b = 1 << 30;
                for (p_e = 0; p_e < 4; p_e = p_e + 1)
                    if (port_sync[p_e] && boundary(p_e, frame_offset(cut_frame) - 1) < earliest_b)
                        earliest_b = boundary(p_e, frame_offset(cut_frame) - 1);
                cutoffs_checked = cutoffs_checked + 1;
                if (cycle - (earliest_b - LEAD) > 4 || (earliest_b - LEAD) - cycle > 4)
                    fail("cutoff away from its lead", cycle, earliest_b - LEAD);
            end
            for (p_e = 0; p_e < 4; p_e = p_e + 1) begin
                if (!port_sync[p_e] && fall_seen[p_e])
                    sync_fall[p_e] = cycle;
                fall_seen[p_e] = port_sync[p_e];
            end
        end
    end

    task arrive(input integer g, input integer len, input integer is_tagged);
        integer id;
        integer s;
        begin
            note_epoch;
            id = npkt;
            npkt = npkt + 1;
            s = slot_ptr;
            while (slot_busy[s]) s = (s + 1) % 2048;
            slot_ptr = (s + 1) % 2048;
            slot_busy[s] = 1;
            slot_owner[s] = id;
            pkt_group[id]   = g;
            pkt_len[id]     = len;
            pkt_tagged[id]  = is_tagged;
            pkt_arrival[id] = cycle;
            pkt_open[id]    = cut_frame;
            pkt_fitting[id] = fitting_phase;
            pkt_slot[id]    = s;
            pkt_state[id]   = 0;
            pkt_refs[id]    = 0;
            pkt_decs[id]    = 0;
            pkt_member[id]  = 0;
            pkt_returned[id] = 4'h0;
            for (s = 0; s < 4; s = s + 1) begin
                pkt_copies[id][s]  = 0;
                pkt_flushed[id][s] = 0;
            end
            ing_kind[ing_wr % QN] = 0;
            ing_id[ing_wr % QN]   = id;
            ing_ep[ing_wr % QN]   = cut_epoch;
            ing_wr = ing_wr + 1;
        end
    endtask

    // ========================================================================
    // Booking stream driver and reference model
    // ========================================================================
    reg [47:0] mdl_open;
    integer    mdl_valid = 0;
    integer    mdl_booked [0:3][0:7];
    integer    exp_id   [0:255];
    reg [47:0] exp_frame [0:255];
    integer    exp_drop [0:255];
    reg [3:0]  exp_run  [0:255];
    integer    exp_wr = 0;
    integer    exp_rd = 0;
    integer    next_free = 0;
    integer    model_skipped = 0;
    integer    drops_expected = 0;
    integer    drops_seen = 0;

    task model_book(input integer id);
        integer p;
        integer k;
        integer fit;
        integer any;
        integer bytes;
        reg [47:0] n;
        integer done;
        begin
            exp_id[exp_wr % 256]  = id;
            exp_run[exp_wr % 256] = port_run;
            any = 0;
            for (p = 0; p < 4; p = p + 1)
                if (port_run[p] && grp_count[pkt_group[id]][p] != 0)
                    any = 1;
            done = 0;
            exp_drop[exp_wr % 256] = 1;
            exp_frame[exp_wr % 256] = 48'd0;
            if (any && mdl_valid) begin
                for (k = 0; k < 4 && !done; k = k + 1) begin
                    n = mdl_open + k;
                    fit = 1;
                    for (p = 0; p < 4; p = p + 1)
                        if (port_run[p] && grp_count[pkt_group[id]][p] != 0) begin
                            bytes = grp_count[pkt_group[id]][p] * copy_bytes(pkt_len[id], pkt_tagged[id]);
                            if (mdl_booked[p][n % 8] + bytes > BUDGET)
                                fit = 0;
                        end
                    if (fit) begin
                        for (p = 0; p < 4; p = p + 1)
                            if (port_run[p] && grp_count[pkt_group[id]][p] != 0)
                                mdl_booked[p][n % 8] = mdl_booked[p][n % 8] +
                                    grp_count[pkt_group[id]][p] * copy_bytes(pkt_len[id], pkt_tagged[id]);
                        exp_drop[exp_wr % 256]  = 0;
                        exp_frame[exp_wr % 256] = n;
                        done = 1;
                    end
                end
                if (!done)
                    drops_expected = drops_expected + 1;
            end
            exp_wr = exp_wr + 1;
        end
    endtask

    task model_close(input [1:0] e);
        integer p;
        reg [47:0] x;
        begin
            x = tb_epoch_frame[e];
            mdl_open  = x + 48'd1;
            mdl_valid = 1;
            for (p = 0; p < 4; p = p + 1)
                mdl_booked[p][x % 8] = 0;
        end
    endtask

    integer   run_rise [0:3];
    reg [3:0] run_seen = 0;
    integer   p_m;
    integer   k_m;
    always @(negedge clk_core) begin
        for (p_m = 0; p_m < 4; p_m = p_m + 1)
            if (port_run[p_m] && !run_seen[p_m]) begin
                run_rise[p_m] = cycle;
                for (k_m = 0; k_m < 8; k_m = k_m + 1)
                    mdl_booked[p_m][k_m] = 0;
            end
        run_seen = port_run;
    end

    integer id_b;
    integer g_b;
    always @(posedge clk_core) begin
        if (rst_core) begin
            bk_valid <= 1'b0;
        end else begin
            if (bk_valid && bk_ready) begin
                if (bk_marker)
                    model_close(bk_epoch);
                else
                    model_book(ing_id[(ing_rd - 1) % QN]);
            end
            if (!(bk_valid && !bk_ready)) begin
                bk_valid <= 1'b0;
                if (ing_rd != ing_wr && cycle >= next_free) begin
                    bk_valid  <= 1'b1;
                    bk_marker <= (ing_kind[ing_rd % QN] == 1);
                    bk_epoch  <= ing_ep[ing_rd % QN];
                    if (ing_kind[ing_rd % QN] == 0) begin
                        id_b = ing_id[ing_rd % QN];
                        g_b  = pkt_group[id_b];
                        bk_slot   <= pkt_slot[id_b];
                        bk_len    <= pkt_len[id_b];
                        bk_tagged <= pkt_tagged[id_b];
                        bk_group  <= g_b;
                        bk_count  <= {grp_count[g_b][3][7:0], grp_count[g_b][2][7:0],
                                      grp_count[g_b][1][7:0], grp_count[g_b][0][7:0]};
                        // the merged stream carries the packet at 64 bits per cycle
                        next_free = cycle + (pkt_len[id_b] + 7) / 8 + 2;
                    end else begin
                        next_free = cycle + 1;
                    end
                    ing_rd = ing_rd + 1;
                end
            end
        end
    end

    // ========================================================================
    // Reference counts, releases and booking decisions
    // ========================================================================
    integer releases = 0;
    integer p_r;
    integer id_r;
    integer k_r;
    always @(posedge clk_core) begin
        if (!rst_core && ref_valid && ref_ready) begin
            id_r = slot_owner[ref_slot];
            if (exp_rd == exp_wr) begin
                fail("booking decision with none expected", id_r, 0);
            end else begin
                if (exp_id[exp_rd % 256] != id_r)
                    fail("booking order", exp_id[exp_rd % 256], id_r);
                if (exp_run[exp_rd % 256] !== port_run) begin
                    // port joined or left during the decision, take the design's table
                    model_skipped = model_skipped + 1;
                    for (p_r = 0; p_r < 4; p_r = p_r + 1)
                        for (k_r = 0; k_r < 4; k_r = k_r + 1)
                            mdl_booked[p_r][(mdl_open + k_r) % 8] = design_booked(p_r, (mdl_open + k_r) % 4);
                end else begin
                    checks = checks + 1;
                    if (exp_drop[exp_rd % 256] && ref_count != 0)
                        fail("booked a packet the model dropped", id_r, ref_count);
                    if (!exp_drop[exp_rd % 256] && ref_count == 0)
                        fail("dropped a packet the model booked", id_r, frame_offset(exp_frame[exp_rd % 256]));
                    if (!exp_drop[exp_rd % 256] && ref_count != 0 && hp_frame !== exp_frame[exp_rd % 256])
                        fail("booked frame differs from model", frame_offset(hp_frame),
                             frame_offset(exp_frame[exp_rd % 256]));
                end
                exp_rd = exp_rd + 1;
            end
            pkt_refs[id_r] = ref_count;
            if (ref_count == 0) begin
                pkt_state[id_r] = 2;
                slot_busy[ref_slot] = 0;
            end else begin
                pkt_state[id_r] = 1;
                pkt_frame[id_r] = hp_frame;
                if (pkt_fitting[id_r]) begin
                    checks = checks + 1;
                    if (hp_frame !== pkt_open[id_r])
                        fail("fitting packet not in the first open frame", frame_offset(hp_frame),
                             frame_offset(pkt_open[id_r]));
                    if (frame_offset(hp_frame) - 2 >
                        (pkt_arrival[id_r] - T0) * 16 / PERIOD16)
                        fail("packet more than two frames after arrival", id_r, frame_offset(hp_frame));
                end
            end
        end
        if (!rst_core && drop_packet)
            drops_seen = drops_seen + 1;

        for (p_r = 0; p_r < 4; p_r = p_r + 1) begin
            if (!rst_core && rel_valid[p_r] && rel_ready[p_r]) begin
                releases = releases + 1;
                id_r = slot_owner[rel_slot[p_r*11 +: 11]];
                release_ref(id_r, p_r);
            end
        end
    end

    // booked bytes as the booking step holds them
    function integer design_booked(input integer p, input integer k);
        reg [15:0] bytes;
        begin
            case (p)
                0:       bytes = dut.u_booking.g_booked[0].bytes_ram[k];
                1:       bytes = dut.u_booking.g_booked[1].bytes_ram[k];
                2:       bytes = dut.u_booking.g_booked[2].bytes_ram[k];
                default: bytes = dut.u_booking.g_booked[3].bytes_ram[k];
            endcase
            design_booked = dut.u_booking.booked_valid[p*4 + k] ? bytes : 0;
        end
    endfunction

    // Each port holds one reference per packet, which its lane or its flush
    // scan returns, never both.
    task note_return(input integer id, input integer p);
        begin
            if (pkt_returned[id][p])
                fail("slot released twice by one port", id, p);
            pkt_returned[id][p] = 1'b1;
        end
    endtask

    task release_ref(input integer id, input integer p);
        begin
            if (rescan[p] && pkt_returned[id][p])
                fail("restarted scan released a handle already released", id, p);
            else
                note_return(id, p);
            pkt_decs[id] = pkt_decs[id] + 1;
            pkt_flushed[id][p] = 1;
            if (pkt_decs[id] > pkt_refs[id])
                fail("slot released more often than referenced", id, pkt_decs[id]);
            if (pkt_decs[id] == pkt_refs[id])
                slot_busy[pkt_slot[id]] = 0;
        end
    endtask

    // ========================================================================
    // Walker and list store model
    // ========================================================================
    localparam WQ = 64;
    integer    wq_valid [0:3][0:WQ-1];
    integer    wq_id    [0:3][0:WQ-1];
    reg [47:0] wq_frame [0:3][0:WQ-1];
    integer    wq_seq   [0:3][0:WQ-1];
    integer    wq_next_seq = 0;
    integer    walk_id    [0:3];
    reg [47:0] walk_frame [0:3];
    integer    walk_index [0:3];
    integer    walk_busy  [0:3];

    initial begin : wq_init
        integer p, i;
        for (p = 0; p < 4; p = p + 1) begin
            walk_busy[p] = 0;
            for (i = 0; i < WQ; i = i + 1) wq_valid[p][i] = 0;
        end
    end

    reg [31:0] empty_next;
    integer    late_handles = 0;
    initial bank_walk_empty = 32'hFFFF_FFFF;

    integer p_w;
    integer i_w;
    integer best;
    integer id_w;
    always @(posedge clk_core) begin
        for (p_w = 0; p_w < 4; p_w = p_w + 1) begin
            // accept pushes
            if (bank_hp_valid[p_w] && bank_ready[p_w] && !port_run[p_w])
                late_handles = late_handles + 1;
            if (bank_hp_valid[p_w] && bank_ready[p_w]) begin
                pkt_member[slot_owner[bank_hp_slot]][p_w] = 1'b1;
                best = -1;
                for (i_w = 0; i_w < WQ; i_w = i_w + 1)
                    if (!wq_valid[p_w][i_w] && best < 0) best = i_w;
                if (best < 0) begin
                    fail("walk queue model full", p_w, 0);
                end else begin
                    wq_valid[p_w][best] = 1;
                    wq_id[p_w][best]    = slot_owner[bank_hp_slot];
                    wq_frame[p_w][best] = bank_hp_frame;
                    wq_seq[p_w][best]   = wq_next_seq;
                    wq_next_seq = wq_next_seq + 1;
                end
            end

            // walk one node per cycle, lowest frame first
            bank_we_valid[p_w] <= 1'b0;
            if (!walk_busy[p_w]) begin
                best = -1;
                for (i_w = 0; i_w < WQ; i_w = i_w + 1)
                    if (wq_valid[p_w][i_w] && (best < 0 ||
                        $signed(wq_frame[p_w][i_w][31:0] - wq_frame[p_w][best][31:0]) < 0 ||
                        (wq_frame[p_w][i_w] == wq_frame[p_w][best] && wq_seq[p_w][i_w] < wq_seq[p_w][best])))
                        best = i_w;
                if (best >= 0) begin
                    wq_valid[p_w][best] = 0;
                    walk_busy[p_w]  = 1;
                    walk_id[p_w]    = wq_id[p_w][best];
                    walk_frame[p_w] = wq_frame[p_w][best];
                    walk_index[p_w] = 0;
                end
            end else begin
                id_w = walk_id[p_w];
                bank_we_valid[p_w]         <= 1'b1;
                bank_we_onu[p_w*8 +: 8]    <= onu_of(pkt_group[id_w], p_w, walk_index[p_w]);
                bank_we_first[p_w]         <= (walk_index[p_w] == 0);
                bank_we_last[p_w]          <= (walk_index[p_w] == grp_count[pkt_group[id_w]][p_w] - 1);
                bank_we_slot[p_w*11 +: 11] <= pkt_slot[id_w];
                bank_we_len[p_w*11 +: 11]  <= pkt_len[id_w];
                bank_we_tagged[p_w]        <= pkt_tagged[id_w];
                bank_we_tag[p_w*3 +: 3]    <= walk_frame[p_w][2:0];
                walk_log_id[p_w][walk_log_wr[p_w] % 64]  = id_w;
                walk_log_idx[p_w][walk_log_wr[p_w] % 64] = walk_index[p_w];
                walk_log_wr[p_w] = walk_log_wr[p_w] + 1;
                walk_index[p_w] = walk_index[p_w] + 1;
                if (walk_index[p_w] == grp_count[pkt_group[id_w]][p_w])
                    walk_busy[p_w] = 0;
            end
        end

        // queue state as the list store reports it, from the next cycle
        empty_next = 32'hFFFF_FFFF;
        for (p_w = 0; p_w < 4; p_w = p_w + 1) begin
            for (i_w = 0; i_w < WQ; i_w = i_w + 1)
                if (wq_valid[p_w][i_w])
                    empty_next[p_w*8 + wq_frame[p_w][i_w][2:0]] = 1'b0;
            if (walk_busy[p_w])
                empty_next[p_w*8 + walk_frame[p_w][2:0]] = 1'b0;
        end
        bank_walk_empty <= empty_next;
    end

    // ========================================================================
    // Link model: maps, flush and credits
    // ========================================================================
    integer    map_words  [0:3];
    reg [47:0] map_hdr    [0:3];
    integer    map_cnt    [0:3];
    reg [47:0] map_expect [0:3];
    integer    map_expect_valid [0:3];
    integer    map_gem    [0:3][0:15][0:255];
    integer    map_len    [0:3][0:15][0:255];
    integer    map_total  [0:3][0:15];
    integer    map_done   [0:3][0:15];
    reg [47:0] map_frame_of [0:3][0:15];
    integer    maps_sent  [0:3];
    integer    maps_late = 0;
    integer    map_gaps = 0;
    integer    map_words_total = 0;
    integer    worst_margin [0:3];

    integer    cr_q_time [0:3][0:1023];
    integer    cr_q_units [0:3][0:1023];
    integer    cr_wr [0:3];
    integer    cr_rd [0:3];
    integer    fa_time [0:3];
    reg [7:0]  last_session [0:3];
    integer    flushes [0:3];
    integer    flush_time [0:3];
    integer    rejoin_time [0:3];
    reg [3:0]  cr_hold = 4'h0;

    // lost and stale FLUSH_ACKs
    reg [3:0]  ack_lose = 4'h0;
    integer    flush_takes [0:3];
    integer    flush_take [0:3];
    integer    stale_time [0:3];
    reg [7:0]  stale_session [0:3];
    integer    ack_delay [0:3];

    initial begin : link_init
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            map_words[p] = 0;
            map_expect_valid[p] = 0;
            maps_sent[p] = 0;
            cr_wr[p] = 0;
            cr_rd[p] = 0;
            fa_time[p] = -1;
            last_session[p] = 0;
            flushes[p] = 0;
            flush_time[p] = -1;
            rejoin_time[p] = -1;
            worst_margin[p] = 1 << 30;
            flush_takes[p] = 0;
            flush_take[p] = -1;
            stale_time[p] = -1;
            stale_session[p] = 0;
            ack_delay[p] = ACK_DELAY;
        end
    end

    integer p_l;
    integer slot_l;
    integer margin;
    reg [31:0] word;
    always @(posedge clk_core) begin
        for (p_l = 0; p_l < 4; p_l = p_l + 1) begin
            map_ready[p_l] <= ($random(stall_seed) & 7) != 0;

            // once its first word is taken, a map must not pause while the link is ready
            if (!rst_core && map_words[p_l] != 0 && map_ready[p_l] && !map_valid[p_l]) begin
                map_gaps = map_gaps + 1;
                fail("gap in a map while the link was ready", p_l, map_words[p_l]);
            end

            if (map_valid[p_l] && map_ready[p_l]) begin
                map_words_total = map_words_total + 1;
                word = map_data[p_l*32 +: 32];
                if (map_first[p_l] != (map_words[p_l] == 0))
                    fail("map first flag", p_l, map_words[p_l]);
                if (map_words[p_l] == 0) begin
                    map_hdr[p_l][47:16] = word;
                end else if (map_words[p_l] == 1) begin
                    map_hdr[p_l][15:0] = word[31:16];
                    map_cnt[p_l] = word[15:0];
                    slot_l = frame_offset(map_hdr[p_l]) % 16;
                    map_frame_of[p_l][slot_l] = map_hdr[p_l];
                    map_total[p_l][slot_l] = map_cnt[p_l];
                    map_done[p_l][slot_l] = -1;
                end else begin
                    slot_l = frame_offset(map_hdr[p_l]) % 16;
                    map_gem[p_l][slot_l][map_words[p_l] - 2] = word[31:16];
                    map_len[p_l][slot_l][map_words[p_l] - 2] = word[10:0];
                    if (word[15:11] != 0)
                        fail("map entry reserved bits", p_l, word[15:11]);
                end
                map_words[p_l] = map_words[p_l] + 1;
                if (map_last[p_l]) begin
                    checks = checks + 1;
                    if (map_words[p_l] != map_cnt[p_l] + 2)
                        fail("map length differs from its count", map_words[p_l], map_cnt[p_l]);
                    if (map_expect_valid[p_l] && map_hdr[p_l] !== map_expect[p_l])
                        fail("map frame out of sequence", frame_offset(map_hdr[p_l]),
                             frame_offset(map_expect[p_l]));
                    map_expect[p_l] = map_hdr[p_l] + 48'd1;
                    map_expect_valid[p_l] = 1;
                    slot_l = frame_offset(map_hdr[p_l]) % 16;
                    map_done[p_l][slot_l] = cycle;
                    margin = boundary(p_l, frame_offset(map_hdr[p_l])) - cycle;
                    if (margin < worst_margin[p_l])
                        worst_margin[p_l] = margin;
                    if (margin < MAP_GUARD) begin
                        maps_late = maps_late + 1;
                        fail("map not ahead of its boundary", p_l, margin);
                    end
                    maps_sent[p_l] = maps_sent[p_l] + 1;
                    map_words[p_l] = 0;
                end
            end

            // flush and its acknowledge
            fa_valid[p_l] <= 1'b0;
            if (flush_req_valid[p_l] && flush_req_ready[p_l]) begin
                if (flush_session[p_l*8 +: 8] != last_session[p_l] + 8'd1)
                    fail("flush session not incremented", p_l, flush_session[p_l*8 +: 8]);
                last_session[p_l] = flush_session[p_l*8 +: 8];
                flush_takes[p_l] = flush_takes[p_l] + 1;
                flush_take[p_l] = cycle;
                fa_time[p_l] = ack_lose[p_l] ? -1 : cycle + ack_delay[p_l];
                ack_lose[p_l] = 1'b0;
                cr_rd[p_l] = cr_wr[p_l];
            end
            if (fa_time[p_l] == cycle) begin
                fa_valid[p_l]              <= 1'b1;
                fa_session[p_l*8 +: 8]     <= last_session[p_l];
                fa_credits[p_l*16 +: 16]   <= CREDITS;
                fa_time[p_l] = -1;
            end else if (stale_time[p_l] == cycle) begin
                fa_valid[p_l]              <= 1'b1;
                fa_session[p_l*8 +: 8]     <= stale_session[p_l];
                fa_credits[p_l*16 +: 16]   <= CREDITS / 2;
                stale_time[p_l] = -1;
            end

            // credit returns
            cr_valid[p_l] <= 1'b0;
            if (!cr_hold[p_l] && cr_rd[p_l] != cr_wr[p_l] && cr_q_time[p_l][cr_rd[p_l] % 1024] <= cycle) begin
                cr_valid[p_l]            <= 1'b1;
                cr_units[p_l*16 +: 16]   <= cr_q_units[p_l][cr_rd[p_l] % 1024];
                cr_rd[p_l] = cr_rd[p_l] + 1;
            end
            if (port_credits[p_l*16 +: 16] > CREDITS)
                fail("credits above the MAC buffer", p_l, port_credits[p_l*16 +: 16]);
        end
    end

    // ========================================================================
    // Lane model and copy checks
    // ========================================================================
    integer    lane_busy [0:3];
    integer    lane_id   [0:3];
    reg [47:0] disp_last [0:3];
    integer    disp_last_valid [0:3];
    integer    disp_next_seq [0:3];
    integer    copies_total = 0;
    integer    fields_changed = 0;
    integer    slice_stall      [0:3];
    integer    slice_stall_left [0:3];

    // copy taken into the slice, for stalls timed from its entry
    wire [3:0] slice_taken = {dut.g_port[3].u_port.cp_done, dut.g_port[2].u_port.cp_done,
                              dut.g_port[1].u_port.cp_done, dut.g_port[0].u_port.cp_done};

    initial begin : lane_init
        integer p;
        for (p = 0; p < 4; p = p + 1) begin
            slice_stall[p] = 0;
            slice_stall_left[p] = 0;
            lane_busy[p] = 0;
            disp_last_valid[p] = 0;
            disp_next_seq[p] = 0;
        end
    end

    integer p_c;
    integer slot_c;
    integer id_c;
    integer units;
    reg [47:0] f_c;
    always @(posedge clk_core) begin
        for (p_c = 0; p_c < 4; p_c = p_c + 1) begin
            if (cp_valid[p_c] && cp_ready[p_c]) begin
                f_c = cp_frame[p_c*48 +: 48];
                slot_c = frame_offset(f_c) % 16;
                copies_total = copies_total + 1;

                // strict frame order
                if (disp_last_valid[p_c] && f_c !== disp_last[p_c]) begin
                    if ($signed(f_c[31:0] - disp_last[p_c][31:0]) < 0)
                        fail("copy of an earlier frame after a later one", p_c, frame_offset(f_c));
                    else if (map_frame_of[p_c][frame_offset(disp_last[p_c]) % 16] === disp_last[p_c]) begin
                        if (map_done[p_c][frame_offset(disp_last[p_c]) % 16] < 0)
                            fail("next frame started before the map of the last", p_c, frame_offset(f_c));
                        else if (disp_next_seq[p_c] != map_total[p_c][frame_offset(disp_last[p_c]) % 16])
                            fail("frame left with copies unsent", p_c, disp_next_seq[p_c]);
                    end else if (frame_offset(map_frame_of[p_c][frame_offset(disp_last[p_c]) % 16]) <
                                 frame_offset(disp_last[p_c]))
                        fail("next frame started before the map of the last", p_c, frame_offset(f_c));
                    disp_next_seq[p_c] = 0;
                end
                if (!disp_last_valid[p_c] || f_c !== disp_last[p_c])
                    disp_next_seq[p_c] = 0;
                disp_last[p_c] = f_c;
                disp_last_valid[p_c] = 1;

                if (cp_seq[p_c*16 +: 16] != disp_next_seq[p_c])
                    fail("copy sequence", p_c, cp_seq[p_c*16 +: 16]);
                disp_next_seq[p_c] = cp_seq[p_c*16 +: 16] + 1;

                // copy against its map entry, when the map is out already
                if (map_frame_of[p_c][slot_c] === f_c && map_done[p_c][slot_c] >= 0) begin
                    if (map_gem[p_c][slot_c][cp_seq[p_c*16 +: 16]] != cp_gem_port[p_c*16 +: 16])
                        fail("copy GEM port differs from map", p_c, cp_seq[p_c*16 +: 16]);
                    if (map_len[p_c][slot_c][cp_seq[p_c*16 +: 16]] != cp_bytes[p_c*11 +: 11])
                        fail("copy length differs from map", p_c, cp_seq[p_c*16 +: 16]);
                end

                // packet identity, held by the lane after its one read
                if (cp_first[p_c]) begin
                    lane_id[p_c] = slot_owner[cp_slot[p_c*11 +: 11]];
                    id_c = lane_id[p_c];
                    note_return(id_c, p_c);
                    pkt_decs[id_c] = pkt_decs[id_c] + 1;
                    if (pkt_decs[id_c] > pkt_refs[id_c])
                        fail("slot read more often than referenced", id_c, pkt_decs[id_c]);
                    if (pkt_decs[id_c] == pkt_refs[id_c])
                        slot_busy[pkt_slot[id_c]] = 0;
                end
                id_c = lane_id[p_c];
                if (pkt_slot[id_c] != cp_slot[p_c*11 +: 11])
                    fail("copy slot differs from its packet", p_c, cp_slot[p_c*11 +: 11]);
                if (pkt_frame[id_c] !== f_c)
                    fail("copy left in a frame other than booked", id_c, frame_offset(f_c));
                if (cp_bytes[p_c*11 +: 11] != copy_bytes(pkt_len[id_c], pkt_tagged[id_c]))
                    fail("copy bytes", id_c, cp_bytes[p_c*11 +: 11]);
                if (cp_onu[p_c*8 +: 8] != onu_of(pkt_group[id_c], p_c, pkt_copies[id_c][p_c]))
                    fail("copy ONU out of walk order", id_c, cp_onu[p_c*8 +: 8]);
                checks = checks + 1;
                if ({cp_gem_port[p_c*16 +: 16], cp_vid[p_c*12 +: 12], cp_pcp[p_c*3 +: 3]} !==
                    walk_fields[p_c][id_c][pkt_copies[id_c][p_c]]) begin
                    fail("copy ONU fields differ from the walk-time table", id_c, pkt_copies[id_c][p_c]);
                end
                if ({cp_gem_port[p_c*16 +: 16], cp_vid[p_c*12 +: 12], cp_pcp[p_c*3 +: 3]} !==
                    fields_of(p_c, cp_onu[p_c*8 +: 8], onu_gen))
                    fields_changed = fields_changed + 1;
                pkt_copies[id_c][p_c] = pkt_copies[id_c][p_c] + 1;
                if (cycle > boundary(p_c, frame_offset(f_c) + 1))
                    fail("copy handed off after the end of its frame", p_c, frame_offset(f_c));

                // lane time and the credit return from the MAC
                lane_busy[p_c] = (cp_bytes[p_c*11 +: 11] + 15) / 16;
                units = (cp_bytes[p_c*11 +: 11] + 63) / 64;
                cr_q_time[p_c][cr_wr[p_c] % 1024]  = cycle + CR_DELAY;
                cr_q_units[p_c][cr_wr[p_c] % 1024] = units;
                cr_wr[p_c] = cr_wr[p_c] + 1;
            end
            if (lane_busy[p_c] > 0)
                lane_busy[p_c] = lane_busy[p_c] - 1;
            if (slice_stall_left[p_c] > 0)
                slice_stall_left[p_c] = slice_stall_left[p_c] - 1;
            if (slice_taken[p_c] && slice_stall[p_c] > 0) begin
                slice_stall_left[p_c] = slice_stall[p_c];
                slice_stall[p_c] = 0;
            end
            cp_ready[p_c] <= (lane_busy[p_c] == 0) && (slice_stall_left[p_c] == 0);

            if (flush_event[p_c]) begin
                for (id_c = 0; id_c < npkt; id_c = id_c + 1)
                    if (pkt_state[id_c] != 2 && pkt_copies[id_c][p_c] != grp_count[pkt_group[id_c]][p_c])
                        pkt_flushed[id_c][p_c] = 1;
                flushes[p_c] = flushes[p_c] + 1;
                flush_time[p_c] = cycle;
                disp_last_valid[p_c] = 0;
                map_expect_valid[p_c] = 0;
                lane_busy[p_c] = 0;
            end
        end
    end

    // ========================================================================
    // Alarms
    // ========================================================================
    integer credit_waits = 0;
    always @(posedge clk_core) begin
        credit_waits = credit_waits +
            (dut.g_port[0].u_port.ds_state == 2 && !dut.g_port[0].u_port.credit_ok) +
            (dut.g_port[1].u_port.ds_state == 2 && !dut.g_port[1].u_port.credit_ok) +
            (dut.g_port[2].u_port.ds_state == 2 && !dut.g_port[2].u_port.credit_ok) +
            (dut.g_port[3].u_port.ds_state == 2 && !dut.g_port[3].u_port.credit_ok);
        if (!rst_core) begin
            if (|list_overflow) fail("list overflow", list_overflow, 0);
            if (|stall_flush)   fail("dispatch stall flush", stall_flush, 0);
            if (skew_event)     fail("skew alarm", 0, 0);
            if (epoch_mismatch) fail("epoch tag mismatch", 0, 0);
        end
    end

    // ========================================================================
    // Registered state between units
    // ========================================================================
    // Booking, the list store and the lanes see each other's state through
    // registers. Each check below holds the consumer to what the delayed view
    // must still guarantee.
    reg [4*48-1:0] newest_lane;
    reg [3:0]      newest_lane_valid = 4'h0;
    reg [4*48-1:0] newest_seen;
    integer        newest_time [0:3];
    integer        newest_margin [0:3];
    reg [3:0]      slice_copy = 4'h0;
    reg [4*48-1:0] slice_frame;
    reg            closed_seen = 1'b0;
    reg [47:0]     closed_last;
    integer        late_entries = 0;

    initial for (p_e = 0; p_e < 4; p_e = p_e + 1) begin
        newest_time[p_e]   = 0;
        newest_margin[p_e] = 1 << 30;
    end

    // A list entry must not land in a frame whose map has started. Its
    // packet is known from the ONU read two cycles before the list write.
    task check_entry(input integer p, input in_valid, input [47:0] map_f, input [2:0] mp_state);
        reg [47:0] f;
        begin
            if (in_valid) begin
                f = pkt_frame[entry_id[p][entry_rd[p] % 8]];
                entry_rd[p] = entry_rd[p] + 1;
                if ($signed(f[31:0] - map_f[31:0]) < 0 || (f == map_f && mp_state != 3'd0)) begin
                    late_entries = late_entries + 1;
                    fail("walk entry after its map started", p, frame_offset(f));
                end
            end
        end
    endtask

    // a handle must not reach a port after its flush scan has started
    task check_push(input integer p, input [2:0] fl_state, input join_ack);
        begin
            if (bank_hp_valid[p] && bank_ready[p] && fl_state >= 3'd4)
                fail("handle reached a port after its flush scan", p, fl_state);
            if (join_ack && fl_state != 3'd7)
                fail("join acknowledged to a port that is not joining", p, fl_state);
        end
    endtask

    // A copy read for dispatch, waiting for credits or in the copy slice
    // must stay in the pending view, and the dispatch frame must not pass it.
    // The counters show that the slice alone held the frame or the view.
    reg [3:0]      held_copy = 4'h0;
    reg [4*48-1:0] held_frame;
    integer        slice_guard [0:3];
    integer        slice_pend  [0:3];

    initial for (p_e = 0; p_e < 4; p_e = p_e + 1) begin
        slice_guard[p_e] = 0;
        slice_pend[p_e]  = 0;
    end

    task check_held(input integer p, input [1:0] ds_state, input [47:0] disp_f, input running,
                    input disp_hold, input index_at_fill, input [2:0] maps_ahead,
                    input any_listed, input [7:0] walk_empty_q);
        begin
            if (held_copy[p] && (!pend_valid[p] ||
                $signed(held_frame[p*48 +: 32] - dispatch_frame[p*48 +: 32]) < 0))
                fail("copy held for dispatch missing from the pending view", p,
                     frame_offset(held_frame[p*48 +: 48]));
            if (cp_valid[p] && running && !disp_hold && ds_state == 2'd0 && index_at_fill &&
                maps_ahead != 3'd0)
                slice_guard[p] = slice_guard[p] + 1;
            if (cp_valid[p] && !any_listed && (&walk_empty_q) && !disp_hold)
                slice_pend[p] = slice_pend[p] + 1;
            held_copy[p] = (ds_state != 2'd0);
            held_frame[p*48 +: 48] = disp_f;
        end
    endtask

    integer p_d;
    always @(posedge clk_core) begin
        if (!rst_core) begin
            check_held(0, dut.g_port[0].u_port.ds_state, dut.g_port[0].u_port.disp_frame,
                       dut.g_port[0].u_port.running, dut.g_port[0].u_port.disp_hold,
                       dut.g_port[0].u_port.disp_index == dut.g_port[0].u_port.disp_fill,
                       dut.g_port[0].u_port.maps_ahead, dut.g_port[0].u_port.any_listed,
                       dut.g_port[0].u_port.walk_empty_q);
            check_held(1, dut.g_port[1].u_port.ds_state, dut.g_port[1].u_port.disp_frame,
                       dut.g_port[1].u_port.running, dut.g_port[1].u_port.disp_hold,
                       dut.g_port[1].u_port.disp_index == dut.g_port[1].u_port.disp_fill,
                       dut.g_port[1].u_port.maps_ahead, dut.g_port[1].u_port.any_listed,
                       dut.g_port[1].u_port.walk_empty_q);
            check_held(2, dut.g_port[2].u_port.ds_state, dut.g_port[2].u_port.disp_frame,
                       dut.g_port[2].u_port.running, dut.g_port[2].u_port.disp_hold,
                       dut.g_port[2].u_port.disp_index == dut.g_port[2].u_port.disp_fill,
                       dut.g_port[2].u_port.maps_ahead, dut.g_port[2].u_port.any_listed,
                       dut.g_port[2].u_port.walk_empty_q);
            check_held(3, dut.g_port[3].u_port.ds_state, dut.g_port[3].u_port.disp_frame,
                       dut.g_port[3].u_port.running, dut.g_port[3].u_port.disp_hold,
                       dut.g_port[3].u_port.disp_index == dut.g_port[3].u_port.disp_fill,
                       dut.g_port[3].u_port.maps_ahead, dut.g_port[3].u_port.any_listed,
                       dut.g_port[3].u_port.walk_empty_q);
            check_entry(0, dut.g_port[0].u_port.in_valid, dut.g_port[0].u_port.map_frame,
                        dut.g_port[0].u_port.mp_state);
            check_entry(1, dut.g_port[1].u_port.in_valid, dut.g_port[1].u_port.map_frame,
                        dut.g_port[1].u_port.mp_state);
            check_entry(2, dut.g_port[2].u_port.in_valid, dut.g_port[2].u_port.map_frame,
                        dut.g_port[2].u_port.mp_state);
            check_entry(3, dut.g_port[3].u_port.in_valid, dut.g_port[3].u_port.map_frame,
                        dut.g_port[3].u_port.mp_state);
            check_push(0, dut.g_port[0].u_port.fl_state, dut.u_booking.join_ack[0]);
            check_push(1, dut.g_port[1].u_port.fl_state, dut.u_booking.join_ack[1]);
            check_push(2, dut.g_port[2].u_port.fl_state, dut.u_booking.join_ack[2]);
            check_push(3, dut.g_port[3].u_port.fl_state, dut.u_booking.join_ack[3]);

            for (p_d = 0; p_d < 4; p_d = p_d + 1) begin
                // The lane takes newest_frame through one register. Every copy
                // that leaves the scheduler must be covered by that view, or
                // an ARM could be accepted for a frame already being sent.
                if (cp_valid[p_d]) begin
                    if (!newest_lane_valid[p_d] ||
                        $signed(newest_lane[p_d*48 +: 32] - cp_frame[p_d*48 +: 32]) < 0)
                        fail("copy left before the lane saw its booking", p_d, frame_offset(cp_frame[p_d*48 +: 48]));
                    if (cp_frame[p_d*48 +: 48] === newest_seen[p_d*48 +: 48] &&
                        cycle - newest_time[p_d] < newest_margin[p_d])
                        newest_margin[p_d] = cycle - newest_time[p_d];
                end
                if (newest_valid[p_d] && newest_frame[p_d*48 +: 48] !== newest_seen[p_d*48 +: 48]) begin
                    newest_seen[p_d*48 +: 48] = newest_frame[p_d*48 +: 48];
                    newest_time[p_d] = cycle;
                end

                // a copy held in the copy slice last cycle is pending now
                if (slice_copy[p_d] && (!pend_valid[p_d] ||
                    $signed(slice_frame[p_d*48 +: 32] - dispatch_frame[p_d*48 +: 32]) < 0))
                    fail("copy in the slice missing from the pending view", p_d,
                         frame_offset(slice_frame[p_d*48 +: 48]));
            end

            // the lanes take the common closed frame a cycle late, which is
            // safe only because it never falls
            if (closed_seen && common_closed_valid && common_closed_frame < closed_last)
                fail("common closed frame fell", frame_offset(common_closed_frame), frame_offset(closed_last));
        end
        newest_lane       <= newest_frame;
        newest_lane_valid <= newest_valid;
        slice_copy        <= cp_valid;
        slice_frame       <= cp_frame;
        closed_seen       <= common_closed_valid;
        closed_last       <= common_closed_frame;
    end

    // ========================================================================
    // Scenario helpers
    // ========================================================================
    task wait_cycles(input integer n);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1) @(negedge clk_core);
        end
    endtask

    // wait until a given number of cycles before the next cutoff on port 0
    task wait_before_cutoff(input integer lead_by);
        integer n;
        integer t;
        begin
            n = frame_offset(cut_frame);
            t = boundary(0, n) - LEAD - lead_by;
            while (t <= cycle) begin
                n = n + 1;
                t = boundary(0, n) - LEAD - lead_by;
            end
            while (cycle < t) @(negedge clk_core);
        end
    endtask

    task set_group(input integer g, input integer c0, input integer c1,
                   input integer c2, input integer c3);
        begin
            grp_count[g][0] = c0;
            grp_count[g][1] = c1;
            grp_count[g][2] = c2;
            grp_count[g][3] = c3;
        end
    endtask

    task report(input [8*32-1:0] name);
        begin
            $display("[%0d] %0s: packets %0d, copies %0d, maps %0d/%0d/%0d/%0d, errors %0d",
                     cycle, name, npkt, copies_total, maps_sent[0], maps_sent[1],
                     maps_sent[2], maps_sent[3], errors);
        end
    endtask

    // ========================================================================
    // Cutoff timer against sync loss
    // ========================================================================
    // The timer must take the sync flag, next frame and next boundary of a
    // port from one cycle, so a port in sync shows the boundary of its own
    // next frame there.
    integer ct_p;
    integer ct_offset;
    integer ct_error;
    integer ct_cuts = 0;
    integer ct_cut_time = -1;
    integer ct_start = -1;
    integer ct_stop = -1;
    integer ct_close = -1;
    integer ct_marker = -1;
    reg     ct_running = 1'b0;
    reg     ct_held = 1'b0;

    always @(negedge clk_core) begin
        if (!rst_core) begin
            ct_offset = cycle - core_time;
            for (ct_p = 0; ct_p < 4; ct_p = ct_p + 1)
                if (dut.u_cutoff.port_sync[ct_p]) begin
                    ct_error = dut.u_cutoff.port_next_boundary[ct_p*TIME_W +: TIME_W] + ct_offset -
                               boundary(ct_p, frame_offset(dut.u_cutoff.port_next_frame[ct_p*48 +: 48]));
                    if (ct_error > 8 || ct_error < -8)
                        fail("timer sees a port in sync at another frame's boundary", ct_p, ct_error);
                end

            if (cutoff) begin
                ct_cuts = ct_cuts + 1;
                ct_cut_time = cycle;
            end

            // booking holds a closed frame only from a marker since the last start
            if (cut_running && !ct_running)
                ct_start = cycle;
            if (!cut_running && ct_running) begin
                ct_stop = cycle;
                ct_held = 1'b0;
            end
            ct_running = cut_running;
            if (dut.u_booking.close_event)
                ct_close = cycle;
            if (!cut_running && ct_stop >= 0 && cycle - ct_stop >= 2 && common_closed_valid && !ct_held) begin
                ct_held = 1'b1;
                fail("booking holds a closed frame while the timer is stopped", frame_offset(common_closed_frame),
                     cycle - ct_stop);
            end
            for (ct_p = 0; ct_p < 4; ct_p = ct_p + 1)
                if (dut.u_booking.join_ack[ct_p] && ct_close < ct_start)
                    fail("port joined with no marker since the timer started", ct_p,
                         frame_offset(dut.u_booking.open_frame));
        end
    end

    always @(posedge clk_core)
        if (!rst_core && bk_valid && bk_ready && bk_marker)
            ct_marker = cycle;

    // One SYNC of port p is sent advance cycles early, or on time with its
    // number off by error. The port leaves sync, and the cutoff of the next
    // frame must still come at its lead from the other ports.
    task cutoff_bad_sync(input integer p, input integer advance, input integer error,
                         input [8*32-1:0] name);
        integer n;
        integer t_sync;
        integer due;
        integer n_cuts;
        integer t_next;
        integer n_flushes;
        integer i;
        begin
            // The advance is set just after a SYNC, because one set past its
            // send cycle would stop the generator of the port.
            n = sync_n[p];
            while (sync_n[p] == n) @(negedge clk_core);
            n = sync_n[p];
            n_flushes = flushes[p];
            sync_advance[p] = advance;
            sync_error[p]   = error;
            while (sync_n[p] == n) @(negedge clk_core);
            t_sync = cycle;
            sync_advance[p] = 0;
            sync_error[p]   = 0;

            // traffic up to the cutoff of frame n + 1, due from port 0
            due = boundary(0, n + 1) - LEAD;
            n_cuts = ct_cuts;
            for (i = 0; cycle < due - 10; i = i + 1) begin
                if (i % 150 == 0)
                    arrive(1, 200, 0);
                @(negedge clk_core);
            end
            if (ct_cuts != n_cuts)
                fail("cutoff ahead of its lead after a rejected SYNC", p, ct_cut_time - due);
            n_cuts = ct_cuts;
            while (ct_cuts == n_cuts && cycle < due + 2 * PERIOD)
                @(negedge clk_core);
            t_next = ct_cut_time;
            if (t_next - due > 4 || due - t_next > 4)
                fail("cutoff after a rejected SYNC away from its lead", p, t_next - due);
            if (sync_fall[p] < t_sync || sync_fall[p] > t_sync + 10)
                fail("rejected SYNC did not take the port out of sync", p, sync_fall[p] - t_sync);

            while (!(port_run[p] && run_rise[p] > t_sync) && cycle - t_sync < 8 * PERIOD)
                @(negedge clk_core);
            if (!port_run[p] || run_rise[p] < t_sync)
                fail("port did not rejoin after a rejected SYNC", p, cycle - t_sync);
            if (flushes[p] != n_flushes + 1)
                fail("flush count after a rejected SYNC", flushes[p], n_flushes + 1);
            $display("[%0d] port %0d left sync %0d cycles after its SYNC, rejoined %0d cycles after it, next cutoff %0d cycles from its lead",
                     cycle, p, sync_fall[p] - t_sync, run_rise[p] - t_sync, t_next - due);
            for (i = 0; i < 6; i = i + 1) begin
                arrive(1 + (i % 3), 64 + (i * 41) % 700, i % 2);
                wait_cycles(300);
            end
            report(name);
        end
    endtask

    // Ports 0 to 2 resynchronize ahead of a cutoff, which then fires from
    // port 3 alone, and port 3 follows just after it. Two packets without
    // members hold the cutoff's marker back, so it reaches booking after the
    // timer stopped. The ports that come back first must not join on the
    // frame that marker named.
    task cutoff_stop_marker;
        integer n;
        integer due;
        integer n_cuts;
        integer t_cut;
        integer t_stop;
        integer t_marker;
        integer i;
        integer p;
        begin
            n = frame_offset(cut_frame);
            due = boundary(3, n) - LEAD;
            while (due - 400 <= cycle) begin
                n = n + 1;
                due = boundary(3, n) - LEAD;
            end
            while (cycle < due - 400) @(negedge clk_core);
            for (p = 0; p < 3; p = p + 1) begin
                link_fault[p] = 1'b1;
                @(negedge clk_core);
                link_fault[p] = 1'b0;
                wait_cycles(29);
            end

            while (cycle < due - 10) @(negedge clk_core);
            arrive(7, 1518, 1);
            arrive(7, 1518, 1);
            n_cuts = ct_cuts;
            while (ct_cuts == n_cuts && cycle < due + 20)
                @(negedge clk_core);
            if (ct_cuts == n_cuts || port_sync != 4'h8)
                fail("cutoff from port 3 alone not built", ct_cut_time - due, port_sync);
            t_cut = ct_cut_time;
            wait_cycles(20);
            link_fault[3] = 1'b1;
            @(negedge clk_core);
            link_fault[3] = 1'b0;

            while (ct_stop < t_cut && cycle - t_cut < 40)
                @(negedge clk_core);
            t_stop = ct_stop;
            while (ct_marker < t_cut && cycle - t_cut < 600)
                @(negedge clk_core);
            t_marker = ct_marker;
            if (t_stop < t_cut || t_marker < t_stop + 5)
                fail("marker not in flight at the stop", t_stop - t_cut, t_marker - t_stop);

            while (port_run != 4'hF && cycle - t_stop < 8 * PERIOD)
                @(negedge clk_core);
            $display("[%0d] timer stopped %0d cycles after the cutoff, its marker reached booking %0d cycles after the stop, ports back %0d cycles after it",
                     cycle, t_stop - t_cut, t_marker - t_stop, cycle - t_stop);
            if (port_run != 4'hF)
                fail("ports did not rejoin after resynchronizing together", port_run, cycle - t_stop);
            for (i = 0; i < 20; i = i + 1) begin
                arrive(1 + (i % 3), 64 + (i * 29) % 700, i % 2);
                wait_cycles(300);
            end
            report("stop with a marker in flight");
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    integer i;
    integer g;
    integer t_loss;
    integer n_loss;
    integer t_wait;
    integer n_late;
    integer late_before;
    integer id_leave;
    integer busy_now;

    // booking start and the first cycle port 3 is out of run
    integer book_start = 0;
    integer leave_cycle = 0;
    reg     run3_seen = 1'b0;
    always @(negedge clk_core) begin
        if (dut.u_booking.state == 3'd1 && dut.u_booking.step == 3'd0)
            book_start = cycle - 1;
        if (run3_seen && !dut.g_port[3].u_port.running)
            leave_cycle = cycle;
        run3_seen = dut.g_port[3].u_port.running;
    end
    integer n_guard;
    integer n_pend;
    integer n_takes;
    integer n_flushes;
    integer t_take;
    integer t_retry;
    integer t_expiry;
    integer lost_session;

    initial begin
        for (g = 0; g < MAXG; g = g + 1)
            set_group(g, 0, 0, 0, 0);
        set_group(1, 1, 1, 1, 1);
        set_group(2, 2, 0, 3, 1);
        set_group(3, 3, 3, 3, 3);
        set_group(4, 10, 10, 10, 10);
        set_group(5, 217, 2, 2, 2);
        set_group(6, 0, 1, 0, 3);
        set_group(7, 0, 0, 0, 0);

        wait_cycles(20);
        rst_core = 1'b0;

        // startup: two syncs, flush, join
        while (port_run != 4'hF) @(negedge clk_core);
        $display("[%0d] all ports joined", cycle);
        wait_cycles(2 * PERIOD);

        // R1: one packet every 20 frames, maps sent while idle
        arrive(1, 100, 0);
        wait_cycles(20 * PERIOD);
        arrive(3, 200, 1);
        wait_cycles(20 * PERIOD);
        report("R1 sparse traffic");

        // R1: back-to-back 1518 B packets across a cutoff
        wait_before_cutoff(1200);
        for (i = 0; i < 16; i = i + 1) begin
            arrive(1, 1518, 1);
            wait_cycles(192);
        end
        wait_cycles(3 * PERIOD);
        report("R1 back-to-back across cutoff");

        // R4: 2 us skew, budget filled from both sides of the cutoff
        wait_before_cutoff(650);
        for (i = 0; i < 3; i = i + 1) begin
            arrive(6, 1518, 1);
            wait_cycles(192);
        end
        wait_before_cutoff(0);
        wait_cycles(10);
        for (i = 0; i < 3; i = i + 1) begin
            arrive(6, 1518, 1);
            wait_cycles(192);
        end
        arrive(2, 300, 0);
        wait_cycles(4 * PERIOD);
        report("R4 skewed ports");

        // R7: burst filling the window at the cutoff
        fitting_phase = 0;
        wait_before_cutoff(1000);
        for (i = 0; i < 5; i = i + 1) begin
            arrive(4, 1518, 1);
            wait_cycles(192);
        end
        wait_before_cutoff(0);
        wait_cycles(10);
        for (i = 0; i < 2; i = i + 1) begin
            arrive(4, 1518, 1);
            wait_cycles(192);
        end
        wait_cycles(7 * PERIOD);
        fitting_phase = 1;
        report("R7 window burst");

        // R10: a packet at the fan-out limit on every port
        wait_before_cutoff(900);
        arrive(4, 1518, 1);
        wait_cycles(3 * PERIOD);
        report("R10 fan-out limit");

        // large group on one port just before the cutoff
        fitting_phase = 0;
        wait_before_cutoff(306);
        for (i = 0; i < 10; i = i + 1) begin
            arrive(5, 60, 1);
            wait_cycles(30);
        end
        wait_cycles(6 * PERIOD);
        fitting_phase = 1;
        report("217-member burst");

        // sync loss on port 2 with frames booked ahead
        fitting_phase = 0;
        wait_before_cutoff(700);
        for (i = 0; i < 3; i = i + 1) begin
            arrive(4, 1518, 1);
            wait_cycles(192);
        end
        n_loss = sync_n[2];
        t_loss = boundary(2, n_loss);
        sync_mask[2] = 1'b0;
        for (i = 0; i < 40; i = i + 1) begin
            // the burst holds the next three frames, so early arrivals spill
            fitting_phase = (i >= 18);
            arrive(1 + (i % 3), 64 + (i * 37) % 700, i % 2);
            wait_cycles(300);
            if (sync_n[2] >= n_loss + 2)
                sync_mask[2] = 1'b1;
        end
        if (flushes[2] != 1)
            fail("port 2 flush count", flushes[2], 1);
        $display("[%0d] port 2 left sync %0d cycles after its missed boundary", cycle, sync_fall[2] - t_loss);
        if (sync_fall[2] - t_loss < 180 || sync_fall[2] - t_loss > 190)
            fail("missed sync not detected at the boundary plus 2 us", sync_fall[2] - t_loss, 180);
        if (!port_run[2] || run_rise[2] < t_loss)
            fail("port 2 did not resume", run_rise[2], t_loss);
        $display("[%0d] port 2 resumed %0d cycles after its missed boundary",
                 cycle, run_rise[2] - t_loss);
        if (run_rise[2] - t_loss > 8 * PERIOD)
            fail("port 2 took more than eight frames to resume", run_rise[2] - t_loss, 8 * PERIOD);
        report("sync loss on port 2");

        // link fault on port 1
        wait_cycles(PERIOD / 2);
        link_fault[1] = 1'b1;
        t_loss = cycle;
        @(negedge clk_core);
        link_fault[1] = 1'b0;
        for (i = 0; i < 30; i = i + 1) begin
            arrive(1 + (i % 3), 64 + (i * 61) % 700, i % 2);
            wait_cycles(300);
        end
        if (flushes[1] != 1)
            fail("port 1 flush count", flushes[1], 1);
        if (!port_run[1] || run_rise[1] < t_loss)
            fail("port 1 did not resume", run_rise[1], t_loss);
        $display("[%0d] port 1 resumed %0d cycles after its link fault", cycle, run_rise[1] - t_loss);
        if (run_rise[1] - t_loss > 8 * PERIOD)
            fail("port 1 took more than eight frames to resume", run_rise[1] - t_loss, 8 * PERIOD);
        report("link fault on port 1");

        // Port 3 fails while a booking with port 3 as member is in its last
        // multiply step, so the booking step still sees it running and the
        // handle reaches a port that has already left.
        wait_cycles(PERIOD);
        arrive(3, 500, 0);
        while (!(dut.u_booking.state == 3'd1 && dut.u_booking.step == 3'd7))
            @(negedge clk_core);
        link_fault[3] = 1'b1;
        hp_block[3]   = 1'b1;
        t_loss = cycle;
        @(negedge clk_core);
        link_fault[3] = 1'b0;
        wait_cycles(20);
        hp_block[3]   = 1'b0;
        for (i = 0; i < 20; i = i + 1) begin
            arrive(1 + (i % 3), 64 + (i * 53) % 700, i % 2);
            wait_cycles(300);
        end
        if (flushes[3] != 1)
            fail("port 3 flush count", flushes[3], 1);
        if (late_handles == 0)
            fail("no handle reached a port after it left", 3, 0);
        if (!port_run[3] || run_rise[3] < t_loss)
            fail("port 3 did not resume", run_rise[3], t_loss);
        $display("[%0d] port 3 resumed %0d cycles after its link fault, %0d handle(s) pushed after it left",
                 cycle, run_rise[3] - t_loss, late_handles);
        report("port 3 fault during booking");

        // The list banks refuse handles across a cutoff, so the last handle
        // of the closing frame waits in the slice while its marker passes.
        wait_before_cutoff(40);
        arrive(3, 100, 0);
        hp_block = 4'hF;
        wait_cycles(90);
        hp_block = 4'h0;
        wait_cycles(3 * PERIOD);
        report("handles held across a cutoff");

        // Key switch against the copy slice. Credits are held back on port 0
        // until the last copy of a frame waits for them with the map of that
        // frame out. Released, the copy enters the slice and the lane stalls
        // it 0 to 3 cycles. The next frame has a copy listed (second four
        // runs) or none, so the slice alone must hold the frame or the view.
        set_group(8, 6, 0, 0, 0);
        set_group(9, 1, 0, 0, 0);
        n_guard = slice_guard[0];
        n_pend  = slice_pend[0];
        for (i = 0; i < 8; i = i + 1) begin
            wait_cycles(2 * PERIOD);
            cr_hold[0] = 1'b1;
            wait_before_cutoff(600);
            arrive(8, 1518, 1);
            if (i >= 4) begin
                wait_before_cutoff(0);
                wait_cycles(20);
                arrive(9, 100, 0);
            end
            t_wait = cycle;
            while (!(dut.g_port[0].u_port.ds_state == 2'd2 && !dut.g_port[0].u_port.credit_ok &&
                     dut.g_port[0].u_port.maps_ahead != 3'd0 &&
                     dut.g_port[0].u_port.disp_index + 9'd1 == dut.g_port[0].u_port.disp_fill &&
                     (i < 4 || dut.g_port[0].u_port.fill[dut.g_port[0].u_port.disp_tag + 3'd1] != 9'd0)) &&
                   cycle - t_wait < 4 * PERIOD)
                @(negedge clk_core);
            if (cycle - t_wait >= 4 * PERIOD)
                fail("last copy never waited for credits with its map out", i, 0);
            slice_stall[0] = i % 4;
            cr_hold[0] = 1'b0;
            wait_cycles(PERIOD);
        end
        n_guard = slice_guard[0] - n_guard;
        n_pend  = slice_pend[0] - n_pend;
        $display("[%0d] slice alone held the dispatch frame for %0d cycles and the pending view for %0d",
                 cycle, n_guard, n_pend);
        if (n_guard < 8 || n_pend < 4)
            fail("copy slice scenario not built", n_guard, n_pend);
        report("copy slice at a key switch");

        // Port 3 leaves run around the start of a booking that has it as
        // member, with nothing else queued for it, so its flush starts at
        // once. The leave is stepped from 4 cycles before the booking start
        // to 16 after it, past the last push. The slot must come back every
        // time.
        set_group(10, 0, 0, 0, 2);
        n_late = 0;
        wait_cycles(2 * PERIOD);
        for (i = -4; i <= 16; i = i + 1) begin
            wait_cycles(100);
            late_before = late_handles;
            // booking starts 2 cycles after the arrival, the port leaves 2
            // cycles after its fault
            if (i < 0) begin
                link_fault[3] = 1'b1;
                @(negedge clk_core);
                link_fault[3] = 1'b0;
                wait_cycles(-i - 1);
                arrive(10, 200, 0);
            end else begin
                arrive(10, 200, 0);
                wait_cycles(i);
                link_fault[3] = 1'b1;
                @(negedge clk_core);
                link_fault[3] = 1'b0;
            end
            id_leave = npkt - 1;
            t_wait = cycle;
            while (port_run[3] && cycle - t_wait < 20)
                @(negedge clk_core);
            while (!port_run[3] && cycle - t_wait < 8 * PERIOD)
                @(negedge clk_core);
            wait_cycles(PERIOD);
            busy_now = 0;
            for (g = 0; g < 2048; g = g + 1)
                busy_now = busy_now + slot_busy[g];
            $display("[%0d] port 3 left %0d cycles after the booking start, %0d handle(s) after it left, %0d slot(s) held",
                     cycle, leave_cycle - book_start, late_handles - late_before, busy_now);
            if (late_handles != late_before)
                n_late = n_late + 1;
            if (leave_cycle - book_start != i)
                fail("leave not at the stepped cycle", i, leave_cycle - book_start);
            if (!port_run[3])
                fail("port 3 did not rejoin after leaving during a booking", i, 0);
            if (pkt_state[id_leave] == 0 || slot_busy[pkt_slot[id_leave]])
                fail("slot not returned after leaving during a booking", i, leave_cycle - book_start);
            if (busy_now != 0)
                fail("slots held after leaving during a booking", i, busy_now);
        end
        if (n_late == 0 || n_late == 21)
            fail("leave sweep did not straddle the booking decision", n_late, 21);
        report("leave around a booking start");

        // The MAC's answer to port 2's FLUSH is lost. The link model raises
        // the timeout fault ACK_EXPIRY cycles (125 us) after the FLUSH, and
        // passes a stale answer of the lost session once the retry has gone.
        wait_cycles(PERIOD);
        n_takes   = flush_takes[2];
        n_flushes = flushes[2];
        t_take    = -1;
        t_retry   = -1;
        t_expiry  = -1;
        ack_lose[2]   = 1'b1;
        link_fault[2] = 1'b1;
        t_loss = cycle;
        @(negedge clk_core);
        link_fault[2] = 1'b0;
        i = 0;
        while (!(t_retry >= 0 && port_run[2] && run_rise[2] > t_retry) && cycle - t_loss < 8 * RETRY) begin
            if (i % 300 == 150)
                arrive(1 + (i / 300) % 3, 64 + (i * 37) % 700, (i / 300) % 2);
            if (t_take < 0 && flush_takes[2] == n_takes + 1) begin
                t_take = flush_take[2];
                lost_session = last_session[2];
            end
            link_fault[2] = (t_take >= 0 && t_expiry < 0 && cycle == t_take + ACK_EXPIRY);
            if (link_fault[2])
                t_expiry = cycle;
            if (t_retry < 0 && flush_takes[2] == n_takes + 2) begin
                t_retry = flush_take[2];
                stale_session[2] = lost_session;
                stale_time[2] = t_retry + ACK_DELAY / 2;
            end
            if (t_retry < 0 && port_run[2] && t_take >= 0)
                fail("port 2 rejoined before its FLUSH was repeated", cycle, t_take);
            if (t_retry >= 0 && cycle == t_retry + ACK_DELAY - 2 &&
                (dut.g_port[2].u_port.fl_state != 3'd6 || port_credits[2*16 +: 16] != 16'd0))
                fail("stale FLUSH_ACK of the lost session taken", dut.g_port[2].u_port.fl_state,
                     port_credits[2*16 +: 16]);
            i = i + 1;
            @(negedge clk_core);
        end
        link_fault[2] = 1'b0;
        $display("[%0d] port 2 lost FLUSH_ACK: FLUSH %0d cycles after the fault, repeated %0d cycles later with session %0d, rejoined %0d cycles after the timeout fault",
                 cycle, t_take - t_loss, t_retry - t_take, last_session[2], run_rise[2] - t_expiry);
        if (t_take < 0 || t_retry < 0)
            fail("FLUSH after the lost FLUSH_ACK never repeated", t_take, t_retry);
        if (t_retry - t_take < RETRY + 1 || t_retry - t_take > RETRY + 16)
            fail("FLUSH repeated away from its retry time", t_retry - t_take, RETRY);
        if (last_session[2] != lost_session + 8'd1)
            fail("repeated FLUSH without the next session", last_session[2], lost_session);
        if (flushes[2] != n_flushes + 1)
            fail("port 2 flush count", flushes[2], n_flushes + 1);
        if (!port_run[2] || run_rise[2] <= t_retry + ACK_DELAY)
            fail("port 2 did not rejoin on the answer to its repeated FLUSH", run_rise[2], t_retry);
        if (run_rise[2] - t_expiry > 3 * PERIOD + 100)
            fail("port 2 rejoined later than two frames after the timeout", run_rise[2] - t_expiry,
                 3 * PERIOD + 100);
        for (i = 0; i < 10; i = i + 1) begin
            arrive(1 + (i % 3), 64 + (i * 53) % 700, i % 2);
            wait_cycles(300);
        end
        report("lost FLUSH_ACK on port 2");

        // cutoff timer against sync loss
        cutoff_bad_sync(1, 400, 0, "early SYNC on port 1");
        cutoff_bad_sync(2, 0, 5, "wrong SYNC number on port 2");
        cutoff_stop_marker;

        // RESYNC during a resync, newest frame after a flush
        rs_case_flushing(1);
        rs_case_wait_ack(1);
        rs_case_acquire(1, -100);
        for (i = 0; i <= 8; i = i + 1)
            rs_case_acquire(1, i);
        report("RESYNC during a resync on port 1");
        nf_sweep;
        report("newest frame after a flush on port 3");

        // RESYNC while waiting for FLUSH_ACK, part way through a frame
        rs_case_dispatch(2, 1, "rescan, frame part dispatched");
        rs_case_dispatch(2, 0, "rescan, frame all dispatched");

        // drain
        wait_cycles(8 * PERIOD);
        report("drain");
        final_checks;
        $finish;
    end

    // ========================================================================
    // RESYNC during a resync, newest frame after a flush
    // ========================================================================
    localparam [2:0] FL_ACK_STATE  = 3'd6;
    localparam [2:0] FL_JOIN_STATE = 3'd7;
    localparam       RESYNC_WAIT   = 2700;

    // internal state of each port
    wire [2:0] port_fl_state      [0:3];
    wire [1:0] port_tracker_state [0:3];
    wire [8:0] port_disp_index    [0:3];
    wire [8:0] port_disp_fill     [0:3];
    wire [1:0] port_ds_state      [0:3];
    wire [3:0] port_credit_ok;

    for (genvar p_g = 0; p_g < 4; p_g = p_g + 1) begin : g_port_probe
        assign port_fl_state[p_g]      = dut.g_port[p_g].u_port.fl_state;
        assign port_tracker_state[p_g] = dut.g_port[p_g].u_port.u_tracker.state;
        assign port_disp_index[p_g]    = dut.g_port[p_g].u_port.disp_index;
        assign port_disp_fill[p_g]     = dut.g_port[p_g].u_port.fill[dut.g_port[p_g].u_port.disp_tag];
        assign port_ds_state[p_g]      = dut.g_port[p_g].u_port.ds_state;
        assign port_credit_ok[p_g]     = dut.g_port[p_g].u_port.credit_ok;
    end

    // ========================================================================
    // Flush scans and their restarts
    // ========================================================================
    localparam [2:0] FL_RUN_STATE     = 3'd0;
    localparam [2:0] FL_QUIESCE_STATE = 3'd1;
    localparam [2:0] FL_SCAN_STATE    = 3'd4;

    // A port sent back to FL_QUIESCE from FL_ACK or FL_JOIN scans again
    // before it runs, and release_ref checks every release of that scan.
    // Each scan keeps the dispatch index and fill it started from.
    integer   scan_starts   [0:3];
    integer   scan_index    [0:3];
    integer   scan_fill     [0:3];
    integer   scan_releases [0:3];
    integer   ack_restarts  [0:3];
    reg [2:0] fl_last       [0:3];
    integer   p_n;

    initial for (p_n = 0; p_n < 4; p_n = p_n + 1) begin
        scan_starts[p_n]   = 0;
        scan_index[p_n]    = 0;
        scan_fill[p_n]     = 0;
        scan_releases[p_n] = 0;
        ack_restarts[p_n]  = 0;
        fl_last[p_n]       = FL_RUN_STATE;
    end

    always @(posedge clk_core) begin
        for (p_n = 0; p_n < 4; p_n = p_n + 1) begin
            if (rst_core) begin
                rescan[p_n] = 1'b0;
            end else begin
                if (port_fl_state[p_n] == FL_QUIESCE_STATE &&
                    (fl_last[p_n] == FL_ACK_STATE || fl_last[p_n] == FL_JOIN_STATE)) begin
                    rescan[p_n] = 1'b1;
                    if (fl_last[p_n] == FL_ACK_STATE)
                        ack_restarts[p_n] = ack_restarts[p_n] + 1;
                end
                if (port_fl_state[p_n] == FL_RUN_STATE)
                    rescan[p_n] = 1'b0;
                if (port_fl_state[p_n] == FL_SCAN_STATE && fl_last[p_n] != FL_SCAN_STATE) begin
                    scan_starts[p_n]   = scan_starts[p_n] + 1;
                    scan_index[p_n]    = port_disp_index[p_n];
                    scan_fill[p_n]     = port_disp_fill[p_n];
                    scan_releases[p_n] = 0;
                end
                if (rel_valid[p_n] && rel_ready[p_n])
                    scan_releases[p_n] = scan_releases[p_n] + 1;
            end
            fl_last[p_n] = port_fl_state[p_n];
        end
    end

    // The register pulse reaches the port directly and, a cycle later, as a
    // link fault, as the core's port status passes it on.
    task rs_write(input integer p);
        begin
            resync[p] = 1'b1;
            @(negedge clk_core);
            resync[p] = 1'b0;
            link_fault[p] = 1'b1;
            @(negedge clk_core);
            link_fault[p] = 1'b0;
        end
    endtask

    task rs_wait_takes(input integer p, input integer n, input integer limit);
        integer t;
        begin
            t = cycle;
            while (flush_takes[p] < n && cycle - t < limit)
                @(negedge clk_core);
        end
    endtask

    task rs_wait_run(input integer p, input integer limit);
        integer t;
        begin
            t = cycle;
            while (!port_run[p] && cycle - t < limit)
                @(negedge clk_core);
            // run_rise is taken on the same edge
            wait_cycles(2);
        end
    endtask

    // A second RESYNC while the answer to the first FLUSH is outstanding
    // must send FLUSH with the next session at once, and the port must wait
    // for that FLUSH's answer, ignoring a late one of the old session.
    task rs_case_wait_ack(input integer p);
        integer n0;
        integer s0;
        integer t1;
        integer t2;
        begin
            wait_cycles(PERIOD);
            n0 = flush_takes[p];
            ack_lose[p] = 1'b1;
            rs_write(p);
            rs_wait_takes(p, n0 + 1, 4 * PERIOD);
            s0 = last_session[p];
            wait_cycles(200);
            if (port_fl_state[p] != FL_ACK_STATE)
                fail("RESYNC case: port not waiting for FLUSH_ACK", p, port_fl_state[p]);
            rs_write(p);
            t1 = cycle;
            rs_wait_takes(p, n0 + 2, RESYNC_WAIT);
            t2 = flush_take[p];
            $display("[%0d] port %0d RESYNC while waiting for FLUSH_ACK: FLUSHes %0d, session %0d then %0d, %0d cycles after the second RESYNC",
                     cycle, p, flush_takes[p] - n0, s0, last_session[p], t2 - t1);
            if (flush_takes[p] != n0 + 2) begin
                fail("no FLUSH after a RESYNC while waiting for FLUSH_ACK", p, flush_takes[p] - n0);
            end else begin
                if (last_session[p] != s0 + 8'd1)
                    fail("FLUSH after the second RESYNC without the next session", last_session[p], s0);
                stale_session[p] = s0;
                stale_time[p] = t2 + ACK_DELAY / 2;
                while (cycle < t2 + ACK_DELAY - 2)
                    @(negedge clk_core);
                if (port_fl_state[p] != FL_ACK_STATE || port_credits[p*16 +: 16] != 16'd0)
                    fail("answer to the FLUSH before the second RESYNC taken", port_fl_state[p],
                         port_credits[p*16 +: 16]);
            end
            rs_wait_run(p, 2 * RETRY);
            if (!port_run[p] || run_rise[p] - t1 > 8 * PERIOD)
                fail("port did not resume within eight frames of the second RESYNC", p, run_rise[p] - t1);
            else if (flush_takes[p] == n0 + 2 && run_rise[p] <= t2 + ACK_DELAY)
                fail("port rejoined before the answer to its last FLUSH", run_rise[p], t2);
        end
    endtask

    // A second RESYNC after the answer, while the port acquires sync, and at
    // steps after the SYNC that brings its tracker back in sync, so that a
    // join can be under way. The port must flush again with the next session.
    task rs_case_acquire(input integer p, input integer delay);
        integer t0;
        integer n0;
        integer s0;
        integer t1;
        integer t;
        begin
            wait_cycles(PERIOD);
            n0 = flush_takes[p];
            rs_write(p);
            rs_wait_takes(p, n0 + 1, 4 * PERIOD);
            s0 = last_session[p];
            t = cycle;
            if (delay < 0) begin
                while (port_fl_state[p] != FL_JOIN_STATE && cycle - t < PERIOD)
                    @(negedge clk_core);
                wait_cycles(-delay);
            end else begin
                while (!(port_fl_state[p] == FL_JOIN_STATE && port_tracker_state[p] == 2'd1 && sync_valid[p]) &&
                       cycle - t < 4 * PERIOD)
                    @(negedge clk_core);
                wait_cycles(delay);
            end
            if (delay < 0 && port_fl_state[p] != FL_JOIN_STATE)
                fail("RESYNC case: port not acquiring sync", p, port_fl_state[p]);
            t0 = run_rise[p];
            rs_write(p);
            t1 = cycle;
            rs_wait_takes(p, n0 + 2, RESYNC_WAIT);
            $display("[%0d] port %0d RESYNC while acquiring sync (%0d): FLUSHes %0d, session %0d then %0d, %0d cycles after the second RESYNC, %0s",
                     cycle, p, delay, flush_takes[p] - n0, s0, last_session[p], flush_take[p] - t1,
                     (run_rise[p] != t0) ? "joined first" : "restarted from the join");
            if (flush_takes[p] != n0 + 2)
                fail("no FLUSH after a RESYNC while acquiring sync", p, delay);
            else if (last_session[p] != s0 + 8'd1)
                fail("FLUSH after the second RESYNC without the next session", last_session[p], s0);
            rs_wait_run(p, 2 * RETRY);
            if (!port_run[p] || run_rise[p] - t1 > 8 * PERIOD)
                fail("port did not resume within eight frames of the second RESYNC", p, run_rise[p] - t1);
        end
    endtask

    // Port p is part way through its dispatch frame when RESYNC is written.
    // The MAC answers FLUSH only after ACK_SLOW cycles (30 us), and a second
    // RESYNC lands in that wait, so the port scans its lists again before it
    // rejoins. With held set, credits run out after five of seven copies.
    // Otherwise all four copies have left and the frame's map is still due.
    localparam ACK_SLOW = 2700;

    task rs_case_dispatch(input integer p, input integer held, input [8*32-1:0] name);
        integer count;
        integer n0;
        integer s0;
        integer t;
        integer t1;
        integer t_take;
        integer t_take2;
        integer t_stale;
        integer starts0;
        integer restarts0;
        integer first_index;
        integer first_fill;
        integer first_releases;
        integer id0;
        integer i;
        begin
            set_group(11, p == 0, p == 1, p == 2, p == 3);
            count = held ? 7 : 4;
            wait_cycles(2 * PERIOD);
            if (held) begin
                t = cycle;
                while (port_credits[p*16 +: 16] != CREDITS && cycle - t < PERIOD)
                    @(negedge clk_core);
                cr_hold[p] = 1'b1;
            end

            // one frame of copies, booked just after a cutoff
            wait_before_cutoff(0);
            wait_cycles(20);
            for (i = 0; i < count; i = i + 1)
                arrive(11, held ? 1518 : 200, 1);
            t = cycle;
            while (!(port_disp_fill[p] == count && port_disp_index[p] != 0 && !cp_valid[p] &&
                     (held ? (port_ds_state[p] == 2'd2 && !port_credit_ok[p])
                           : (port_ds_state[p] == 2'd0 && port_disp_index[p] == count))) &&
                   cycle - t < PERIOD)
                @(negedge clk_core);

            // first RESYNC, and the FLUSH that it gives
            n0        = flush_takes[p];
            starts0   = scan_starts[p];
            restarts0 = ack_restarts[p];
            ack_delay[p] = ACK_SLOW;
            rs_write(p);
            rs_wait_takes(p, n0 + 1, 4 * PERIOD);
            t_take         = flush_take[p];
            s0             = last_session[p];
            first_index    = scan_index[p];
            first_fill     = scan_fill[p];
            first_releases = scan_releases[p];
            cr_hold[p] = 1'b0;

            // The answer to that FLUSH comes after the restart, so the link
            // model sends it as a stale answer of the old session.
            t_stale = fa_time[p];
            if (t_stale >= 0) begin
                stale_session[p] = s0;
                stale_time[p]    = t_stale;
                fa_time[p]       = -1;
            end

            // second RESYNC while the port waits for FLUSH_ACK
            wait_cycles(200);
            if (port_fl_state[p] != FL_ACK_STATE)
                fail("rescan case: port not waiting for FLUSH_ACK", p, port_fl_state[p]);
            rs_write(p);
            t1 = cycle;
            rs_wait_takes(p, n0 + 2, 4 * PERIOD);
            t_take2 = flush_take[p];
            $display("[%0d] port %0d first scan from dispatch index %0d of %0d, %0d release(s), FLUSH session %0d, second RESYNC %0d cycles after it, %0d restart(s) from FL_ACK, second scan from index %0d, %0d release(s), FLUSH session %0d %0d cycles after the second RESYNC",
                     cycle, p, first_index, first_fill, first_releases, s0, t1 - t_take, ack_restarts[p] - restarts0,
                     scan_index[p], scan_releases[p], last_session[p], t_take2 - t1);

            // the scenario must reach its window
            if (flush_takes[p] < n0 + 1 || first_index == 0 ||
                (held ? first_index >= first_fill : first_index != first_fill))
                fail("rescan case: first scan not started part way through the frame", first_index, first_fill);
            if (first_releases != first_fill - first_index)
                fail("rescan case: first scan released other than the undispatched handles", first_releases,
                     first_fill - first_index);
            if (ack_restarts[p] != restarts0 + 1 || scan_starts[p] != starts0 + 2)
                fail("rescan case: no second scan after a restart from FL_ACK", ack_restarts[p] - restarts0,
                     scan_starts[p] - starts0);
            if (flush_takes[p] != n0 + 2 || last_session[p] != s0 + 8'd1)
                fail("rescan case: no FLUSH with the next session after the restart", flush_takes[p] - n0,
                     last_session[p]);

            // stale answer ignored, rejoin on the answer to the last FLUSH
            while (t_stale >= 0 && cycle < t_stale + 2)
                @(negedge clk_core);
            if (port_fl_state[p] == FL_JOIN_STATE || port_fl_state[p] == FL_RUN_STATE ||
                port_credits[p*16 +: 16] != 16'd0)
                fail("rescan case: answer to the FLUSH before the restart taken", port_fl_state[p],
                     port_credits[p*16 +: 16]);
            rs_wait_run(p, 8 * PERIOD);
            ack_delay[p] = ACK_DELAY;
            if (!port_run[p] || run_rise[p] - t1 > 8 * PERIOD)
                fail("rescan case: port did not resume within eight frames of the second RESYNC", p,
                     run_rise[p] - t1);
            else if (run_rise[p] <= t_take2 + ACK_SLOW || flush_takes[p] != n0 + 2)
                fail("rescan case: port rejoined other than on the answer to its last FLUSH", run_rise[p] - t_take2,
                     flush_takes[p] - n0);

            // the port sends again
            id0 = npkt;
            for (i = 0; i < 4; i = i + 1) begin
                arrive(11, 300, 0);
                wait_cycles(300);
            end
            wait_cycles(2 * PERIOD);
            for (i = id0; i < npkt; i = i + 1)
                if (pkt_state[i] != 1 || pkt_copies[i][p] != 1)
                    fail("rescan case: no copy after the rejoin", i, p);
            $display("[%0d] port %0d rejoined %0d cycles after the second RESYNC, session %0d, %0d of %0d packets sent since",
                     cycle, p, run_rise[p] - t1, last_session[p], pkt_copies[id0][p] + pkt_copies[id0 + 1][p] +
                     pkt_copies[id0 + 2][p] + pkt_copies[id0 + 3][p], npkt - id0);
            report(name);
        end
    endtask

    // Two RESYNCs before the FLUSH is taken give one FLUSH.
    task rs_case_flushing(input integer p);
        integer n0;
        integer s0;
        begin
            wait_cycles(PERIOD);
            n0 = flush_takes[p];
            s0 = last_session[p];
            rs_write(p);
            wait_cycles(2);
            rs_write(p);
            rs_wait_takes(p, n0 + 1, 4 * PERIOD);
            wait_cycles(600);
            $display("[%0d] port %0d two RESYNCs while flushing: FLUSHes %0d, session %0d then %0d",
                     cycle, p, flush_takes[p] - n0, s0, last_session[p]);
            if (flush_takes[p] != n0 + 1 || last_session[p] != s0 + 8'd1)
                fail("two RESYNCs before the FLUSH did not give one FLUSH", flush_takes[p] - n0, last_session[p]);
            rs_wait_run(p, 8 * PERIOD);
            if (!port_run[p])
                fail("port did not resume after two RESYNCs", p, 0);
        end
    endtask

    // Port 3 leaves with its link fault held, as with ENABLE low, at steps
    // around a booking that has it as member, and once long after every copy
    // has left. With its bookings flushed the port must show no newest
    // frame, or the lane refuses an ARM with S = 0 as ARM_LATE.
    task nf_case(input integer delay);
        integer late_before;
        integer t;
        begin
            wait_cycles(100);
            late_before = late_handles;
            arrive(10, 200, 0);
            wait_cycles(delay);
            link_fault[3] = 1'b1;
            t = cycle;
            while (port_fl_state[3] != FL_JOIN_STATE && cycle - t < 4 * PERIOD)
                @(negedge clk_core);
            wait_cycles(4);
            $display("[%0d] port 3 down %0d cycles after its booking, %0d handle(s) after it left, newest frame valid %0d, lane view %0d",
                     cycle, delay, late_handles - late_before, newest_valid[3], newest_lane_valid[3]);
            if (port_fl_state[3] != FL_JOIN_STATE || !flushed[3])
                fail("port 3 did not flush while down", delay, port_fl_state[3]);
            if (newest_valid[3] || newest_lane_valid[3])
                fail("newest frame still valid after the port flushed", delay, frame_offset(newest_frame[3*48 +: 48]));
            wait_cycles(PERIOD);
            if (newest_valid[3])
                fail("newest frame valid on a port that is down", delay, 0);
            link_fault[3] = 1'b0;
            rs_wait_run(3, 8 * PERIOD);
            if (!port_run[3])
                fail("port 3 did not rejoin after being down", delay, 0);
        end
    endtask

    task nf_sweep;
        integer d;
        integer late_start;
        begin
            late_start = late_handles;
            wait_cycles(2 * PERIOD);
            for (d = 6; d <= 12; d = d + 1)
                nf_case(d);
            if (late_handles == late_start)
                fail("newest frame sweep booked no port after it left", 0, 0);
            nf_case(3 * PERIOD);
        end
    endtask

    // ========================================================================
    // End of test
    // ========================================================================
    task final_checks;
        integer id;
        integer p;
        integer busy;
        begin
            for (id = 0; id < npkt; id = id + 1) begin
                if (pkt_state[id] == 0)
                    fail("packet never booked or dropped", id, 0);
                if (pkt_state[id] == 1) begin
                    if (pkt_decs[id] != pkt_refs[id])
                        fail("slot references not returned", id, pkt_decs[id]);
                    for (p = 0; p < 4; p = p + 1) begin
                        if (pkt_member[id][p] && !pkt_flushed[id][p] &&
                            pkt_copies[id][p] != grp_count[pkt_group[id]][p])
                            fail("copies missing on a port", id, p);
                        if (!pkt_member[id][p] && pkt_copies[id][p] != 0)
                            fail("copies on a port that was not booked", id, p);
                    end
                end
                checks = checks + 1;
            end
            busy = 0;
            for (id = 0; id < 2048; id = id + 1)
                busy = busy + slot_busy[id];
            if (busy != 0)
                fail("slots still held after drain", busy, 0);
            if (drops_seen != drops_expected)
                fail("drop count", drops_seen, drops_expected);
            if (pend_valid != 4'h0)
                fail("copies still pending after drain", pend_valid, 0);
            for (p = 0; p < 4; p = p + 1)
                if (!port_run[p] || !map_expect_valid[p] || map_expect[p] !== common_closed_frame + 48'd1)
                    fail("port has not sent the map of the last closed frame", p,
                         frame_offset(common_closed_frame));
            for (p = 0; p < 4; p = p + 1)
                $display("port %0d: maps %0d, flushes %0d, worst map margin %0d cycles, newest frame ahead of its first copy by %0d cycles",
                         p, maps_sent[p], flushes[p], worst_margin[p], newest_margin[p]);
            $display("map words %0d, gaps %0d, copies whose ONU entry changed after the walk %0d",
                     map_words_total, map_gaps, fields_changed);
            if (fields_changed == 0)
                fail("no copy saw an ONU entry rewritten after its walk", 0, 0);
            $display("drops %0d (model %0d), releases %0d, credit waits %0d, cutoffs %0d, model comparisons skipped %0d, checks %0d",
                     drops_seen, drops_expected, releases, credit_waits, cutoffs_checked, model_skipped, checks);
            if (errors == 0)
                $display("SCHED TB PASS");
            else
                $display("SCHED TB FAIL: %0d errors", errors);
        end
    endtask

    initial begin
        #(600000 * 11.11);
        $display("ERROR: time-out");
        $display("SCHED TB FAIL: time-out");
        $finish;
    end

endmodule
