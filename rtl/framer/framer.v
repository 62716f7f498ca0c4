// ============================================================================
// framer.v : VLAN rewrite, FCS and XGEM framing, one port
// ============================================================================

module framer #(
    parameter DESC_LOG2 = 3,
    parameter RING_LOG2 = 4,
    parameter BEAT_LOG2 = 4
) (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         flush,

    // copy requests from the port scheduler
    input  wire         cp_valid,
    output wire         cp_ready,
    input  wire [10:0]  cp_slot,
    input  wire [10:0]  cp_len,
    input  wire         cp_tagged,
    input  wire [7:0]   cp_onu,
    input  wire [15:0]  cp_gem_port,
    input  wire [11:0]  cp_vid,
    input  wire [2:0]   cp_pcp,
    input  wire [47:0]  cp_frame,
    input  wire [15:0]  cp_seq,
    input  wire [10:0]  cp_bytes,
    input  wire         cp_first,
    input  wire         cp_last,

    // packet reads from the buffer manager
    output wire         rd_req_valid,
    input  wire         rd_req_ready,
    output wire [10:0]  rd_req_slot,
    output wire [10:0]  rd_req_len,
    input  wire         rd_valid,
    output reg          rd_ready,
    input  wire [63:0]  rd_data,
    input  wire         rd_eop,

    // slot reference release
    output wire         rel_valid,
    input  wire         rel_ready,
    output wire [10:0]  rel_slot,

    // cipher lane
    output wire         creq_valid,
    input  wire         creq_ready,
    output wire [7:0]   creq_onu,
    output wire [47:0]  creq_frame,
    output wire [15:0]  creq_gem_port,
    output wire [15:0]  creq_sequence,
    output wire [10:0]  creq_length,
    input  wire         key_index_valid,
    output wire         key_index_ready,
    input  wire [1:0]   key_index,
    input  wire         ks_valid,
    output wire         ks_ready,
    input  wire [127:0] ks_data,
    input  wire         ks_last,

    // copy bytes to the link
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg          out_sop,
    output reg          out_eop,
    output reg  [2:0]   out_mty,
    output reg  [7:0]   out_frame_tag,
    output reg  [15:0]  out_sequence,
    output reg  [10:0]  out_copy_bytes,

    // status
    output wire         held_valid,
    output wire [47:0]  held_frame,
    output wire         idle,
    output reg          ks_error
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam [31:0] FCS_POLY = 32'hEDB88320;
    localparam [11:0] HEC_POLY = 12'h539;

    function [31:0] crc_step64;
        input [31:0] crc;
        input [63:0] data;
        integer i, j;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1) begin
                c = c ^ {24'd0, data[63 - 8 * i -: 8]};
                for (j = 0; j < 8; j = j + 1)
                    c = c[0] ? ((c >> 1) ^ FCS_POLY) : (c >> 1);
            end
            crc_step64 = c;
        end
    endfunction

    function [12:0] xgem_hec;
        input [50:0] protect;
        integer i;
        reg [11:0] r;
        reg        feedback;
        begin
            r = 12'd0;
            for (i = 50; i >= 0; i = i - 1) begin
                feedback = r[11] ^ protect[i];
                r = {r[10:0], 1'b0} ^ (feedback ? HEC_POLY : 12'd0);
            end
            xgem_hec = {r, ^{protect, r}};
        end
    endfunction

    // The CRC and HEC are linear, so each output bit is kept as the row of
    // input bits that it is the XOR of. A row reduces to a shallow tree,
    // where the bit-serial form would map to a chain of some fifteen LUTs.
    function [2047:0] crc_data_rows;
        input [31:0] start;
        integer i, j;
        reg [31:0] column;
        begin
            crc_data_rows = 2048'd0;
            for (j = 0; j < 64; j = j + 1) begin
                column = crc_step64(start, 64'd1 << j);
                for (i = 0; i < 32; i = i + 1)
                    crc_data_rows[64 * i + j] = column[i];
            end
        end
    endfunction

    function [1023:0] crc_state_rows;
        input [63:0] data;
        integer i, j;
        reg [31:0] column;
        begin
            crc_state_rows = 1024'd0;
            for (j = 0; j < 32; j = j + 1) begin
                column = crc_step64(32'd1 << j, data);
                for (i = 0; i < 32; i = i + 1)
                    crc_state_rows[32 * i + j] = column[i];
            end
        end
    endfunction

    // The register starts k zero bytes early, so the last body byte always
    // ends a 64-bit word. Its preset is the value that k zero bytes take to
    // all ones, found by running the register backwards. The table holds
    // the state after the first word has been applied to that preset.
    function [255:0] crc_first_states;
        input [31:0] start;
        integer k, n;
        reg [31:0] c;
        begin
            crc_first_states = 256'd0;
            for (k = 0; k < 8; k = k + 1) begin
                c = start;
                for (n = 0; n < 8 * k; n = n + 1)
                    c = c[31] ? (((c ^ FCS_POLY) << 1) | 32'd1) : (c << 1);
                crc_first_states[32 * k +: 32] = crc_step64(c, 64'd0);
            end
        end
    endfunction

    function [662:0] hec_rows;
        input [50:0] base;
        integer i, j;
        reg [12:0] column;
        begin
            hec_rows = 663'd0;
            for (j = 0; j < 51; j = j + 1) begin
                column = xgem_hec(base ^ (51'd1 << j));
                for (i = 0; i < 13; i = i + 1)
                    hec_rows[51 * i + j] = column[i];
            end
        end
    endfunction

    localparam [2047:0] CRC_DATA_ROWS  = crc_data_rows(32'd0);
    localparam [1023:0] CRC_STATE_ROWS = crc_state_rows(64'd0);
    localparam [255:0]  CRC_FIRST      = crc_first_states(32'hFFFFFFFF);
    localparam [662:0]  HEC_ROWS       = hec_rows(51'd0);

    // a key index is added to a finished header by XOR
    localparam [63:0] KEY_INDEX_01 = {14'd0, 2'b01, 35'd0, xgem_hec({14'd0, 2'b01, 35'd0})};
    localparam [63:0] KEY_INDEX_10 = {14'd0, 2'b10, 35'd0, xgem_hec({14'd0, 2'b10, 35'd0})};

    // ========================================================================
    // Copy request intake
    // ========================================================================
    wire cp_take;

    // lengths of the copy
    wire [10:0] out_len  = cp_len + (cp_tagged ? 11'd4 : 11'd8);
    wire [10:0] body_end = cp_len + (cp_tagged ? 11'h7FF : 11'd3);
    wire [10:0] copy_end = cp_len + (cp_tagged ? 11'd3 : 11'd7);

    // descriptor queue for the sequencer
    localparam DESC_W = 1 + 16 + 11 + 16 + 8 + 8 + 3 + 3 + 8 + 16 + 11 + 1;

    reg  [DESC_W-1:0]  desc_mem [0:(1<<DESC_LOG2)-1];
    reg  [DESC_LOG2:0] desc_wr;
    reg  [DESC_LOG2:0] desc_rd;
    wire [DESC_W-1:0]  desc_head = desc_mem[desc_rd[DESC_LOG2-1:0]];

    always @(posedge clk_core) begin
        if (cp_take)
            desc_mem[desc_wr[DESC_LOG2-1:0]] <= {
                cp_tagged, cp_pcp, 1'b0, cp_vid, out_len, cp_gem_port,
                body_end, copy_end,
                cp_frame[7:0], cp_seq, cp_bytes, cp_last};
    end

    wire        head_tagged    = desc_head[DESC_W-1];
    wire [15:0] head_tci       = desc_head[DESC_W-2 -: 16];
    wire [10:0] head_out_len   = desc_head[DESC_W-18 -: 11];
    wire [15:0] head_gem_port  = desc_head[DESC_W-29 -: 16];
    wire [7:0]  head_body_last = desc_head[DESC_W-45 -: 8];
    wire [2:0]  head_body_lane = desc_head[DESC_W-53 -: 3];
    wire [7:0]  head_beat_last = desc_head[DESC_W-56 -: 8];
    wire [2:0]  head_mty       = ~desc_head[DESC_W-64 -: 3];
    wire [34:0] head_sideband  = desc_head[35:1];
    wire        head_last      = desc_head[0];

    // cipher requests, issued ahead of the sequencer
    localparam CREQ_W = 8 + 48 + 16 + 16 + 11;

    reg  [CREQ_W-1:0]  creq_mem [0:(1<<DESC_LOG2)-1];
    reg  [DESC_LOG2:0] creq_wr;
    reg  [DESC_LOG2:0] creq_rd;
    wire [CREQ_W-1:0]  creq_head = creq_mem[creq_rd[DESC_LOG2-1:0]];

    always @(posedge clk_core) begin
        if (cp_take)
            creq_mem[creq_wr[DESC_LOG2-1:0]] <= {cp_onu, cp_frame, cp_gem_port, cp_seq, out_len};
    end

    assign creq_valid    = (creq_wr != creq_rd) && !flush;
    assign creq_onu      = creq_head[CREQ_W-1 -: 8];
    assign creq_frame    = creq_head[CREQ_W-9 -: 48];
    assign creq_gem_port = creq_head[CREQ_W-57 -: 16];
    assign creq_sequence = creq_head[CREQ_W-73 -: 16];
    assign creq_length   = creq_head[10:0];

    assign held_valid = (creq_wr != creq_rd);
    assign held_frame = creq_frame;

    // packet ring, one entry per packet from its first copy to its release
    reg  [21:0]        ring_mem [0:(1<<RING_LOG2)-1];
    reg  [RING_LOG2:0] ring_wr;
    reg  [RING_LOG2:0] ring_load;
    reg  [RING_LOG2:0] ring_done;
    reg  [RING_LOG2:0] ring_rel;

    always @(posedge clk_core) begin
        if (cp_take && cp_first)
            ring_mem[ring_wr[RING_LOG2-1:0]] <= {cp_slot, cp_len};
    end

    wire desc_full = (desc_wr[DESC_LOG2] != desc_rd[DESC_LOG2]) &&
                     (desc_wr[DESC_LOG2-1:0] == desc_rd[DESC_LOG2-1:0]);
    wire creq_full = (creq_wr[DESC_LOG2] != creq_rd[DESC_LOG2]) &&
                     (creq_wr[DESC_LOG2-1:0] == creq_rd[DESC_LOG2-1:0]);
    wire ring_full = (ring_wr[RING_LOG2] != ring_rel[RING_LOG2]) &&
                     (ring_wr[RING_LOG2-1:0] == ring_rel[RING_LOG2-1:0]);

    reg accepting;
    assign cp_ready = accepting && !flush && !desc_full && !creq_full && !ring_full;
    assign cp_take  = cp_valid && cp_ready;

    wire creq_take = creq_valid && creq_ready;

    // ========================================================================
    // Replay buffer load
    // ========================================================================
    reg        loading;
    reg        discard;
    reg        load_entry;
    reg  [7:0] fill0, fill1;
    reg        full0, full1;

    wire [21:0]        load_head  = ring_mem[ring_load[RING_LOG2-1:0]];
    wire [RING_LOG2:0] load_ahead = ring_load - ring_done;

    assign rd_req_valid = (ring_load != ring_wr) && (load_ahead < 2) && !loading && !flush;
    assign rd_req_slot  = load_head[21:11];
    assign rd_req_len   = load_head[10:0];

    wire load_start = rd_req_valid && rd_req_ready;
    wire load_beat  = rd_valid && rd_ready && loading;
    wire load_write = load_beat && !discard;
    wire [7:0] load_fill = load_entry ? fill1 : fill0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            rd_ready   <= 1'b0;
            loading    <= 1'b0;
            discard    <= 1'b0;
            load_entry <= 1'b0;
            fill0      <= 8'd0;
            fill1      <= 8'd0;
            full0      <= 1'b0;
            full1      <= 1'b0;
        end else begin
            rd_ready <= 1'b1;

            if (load_start) begin
                loading    <= 1'b1;
                load_entry <= ring_load[0];
                if (ring_load[0]) begin
                    fill1 <= 8'd0;
                    full1 <= 1'b0;
                end else begin
                    fill0 <= 8'd0;
                    full0 <= 1'b0;
                end
            end

            if (load_write) begin
                if (load_entry)
                    fill1 <= fill1 + 8'd1;
                else
                    fill0 <= fill0 + 8'd1;
                if (rd_eop) begin
                    if (load_entry)
                        full1 <= 1'b1;
                    else
                        full0 <= 1'b1;
                end
            end

            if (load_beat && rd_eop) begin
                loading <= 1'b0;
                discard <= 1'b0;
            end

            // a read in progress is drained and dropped
            if (flush) begin
                full0   <= 1'b0;
                full1   <= 1'b0;
                discard <= loading && !(load_beat && rd_eop);
            end
        end
    end

    wire [63:0] replay_data;
    wire        seq_read;
    wire [8:0]  seq_read_addr;

    ram_sdp #(
        .WIDTH      (64),
        .DEPTH_LOG2 (9),
        .OUTREG     (1)
    ) u_replay (
        .clk     (clk_core),
        .wr_en   (load_write),
        .wr_addr ({load_entry, load_fill}),
        .wr_data (rd_data),
        .rd_en   (seq_read),
        .rd_addr (seq_read_addr),
        .rd_data (replay_data)
    );

    // ========================================================================
    // Beat sequencer
    // ========================================================================
    reg        seq_payload;
    reg  [7:0] seq_beat;
    reg  [BEAT_LOG2:0] room;

    // head fields of the copy in progress, held from its header beat
    reg  [7:0] copy_body_last;
    reg  [7:0] copy_beat_last;
    reg        copy_last;

    // Every term of seq_go is a register computed one cycle ahead, so the
    // enables of desc_rd and ring_done are three LUTs from registers and the
    // flush. The queue RAM read and the beat and fill compares only reach
    // D inputs.
    reg        seq_body;
    reg        seq_tail;
    reg        seq_final;
    reg        seq_fed;
    reg        desc_any;
    reg        entry_loaded;
    reg        room_any;

    wire       seq_entry  = ring_done[0];
    wire [7:0] entry_fill = seq_entry ? fill1 : fill0;
    wire       entry_full = seq_entry ? full1 : full0;

    wire seq_can;
    wire seq_go;
    wire seq_end;
    wire seq_done;

    framer_go u_go (
        .desc_any   (desc_any),
        .room_any   (room_any),
        .fed        (seq_fed),
        .flush      (flush),
        .final_beat (seq_final),
        .last_copy  (copy_last),
        .can        (seq_can),
        .go         (seq_go),
        .beat_end   (seq_end),
        .copy_done  (seq_done)
    );

    assign seq_read      = seq_go && seq_body;
    assign seq_read_addr = {seq_entry, seq_beat};

    // Next beat, beat_next is always seq_beat + 1. The terms for seq_fed
    // are taken from seq_can, and reset and flush override them at the end,
    // because the flush comes from the port scheduler.
    reg  [7:0] beat_next;
    wire       head_go  = seq_go && !seq_payload;
    wire       head_can = seq_can && !seq_payload;
    wire       body_can = seq_can && seq_payload;
    wire       seq_stop = rst_core || flush;

    wire body_step = head_can ? 1'b1 :
                     body_can ? seq_body && !seq_tail && !seq_final : seq_body;

    // Data for the next beat, entry_fill > seq_beat after this cycle's
    // write and step. The six compares are made in parallel, so the step
    // and a write only select among them, and fill + 1 > beat is taken as
    // fill >= beat with fill below 255. The result matters only in a
    // payload beat, where the entry stays and its load never restarts.
    wire write_here = rd_ready && loading && !discard && (load_entry == seq_entry);
    wire fill_top   = (entry_fill == 8'hFF);

    wire ahead_zero     = (entry_fill != 8'd0);
    wire ahead_zero_inc = !fill_top;
    wire ahead_next     = (entry_fill > beat_next);
    wire ahead_next_inc = (entry_fill >= beat_next) && !fill_top;
    wire ahead_hold     = (entry_fill > seq_beat);
    wire ahead_hold_inc = (entry_fill >= seq_beat) && !fill_top;

    wire ahead_then     = head_can ? ahead_zero     : body_can ? ahead_next     : ahead_hold;
    wire ahead_then_inc = head_can ? ahead_zero_inc : body_can ? ahead_next_inc : ahead_hold_inc;

    // a read beat only picks one of three results
    wire fed_idle  = !body_step || (entry_loaded && (entry_full || ahead_then));
    wire fed_write = !body_step || (entry_loaded && (entry_full || ahead_then_inc));
    wire fed_last  = !body_step || entry_loaded;
    wire fed_next;

    framer_pick u_pick (
        .stop      (seq_stop),
        .valid     (rd_valid),
        .here      (write_here),
        .last      (rd_eop),
        .fed_idle  (fed_idle),
        .fed_write (fed_write),
        .fed_last  (fed_last),
        .fed       (fed_next)
    );

    always @(posedge clk_core) begin
        seq_body <= body_step && !seq_stop;
        seq_fed  <= fed_next;

        if (seq_stop) begin
            seq_payload <= 1'b0;
            seq_beat    <= 8'd0;
            beat_next   <= 8'd1;
            seq_tail    <= 1'b0;
            seq_final   <= 1'b0;
        end else if (seq_go) begin
            seq_payload <= !seq_final;
            seq_beat    <= seq_payload ? beat_next : 8'd0;
            beat_next   <= seq_payload ? beat_next + 8'd1 : 8'd1;

            if (!seq_payload) begin
                seq_tail  <= (head_body_last == 8'd0);
                seq_final <= (head_beat_last == 8'd0);
            end else if (seq_final) begin
                seq_tail  <= 1'b0;
                seq_final <= 1'b0;
            end else begin
                seq_tail  <= (beat_next == copy_body_last);
                seq_final <= (beat_next == copy_beat_last);
            end
        end
    end

    // the head cannot change before the copy's last beat
    always @(posedge clk_core) begin
        if (head_go) begin
            copy_body_last <= head_body_last;
            copy_beat_last <= head_beat_last;
            copy_last      <= head_last;
        end
    end

    // ========================================================================
    // Queue pointers and release
    // ========================================================================
    assign rel_valid = (ring_rel != ring_done) && !discard;
    assign rel_slot  = ring_mem[ring_rel[RING_LOG2-1:0]][21:11];

    wire desc_many = (desc_wr != desc_rd + 1'b1);
    wire load_many = (load_ahead != 1);

    always @(posedge clk_core) begin
        if (rst_core) begin
            accepting <= 1'b0;
            desc_wr   <= 0;
            desc_rd   <= 0;
            creq_wr   <= 0;
            creq_rd   <= 0;
            ring_wr   <= 0;
            ring_load <= 0;
            ring_done <= 0;
            ring_rel  <= 0;

            desc_any     <= 1'b0;
            entry_loaded <= 1'b0;
        end else begin
            accepting <= 1'b1;

            if (cp_take) begin
                desc_wr <= desc_wr + 1'b1;
                creq_wr <= creq_wr + 1'b1;
            end
            if (cp_take && cp_first)
                ring_wr <= ring_wr + 1'b1;
            if (creq_take)
                creq_rd <= creq_rd + 1'b1;
            if (seq_end)
                desc_rd <= desc_rd + 1'b1;
            if (load_start)
                ring_load <= ring_load + 1'b1;
            if (seq_done)
                ring_done <= ring_done + 1'b1;
            if (rel_valid && rel_ready)
                ring_rel <= ring_rel + 1'b1;

            // desc_wr != desc_rd and ring_load != ring_done after the moves above
            if (cp_take && !seq_end)
                desc_any <= 1'b1;
            else if (seq_end && !cp_take)
                desc_any <= desc_many;
            if (load_start && !seq_done)
                entry_loaded <= 1'b1;
            else if (seq_done && !load_start)
                entry_loaded <= load_many;

            // every packet taken in is released, finished or not
            if (flush) begin
                desc_rd   <= desc_wr;
                creq_rd   <= creq_wr;
                ring_load <= ring_wr;
                ring_done <= ring_wr;

                desc_any     <= 1'b0;
                entry_loaded <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Pipeline control word
    // ========================================================================
    localparam C_HDR   = 0,
               C_FIRST = 1,
               C_TAGB  = 2,
               C_BODY  = 3,
               C_LASTB = 4,
               C_EOP   = 5,
               C_TAGD  = 6,
               C_KSPOP = 7,
               C_KSHLF = 8,
               C_SKIP  = 9,
               C_LANE  = 12,
               C_MTY   = 15,
               C_KEEP  = 18,
               C_TCI   = 26,
               C_SIDE  = 42,
               CTL_W   = 77;

    wire [CTL_W-1:0] seq_ctl;

    // seq_final stands in for seq_end, which it equals whenever a beat is issued
    assign seq_ctl[C_HDR]              = !seq_payload;
    assign seq_ctl[C_FIRST]            = seq_payload && (seq_beat == 8'd0);
    assign seq_ctl[C_TAGB]             = seq_payload && (seq_beat == 8'd1);
    assign seq_ctl[C_BODY]             = seq_body;
    assign seq_ctl[C_LASTB]            = seq_tail;
    assign seq_ctl[C_EOP]              = seq_final;
    assign seq_ctl[C_TAGD]             = head_tagged;
    assign seq_ctl[C_KSPOP]            = seq_payload && (seq_beat[0] || seq_final);
    assign seq_ctl[C_KSHLF]            = seq_beat[0];
    assign seq_ctl[C_SKIP +: 3]        = ~head_body_lane;
    assign seq_ctl[C_LANE +: 3]        = head_body_lane;
    assign seq_ctl[C_MTY +: 3]         = head_mty;
    assign seq_ctl[C_KEEP +: 8]        = seq_final ? (8'hFF << head_mty) : 8'hFF;
    assign seq_ctl[C_TCI +: 16]        = head_tci;
    assign seq_ctl[C_SIDE +: 35]       = head_sideband;

    // ========================================================================
    // Stage 1, header fields
    // ========================================================================
    reg              s1_valid;
    reg [CTL_W-1:0]  s1_ctl;
    reg [10:0]       s1_out_len;
    reg [15:0]       s1_gem_port;

    always @(posedge clk_core) begin
        s1_valid    <= seq_go && !rst_core && !flush;
        s1_ctl      <= seq_ctl;
        s1_out_len  <= head_out_len;
        s1_gem_port <= head_gem_port;
    end

    // ========================================================================
    // Stage 2, header with key index 00
    // ========================================================================
    reg              s2_valid;
    reg [CTL_W-1:0]  s2_ctl;
    reg [63:0]       s2_header;

    wire [50:0] s1_protect = {3'd0, s1_out_len, 2'b00, s1_gem_port, 18'd0, 1'b1};
    wire [12:0] s1_hec;

    genvar h;
    generate
        for (h = 0; h < 13; h = h + 1) begin : g_hec
            assign s1_hec[h] = ^(s1_protect & HEC_ROWS[51 * h +: 51]);
        end
    endgenerate

    always @(posedge clk_core) begin
        s2_valid  <= s1_valid && !rst_core && !flush;
        s2_ctl    <= s1_ctl;
        s2_header <= {s1_protect, s1_hec};
    end

    // ========================================================================
    // Stage 3, VLAN rewrite
    // ========================================================================
    reg              s3_valid;
    reg [CTL_W-1:0]  s3_ctl;
    reg [63:0]       s3_data;
    reg [31:0]       prev_input;

    wire [31:0] s2_tag = {16'h8100, s2_ctl[C_TCI +: 16]};
    reg  [63:0] s2_body;

    always @(*) begin
        if (s2_ctl[C_HDR])
            s2_body = s2_header;
        else if (!s2_ctl[C_BODY])
            s2_body = 64'd0;
        else if (s2_ctl[C_TAGB])
            s2_body = {replay_data[63:32], s2_tag};
        else if (s2_ctl[C_TAGD] || s2_ctl[C_FIRST])
            s2_body = replay_data;
        else
            s2_body = {prev_input, replay_data[63:32]};
    end

    always @(posedge clk_core) begin
        s3_valid <= s2_valid && !rst_core && !flush;
        s3_ctl   <= s2_ctl;
        s3_data  <= s2_body;
        if (s2_valid && s2_ctl[C_BODY])
            prev_input <= replay_data[31:0];
    end

    // ========================================================================
    // Stage 4, CRC word alignment
    // ========================================================================
    reg              s4_valid;
    reg [CTL_W-1:0]  s4_ctl;
    reg [63:0]       s4_data;
    reg [63:0]       s4_crc_word;
    reg [55:0]       prev_body;

    wire [119:0] s3_pair = {s3_ctl[C_FIRST] ? 56'd0 : prev_body, s3_data};
    wire [2:0]   s3_skip     = s3_ctl[C_SKIP +: 3];
    wire [87:0]  s3_shift4   = s3_skip[2] ? s3_pair[119:32] : s3_pair[87:0];
    wire [71:0]  s3_shift2   = s3_skip[1] ? s3_shift4[87:16] : s3_shift4[71:0];
    wire [63:0]  s3_crc_word = s3_skip[0] ? s3_shift2[71:8] : s3_shift2[63:0];

    always @(posedge clk_core) begin
        s4_valid    <= s3_valid && !rst_core && !flush;
        s4_ctl      <= s3_ctl;
        s4_data     <= s3_data;
        s4_crc_word <= s3_crc_word;
        if (s3_valid && s3_ctl[C_BODY])
            prev_body <= s3_data[55:0];
    end

    // ========================================================================
    // Stage 5, CRC data term
    // ========================================================================
    reg              s5_valid;
    reg [CTL_W-1:0]  s5_ctl;
    reg [63:0]       s5_data;
    reg [31:0]       s5_data_term;
    wire [31:0]      s4_data_term;

    always @(posedge clk_core) begin
        s5_valid     <= s4_valid && !rst_core && !flush;
        s5_ctl       <= s4_ctl;
        s5_data      <= s4_data;
        s5_data_term <= s4_data_term;
    end

    // ========================================================================
    // Stage 6, CRC state
    // ========================================================================
    reg              s6_valid;
    reg [CTL_W-1:0]  s6_ctl;
    reg [63:0]       s6_data;
    reg [31:0]       crc;
    wire [31:0]      crc_term;

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_crc
            assign s4_data_term[c] = ^(s4_crc_word & CRC_DATA_ROWS[64 * c +: 64]);
            assign crc_term[c]     = ^(crc & CRC_STATE_ROWS[32 * c +: 32]);
        end
    endgenerate

    wire [31:0] s5_crc_start = s5_ctl[C_FIRST] ? CRC_FIRST[32 * s5_ctl[C_SKIP +: 3] +: 32] : crc_term;

    always @(posedge clk_core) begin
        s6_valid <= s5_valid && !rst_core && !flush;
        s6_ctl   <= s5_ctl;
        s6_data  <= s5_data;
        if (s5_valid && s5_ctl[C_BODY])
            crc <= s5_crc_start ^ s5_data_term;
    end

    // ========================================================================
    // Stage 7, FCS placement
    // ========================================================================
    wire [31:0]  fcs      = ~crc;
    wire [3:0]   s6_count = {1'b0, s6_ctl[C_LANE +: 3]} + 4'd1;
    wire [127:0] fcs_wide = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24], 96'd0} >> (8 * s6_count);
    wire [63:0]  s6_keep  = ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * s6_count));
    reg  [63:0]  fcs_spill;
    reg  [63:0]  s6_final;

    always @(*) begin
        if (s6_ctl[C_LASTB])
            s6_final = (s6_data & s6_keep) | fcs_wide[127:64];
        else if (!s6_ctl[C_HDR] && !s6_ctl[C_BODY])
            s6_final = fcs_spill;
        else
            s6_final = s6_data;
    end

    always @(posedge clk_core) begin
        if (s6_valid && s6_ctl[C_LASTB])
            fcs_spill <= fcs_wide[63:0];
    end

    // ========================================================================
    // Beat queue
    // ========================================================================
    localparam BEAT_W = 64 + 1 + 1 + 3 + 8 + 1 + 1 + 35;

    reg  [BEAT_W-1:0]  beat_mem [0:(1<<BEAT_LOG2)-1];
    reg  [BEAT_LOG2:0] beat_wr;
    reg  [BEAT_LOG2:0] beat_rd;
    wire [BEAT_W-1:0]  beat_head = beat_mem[beat_rd[BEAT_LOG2-1:0]];

    always @(posedge clk_core) begin
        if (s6_valid)
            beat_mem[beat_wr[BEAT_LOG2-1:0]] <= {
                s6_final, s6_ctl[C_HDR], s6_ctl[C_EOP], s6_ctl[C_MTY +: 3],
                s6_ctl[C_KEEP +: 8], s6_ctl[C_KSPOP], s6_ctl[C_KSHLF], s6_ctl[C_SIDE +: 35]};
    end

    wire [63:0] head_data   = beat_head[BEAT_W-1 -: 64];
    wire        head_hdr    = beat_head[BEAT_W-65];
    wire        head_eop    = beat_head[BEAT_W-66];
    wire [2:0]  head_mty_q  = beat_head[BEAT_W-67 -: 3];
    wire [7:0]  head_keep   = beat_head[BEAT_W-70 -: 8];
    wire        head_ks_pop = beat_head[BEAT_W-78];
    wire        head_ks_hlf = beat_head[BEAT_W-79];
    wire [34:0] head_side   = beat_head[34:0];

    // ========================================================================
    // Keystream and output
    // ========================================================================
    wire beat_any = (beat_wr != beat_rd);
    wire x_go     = beat_any && (!out_valid || out_ready) &&
                    (head_hdr ? key_index_valid : ks_valid);

    assign key_index_ready = x_go && head_hdr;
    assign ks_ready        = x_go && !head_hdr && head_ks_pop;

    wire [63:0] key_mask = (key_index[0] ? KEY_INDEX_01 : 64'd0) ^
                           (key_index[1] ? KEY_INDEX_10 : 64'd0);
    wire [63:0] ks_half  = head_ks_hlf ? ks_data[63:0] : ks_data[127:64];
    wire [63:0] ks_keep  = {{8{head_keep[7]}}, {8{head_keep[6]}}, {8{head_keep[5]}}, {8{head_keep[4]}},
                            {8{head_keep[3]}}, {8{head_keep[2]}}, {8{head_keep[1]}}, {8{head_keep[0]}}};

    always @(posedge clk_core) begin
        if (rst_core) begin
            out_valid <= 1'b0;
            ks_error  <= 1'b0;
        end else begin
            if (x_go)
                out_valid <= 1'b1;
            else if (out_ready)
                out_valid <= 1'b0;
            if (ks_ready && (ks_last != head_eop))
                ks_error <= 1'b1;
        end

        if (x_go) begin
            out_data       <= head_data ^ (head_hdr ? key_mask : (ks_half & ks_keep));
            out_sop        <= head_hdr;
            out_eop        <= head_eop;
            out_mty        <= head_mty_q;
            out_frame_tag  <= head_side[34:27];
            out_sequence   <= head_side[26:11];
            out_copy_bytes <= head_side[10:0];
        end
    end

    // room counts beats that may still be sent down the pipeline
    always @(posedge clk_core) begin
        if (rst_core || flush) begin
            beat_wr  <= 0;
            beat_rd  <= 0;
            room     <= 1 << BEAT_LOG2;
            room_any <= 1'b1;
        end else begin
            if (s6_valid)
                beat_wr <= beat_wr + 1'b1;
            if (x_go)
                beat_rd <= beat_rd + 1'b1;
            room <= room - {{BEAT_LOG2{1'b0}}, seq_go} + {{BEAT_LOG2{1'b0}}, x_go};
            if (seq_go && !x_go)
                room_any <= (room != 1);
            else if (x_go && !seq_go)
                room_any <= 1'b1;
        end
    end

    assign idle = !desc_any && !held_valid && (ring_rel == ring_wr) && !loading &&
                  !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid &&
                  !beat_any && !out_valid;

endmodule
