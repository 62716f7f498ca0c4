// ============================================================================
// sched_port.v : per-port copy lists, map assembly and dispatch
// ============================================================================

module sched_port #(
    parameter TIME_W      = 24,
    parameter PERIOD_W    = 16,
    parameter ACQ_TOL     = 90,
    parameter MISS_WINDOW = 180,
    parameter ONU_LATENCY = 2,
    parameter FLUSH_RETRY = 16'd12600,
    parameter MAX_LAG     = 4
) (
    input  wire                clk_core,
    input  wire                rst_core,

    // frame sync from the link unit
    input  wire [TIME_W-1:0]   now,
    input  wire [PERIOD_W-1:0] min_period,
    input  wire [PERIOD_W-1:0] max_period,
    input  wire                sync_valid,
    input  wire [47:0]         sync_frame,
    input  wire [TIME_W-1:0]   sync_time,
    input  wire                link_fault,
    input  wire                resync,
    output wire                trk_sync,
    output wire [47:0]         trk_next_frame,
    output wire [TIME_W-1:0]   trk_next_boundary,
    output wire [PERIOD_W-1:0] trk_period,

    // booking step
    output reg                 port_run,
    output reg                 join_req,
    input  wire                join_ack,
    input  wire [47:0]         join_frame,
    input  wire                book_idle,
    input  wire                close_event,

    // walker output and walk queue state
    input  wire                we_valid,
    input  wire [7:0]          we_onu,
    input  wire                we_first,
    input  wire                we_last,
    input  wire [10:0]         we_slot,
    input  wire [10:0]         we_len,
    input  wire                we_tagged,
    input  wire [2:0]          we_tag,
    input  wire [7:0]          walk_empty,
    output wire [2:0]          walk_base_tag,

    // ONU table read port, fields two cycles after the read
    output wire                onu_rd,
    output wire [7:0]          onu_addr,
    input  wire [15:0]         onu_gem,
    input  wire [11:0]         onu_vid,
    input  wire [2:0]          onu_pcp,

    // map stream to the link unit
    output wire                map_valid,
    input  wire                map_ready,
    output wire [31:0]         map_data,
    output wire                map_first,
    output wire                map_last,

    // copy requests to the cipher lane
    output wire                cp_valid,
    input  wire                cp_ready,
    output wire [10:0]         cp_slot,
    output wire [10:0]         cp_len,
    output wire                cp_tagged,
    output wire [7:0]          cp_onu,
    output wire [15:0]         cp_gem_port,
    output wire [11:0]         cp_vid,
    output wire [2:0]          cp_pcp,
    output wire [47:0]         cp_frame,
    output wire [15:0]         cp_seq,
    output wire [10:0]         cp_bytes,
    output wire                cp_first,
    output wire                cp_last,

    // credits and flush
    input  wire                cr_valid,
    input  wire [15:0]         cr_units,
    input  wire                fa_valid,
    input  wire [7:0]          fa_session,
    input  wire [15:0]         fa_credits,
    output reg                 flush_req_valid,
    input  wire                flush_req_ready,
    output reg  [7:0]          flush_session,
    output reg                 flush_event,
    output reg                 rel_valid,
    input  wire                rel_ready,
    output reg  [10:0]         rel_slot,

    // key retire and status
    output reg                 closed_valid,
    output reg  [47:0]         closed_frame,
    output wire [47:0]         dispatch_frame,
    output wire                pend_valid,
    output reg                 flushed,
    output reg  [15:0]         credits,
    output reg                 list_overflow,
    output reg                 stall_flush
);

    // ========================================================================
    // Frame tracker
    // ========================================================================
    wire sync_lost_unused;

    sched_frame_tracker #(
        .TIME_W      (TIME_W),
        .PERIOD_W    (PERIOD_W),
        .ACQ_TOL     (ACQ_TOL),
        .MISS_WINDOW (MISS_WINDOW)
    ) u_tracker (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .now           (now),
        .min_period    (min_period),
        .max_period    (max_period),
        .sync_valid    (sync_valid),
        .sync_frame    (sync_frame),
        .sync_time     (sync_time),
        .link_fault    (link_fault),
        .in_sync       (trk_sync),
        .sync_lost     (sync_lost_unused),
        .next_frame    (trk_next_frame),
        .next_boundary (trk_next_boundary),
        .period        (trk_period)
    );

    // ========================================================================
    // Port state
    // ========================================================================
    localparam [2:0] FL_RUN      = 3'd0,
                     FL_QUIESCE  = 3'd1,
                     FL_BOOKWAIT = 3'd2,
                     FL_DRAIN    = 3'd3,
                     FL_SCAN     = 3'd4,
                     FL_REQ      = 3'd5,
                     FL_ACK      = 3'd6,
                     FL_JOIN     = 3'd7;

    reg [2:0] fl_state;
    reg [2:0] sc_tag;

    wire running = (fl_state == FL_RUN);

    // ========================================================================
    // Booking side
    // ========================================================================
    // Booking and the list banks are placed far from the port, so every
    // signal between them is registered at both ends. The port sees booking
    // one cycle late (book_idle two), and booking sees the port two cycles
    // late.
    reg        close_event_q;
    reg        join_ack_q;
    reg [1:0]  join_past;
    reg [47:0] join_frame_q;
    reg        book_idle_q;
    reg [7:0]  walk_empty_q;

    // kept, or yosys merges the four ports' copies into one
    (* keep *) always @(posedge clk_core)
        join_frame_q <= join_frame;

    always @(posedge clk_core) begin
        if (rst_core) begin
            close_event_q <= 1'b0;
            join_ack_q    <= 1'b0;
            book_idle_q   <= 1'b0;
            walk_empty_q  <= 8'hFF;
            port_run      <= 1'b0;
            join_req      <= 1'b0;
            join_past     <= 2'b00;
            flushed       <= 1'b0;
        end else begin
            close_event_q <= close_event;
            join_ack_q    <= join_ack;
            book_idle_q   <= book_idle;
            walk_empty_q  <= walk_empty;
            port_run      <= running;
            join_req      <= (fl_state == FL_JOIN) && trk_sync;
            join_past     <= {join_past[0], join_req};
            flushed       <= (fl_state == FL_REQ) || (fl_state == FL_ACK) || (fl_state == FL_JOIN);
        end
    end

    reg [47:0] map_frame;
    reg [47:0] disp_frame;
    reg [8:0]  disp_index;
    reg [2:0]  close_pending;
    reg [2:0]  maps_ahead;
    reg [2:0]  lag;

    wire [2:0] map_tag  = map_frame[2:0];
    wire [2:0] disp_tag = disp_frame[2:0];

    assign walk_base_tag  = map_tag;
    assign dispatch_frame = disp_frame;

    // ========================================================================
    // Walk entries through the ONU table
    // ========================================================================
    // The walker output is registered before it addresses the ONU table, and
    // the list entry is written when the table answers ONU_LATENCY cycles
    // later, so the map and the copy both use the fields read at walk time.
    localparam STAGES = ONU_LATENCY + 1;

    reg [STAGES-1:0] wp_valid;
    reg [2:0]        wp_tag    [0:STAGES-1];
    reg [32:0]       wp_fields [0:STAGES-1];

    integer s;
    always @(posedge clk_core) begin
        if (rst_core)
            wp_valid <= {STAGES{1'b0}};
        else
            wp_valid <= {wp_valid[STAGES-2:0], we_valid};
        wp_tag[0]    <= we_tag;
        wp_fields[0] <= {we_onu, we_first, we_last, we_slot, we_len, we_tagged};
        for (s = 1; s < STAGES; s = s + 1) begin
            wp_tag[s]    <= wp_tag[s-1];
            wp_fields[s] <= wp_fields[s-1];
        end
    end

    assign onu_rd   = wp_valid[0];
    assign onu_addr = wp_fields[0][32:25];

    // Entries not yet in the lists. An entry at the input is not looked at,
    // because walk_empty_q is three cycles behind the bank and still shows
    // it there.
    reg     map_tag_in_flight;
    reg     walk_in_flight;
    integer u;
    always @(*) begin
        map_tag_in_flight = 1'b0;
        walk_in_flight    = 1'b0;
        for (u = 0; u < STAGES; u = u + 1) begin
            if (wp_valid[u] && wp_tag[u] == map_tag)
                map_tag_in_flight = 1'b1;
            if (wp_valid[u])
                walk_in_flight = 1'b1;
        end
    end

    // ========================================================================
    // Copy lists, eight regions of 256 entries indexed by frame[2:0]
    // ========================================================================
    reg  [8:0] fill [0:7];

    wire        in_valid   = wp_valid[STAGES-1];
    wire [2:0]  in_tag     = wp_tag[STAGES-1];
    wire [32:0] in_fields  = wp_fields[STAGES-1];
    wire [8:0]  in_fill    = fill[in_tag];

    wire        list_we    = in_valid && !in_fill[8];
    wire [10:0] list_waddr = {in_tag, in_fill[7:0]};
    wire [63:0] list_wdata = {in_fields[32:25], onu_gem, onu_vid, onu_pcp, in_fields[24:0]};

    reg         list_re;
    reg  [10:0] list_raddr;
    wire [63:0] list_rdata;
    reg         list_re_q;
    reg  [10:0] list_raddr_q;

    sched_list_ram #(
        .WIDTH      (64),
        .DEPTH_LOG2 (11)
    ) u_lists (
        .clk     (clk_core),
        .wr_en   (list_we),
        .wr_addr (list_waddr),
        .wr_data (list_wdata),
        .rd_en   (list_re_q),
        .rd_addr (list_raddr_q),
        .rd_data (list_rdata)
    );

    wire [15:0] entry_gem    = list_rdata[55:40];
    wire        entry_first  = list_rdata[24];
    wire [10:0] entry_slot   = list_rdata[22:12];
    wire [10:0] entry_len    = list_rdata[11:1];
    wire        entry_tagged = list_rdata[0];
    wire [10:0] entry_bytes  = entry_len + (entry_tagged ? 11'd12 : 11'd16);

    // read owners, three cycles from grant to data
    localparam [1:0] OWN_MAP = 2'd1, OWN_DISP = 2'd2, OWN_SCAN = 2'd3;

    reg  [1:0] owner_d1;
    reg  [1:0] owner_d2;
    reg  [1:0] owner_d3;

    wire        map_rd_req;
    wire [10:0] map_rd_addr;
    wire        scan_rd_req;
    wire [10:0] scan_rd_addr;
    wire        disp_rd_req;
    wire [10:0] disp_rd_addr;

    wire map_grant  = map_rd_req;
    wire scan_grant = scan_rd_req && !map_rd_req;
    wire disp_grant = disp_rd_req && !map_rd_req && !scan_rd_req;

    always @(*) begin
        list_re    = map_rd_req || scan_rd_req || disp_rd_req;
        list_raddr = map_rd_req  ? map_rd_addr :
                     scan_rd_req ? scan_rd_addr : disp_rd_addr;
    end

    // The read request is registered before the block RAM, because the
    // arbiter and fill compares in front of it do not fit one cycle with the
    // RAM address setup.
    always @(posedge clk_core) begin
        list_raddr_q <= list_raddr;
        if (rst_core) begin
            list_re_q <= 1'b0;
            owner_d1  <= 2'd0;
            owner_d2  <= 2'd0;
            owner_d3  <= 2'd0;
        end else begin
            list_re_q <= list_re;
            owner_d1  <= map_grant  ? OWN_MAP :
                         scan_grant ? OWN_SCAN :
                         disp_grant ? OWN_DISP : 2'd0;
            owner_d2  <= owner_d1;
            owner_d3  <= owner_d2;
        end
    end

    wire map_data_valid  = (owner_d3 == OWN_MAP);
    wire disp_data_valid = (owner_d3 == OWN_DISP);
    wire scan_data_valid = (owner_d3 == OWN_SCAN);

    // region fill counters
    wire       disp_advance;
    wire       scan_done;
    integer    t;

    always @(posedge clk_core) begin
        if (rst_core) begin
            for (t = 0; t < 8; t = t + 1)
                fill[t] <= 9'd0;
            list_overflow <= 1'b0;
        end else begin
            if (in_valid && in_fill[8])
                list_overflow <= 1'b1;
            for (t = 0; t < 8; t = t + 1) begin
                if (scan_done || (disp_advance && disp_tag == t[2:0]))
                    fill[t] <= 9'd0;
                else if (list_we && in_tag == t[2:0])
                    fill[t] <= fill[t] + 9'd1;
            end
        end
    end

    // ========================================================================
    // Map assembly
    // ========================================================================
    localparam MAP_FIFO_LOG2 = 3;
    localparam MAP_FIFO_SIZE = 1 << MAP_FIFO_LOG2;
    localparam PREFILL       = 2;

    localparam [2:0] MP_IDLE  = 3'd0,
                     MP_FILL  = 3'd1,
                     MP_HEAD0 = 3'd2,
                     MP_HEAD1 = 3'd3,
                     MP_BODY  = 3'd4,
                     MP_DONE  = 3'd5;

    reg [2:0] mp_state;
    reg [8:0] mp_count;
    reg [8:0] mp_final;
    reg [8:0] mp_index;
    reg       mp_reading;
    reg [2:0] settle;

    // entry words in distributed RAM, header words from registers
    reg [32:0]              mf_mem [0:MAP_FIFO_SIZE-1];
    reg [MAP_FIFO_LOG2-1:0] mf_wr;
    reg [MAP_FIFO_LOG2-1:0] mf_rd;
    reg [MAP_FIFO_LOG2:0]   mf_level;
    reg [1:0]               mp_inflight;

    wire [32:0] mf_head  = mf_mem[mf_rd];
    wire        mf_room  = ({1'b0, mf_level} + {3'd0, mp_inflight}) < MAP_FIFO_SIZE - 1;

    wire head0_out = (mp_state == MP_HEAD0);
    wire head1_out = (mp_state == MP_HEAD1);
    wire body_out  = (mp_state == MP_BODY);

    wire        word_valid = head0_out || head1_out || (body_out && mf_level != 0);
    wire        word_ready;
    wire        word_last  = (head1_out && mp_count == 9'd0) || (body_out && mf_head[32]);
    wire [31:0] word_data  = head0_out ? map_frame[47:16] :
                             head1_out ? {map_frame[15:0], 7'd0, mp_count} : mf_head[31:0];

    wire mf_pop  = body_out && word_valid && word_ready;
    wire mf_push = map_data_valid;

    // map slice toward the link
    wire map_spare;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(34)) u_map_slice (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_valid    (word_valid),
        .in_ready    (word_ready),
        .in_data     ({head0_out, word_last, word_data}),
        .out_valid   (map_valid),
        .out_ready   (map_ready),
        .out_data    ({map_first, map_last, map_data}),
        .spare_valid (map_spare),
        .spare_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire map_drained = !map_valid && !map_spare;

    // The header is offered only once PREFILL entries wait behind it. From
    // then on the list reads run one per cycle ahead of the link, so the
    // words of the map follow each other without a gap.
    wire prefilled = (mf_level >= PREFILL) || (!mp_reading && mp_inflight == 2'd0);

    wire map_walked = walk_empty_q[map_tag] && !map_tag_in_flight;
    wire map_start  = (mp_state == MP_IDLE) && running && (close_pending != 3'd0) &&
                      (settle == 3'd0) && map_walked;

    assign map_rd_req  = mp_reading && mf_room;
    assign map_rd_addr = {map_tag, mp_index[7:0]};

    reg rd_last_d1;
    reg rd_last_d2;
    reg rd_last_d3;

    always @(posedge clk_core) begin
        if (rst_core) begin
            rd_last_d1 <= 1'b0;
            rd_last_d2 <= 1'b0;
            rd_last_d3 <= 1'b0;
        end else begin
            rd_last_d1 <= map_rd_req && (mp_index == mp_final);
            rd_last_d2 <= rd_last_d1;
            rd_last_d3 <= rd_last_d2;
        end
    end

    always @(posedge clk_core) begin
        if (mf_push)
            mf_mem[mf_wr] <= {rd_last_d3, entry_gem, 5'b00000, entry_bytes};
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            mf_wr       <= {MAP_FIFO_LOG2{1'b0}};
            mf_rd       <= {MAP_FIFO_LOG2{1'b0}};
            mf_level    <= {(MAP_FIFO_LOG2+1){1'b0}};
            mp_inflight <= 2'd0;
        end else begin
            if (mf_push)
                mf_wr <= mf_wr + 1'b1;
            if (mf_pop)
                mf_rd <= mf_rd + 1'b1;
            mf_level    <= mf_level + {{MAP_FIFO_LOG2{1'b0}}, mf_push} - {{MAP_FIFO_LOG2{1'b0}}, mf_pop};
            mp_inflight <= mp_inflight + {1'b0, map_rd_req} - {1'b0, mf_push};
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            mp_state     <= MP_IDLE;
            mp_count     <= 9'd0;
            mp_final     <= 9'd0;
            mp_index     <= 9'd0;
            mp_reading   <= 1'b0;
            settle       <= 3'd0;
            closed_valid <= 1'b0;
            closed_frame <= 48'd0;
        end else begin
            // The close arrives a cycle after the walk state shows the last
            // handle of its frame, and three more cycles are allowed before
            // that state is trusted.
            if (close_event_q)
                settle <= 3'd3;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;

            if (map_rd_req) begin
                mp_index <= mp_index + 9'd1;
                if (mp_index == mp_final)
                    mp_reading <= 1'b0;
            end

            case (mp_state)
            MP_IDLE: begin
                if (map_start) begin
                    mp_count   <= fill[map_tag];
                    mp_final   <= fill[map_tag] - 9'd1;
                    mp_index   <= 9'd0;
                    mp_reading <= (fill[map_tag] != 9'd0);
                    mp_state   <= MP_FILL;
                end
            end

            MP_FILL:  if (prefilled) mp_state <= MP_HEAD0;

            MP_HEAD0: if (word_ready) mp_state <= MP_HEAD1;

            MP_HEAD1: if (word_ready) mp_state <= (mp_count == 9'd0) ? MP_DONE : MP_BODY;

            MP_BODY:  if (mf_pop && mf_head[32]) mp_state <= MP_DONE;

            // the frame counts as closed once its last word is taken by the link
            MP_DONE: begin
                if (map_drained) begin
                    closed_valid <= 1'b1;
                    closed_frame <= map_frame;
                    mp_state     <= MP_IDLE;
                end
            end

            default: mp_state <= MP_IDLE;
            endcase

            if (fl_state == FL_JOIN)
                closed_valid <= 1'b0;
        end
    end

    wire map_done = (mp_state == MP_DONE) && map_drained;

    // ========================================================================
    // Dispatch in strict frame order
    // ========================================================================
    localparam [1:0] DS_IDLE   = 2'd0,
                     DS_READ   = 2'd1,
                     DS_CREDIT = 2'd2,
                     DS_SEND   = 2'd3;

    reg [1:0]  ds_state;
    reg [63:0] held;
    reg [10:0] held_bytes;
    reg [5:0]  held_units;

    // The fill count of the dispatch frame is registered, so it trails the
    // walker by a cycle, and the cycle after an advance is skipped because the
    // register still holds the previous frame's count. The flush scan borrows
    // the same register for the region it visits.
    reg [8:0] disp_fill;
    reg       disp_hold;

    wire [2:0] fill_tag = (fl_state == FL_SCAN) ? sc_tag : disp_tag;

    always @(posedge clk_core) begin
        disp_fill <= fill[fill_tag];
        disp_hold <= disp_advance || rst_core;
    end

    assign disp_rd_req  = running && !disp_hold && (ds_state == DS_IDLE) && (disp_index != disp_fill);
    assign disp_rd_addr = {disp_tag, disp_index[7:0]};
    // The frame does not advance while the copy slice holds a copy, so
    // disp_frame stays a lower bound on every frame the scheduler holds.
    assign disp_advance = running && !disp_hold && (ds_state == DS_IDLE) && (disp_index == disp_fill) &&
                          (maps_ahead != 3'd0) && !cp_valid;

    wire [5:0] entry_units = {1'b0, entry_bytes[10:6]} + {5'd0, (entry_bytes[5:0] != 6'd0)};
    wire       credit_ok   = (credits >= {10'd0, held_units});
    wire       credit_take = running && (ds_state == DS_CREDIT) && credit_ok;

    reg  copy_offer;
    wire copy_accept;

    always @(posedge clk_core) begin
        if (ds_state == DS_READ && disp_data_valid) begin
            held       <= list_rdata;
            held_bytes <= entry_bytes;
            held_units <= entry_units;
        end

        if (rst_core) begin
            ds_state   <= DS_IDLE;
            copy_offer <= 1'b0;
        end else begin
            case (ds_state)
            DS_IDLE: if (disp_rd_req && disp_grant) ds_state <= DS_READ;

            DS_READ: if (disp_data_valid) ds_state <= DS_CREDIT;

            DS_CREDIT: begin
                if (!running) begin
                    ds_state <= DS_IDLE;
                end else if (credit_ok) begin
                    copy_offer <= 1'b1;
                    ds_state   <= DS_SEND;
                end
            end

            DS_SEND: begin
                if (copy_accept) begin
                    copy_offer <= 1'b0;
                    ds_state   <= DS_IDLE;
                end
            end
            endcase
        end
    end

    wire cp_done = copy_offer && copy_accept;

    // The copy slice holds one request. The dispatcher offers a copy at most
    // once in six cycles, so a second entry would add only its select.
    wire [8:0] cp_index;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(132), .ENTRIES(1)) u_copy_slice (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_valid    (copy_offer),
        .in_ready    (copy_accept),
        .in_data     ({held, held_bytes, disp_frame, disp_index}),
        .out_valid   (cp_valid),
        .out_ready   (cp_ready),
        .out_data    ({cp_onu, cp_gem_port, cp_vid, cp_pcp, cp_first, cp_last, cp_slot, cp_len, cp_tagged,
                       cp_bytes, cp_frame, cp_index}),
        .spare_valid (),
        .spare_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign cp_seq = {7'd0, cp_index};

    // ========================================================================
    // Frame counters
    // ========================================================================
    always @(posedge clk_core) begin
        if (rst_core) begin
            map_frame     <= 48'd0;
            disp_frame    <= 48'd0;
            disp_index    <= 9'd0;
            close_pending <= 3'd0;
            maps_ahead    <= 3'd0;
            lag           <= 3'd0;
        end else if (fl_state == FL_JOIN) begin
            map_frame     <= join_frame_q;
            disp_frame    <= join_frame_q;
            disp_index    <= 9'd0;
            close_pending <= 3'd0;
            maps_ahead    <= 3'd0;
            lag           <= 3'd0;
        end else begin
            if (map_done)
                map_frame <= map_frame + 48'd1;
            if (cp_done)
                disp_index <= disp_index + 9'd1;
            if (disp_advance) begin
                disp_frame <= disp_frame + 48'd1;
                disp_index <= 9'd0;
            end
            // The scan ends with every region empty, and the dispatch index
            // goes back to the start of its empty region with them. A scan
            // restarted before the rejoin then finds nothing to release.
            if (scan_done)
                disp_index <= 9'd0;

            close_pending <= close_pending + {2'd0, close_event_q && running} - {2'd0, map_done};
            maps_ahead    <= maps_ahead + {2'd0, map_done} - {2'd0, disp_advance};
            lag           <= lag + {2'd0, close_event_q && running} - {2'd0, disp_advance};
        end
    end

    reg     any_listed;
    reg     pend_q;
    integer r;
    always @(*) begin
        any_listed = (disp_index != disp_fill) || (fl_state == FL_SCAN);
        for (r = 0; r < 8; r = r + 1)
            if (r[2:0] != disp_tag && fill[r] != 9'd0)
                any_listed = 1'b1;
    end

    // a copy in the slice counts as pending
    always @(posedge clk_core)
        pend_q <= any_listed || !(&walk_empty_q) || disp_hold || cp_valid;

    assign pend_valid = pend_q;

    // ========================================================================
    // Credits
    // ========================================================================
    wire credits_live = (fl_state == FL_RUN) || (fl_state == FL_QUIESCE) ||
                        (fl_state == FL_JOIN);
    wire ack_match    = (fl_state == FL_ACK) && fa_valid && (fa_session == flush_session);

    always @(posedge clk_core) begin
        if (rst_core) begin
            credits <= 16'd0;
        end else if (ack_match) begin
            credits <= fa_credits;
        end else if (flush_event) begin
            credits <= 16'd0;
        end else begin
            credits <= credits + ((cr_valid && credits_live) ? cr_units : 16'd0)
                               - (credit_take ? {10'd0, held_units} : 16'd0);
        end
    end

    // ========================================================================
    // Sync loss and flush
    // ========================================================================
    localparam [1:0] SC_NEXT = 2'd0,
                     SC_WAIT = 2'd1,
                     SC_REL  = 2'd2,
                     SC_END  = 2'd3;

    reg [1:0]  sc_state;
    reg        sc_wait;
    reg [8:0]  sc_index;
    reg [15:0] retry;

    // the fill register follows sc_tag a cycle late
    wire [8:0] sc_fill = disp_fill;

    assign scan_rd_req  = (fl_state == FL_SCAN) && (sc_state == SC_NEXT) && !sc_wait && (sc_index != sc_fill);
    assign scan_rd_addr = {sc_tag, sc_index[7:0]};
    assign scan_done    = (fl_state == FL_SCAN) && (sc_state == SC_END);

    // A RESYNC after the link has taken the FLUSH of this sequence starts it
    // again. One that comes earlier is served by that FLUSH. In FL_JOIN the
    // restart waits until booking can no longer answer a join request, three
    // cycles after the last one, and a join already answered goes ahead.
    reg resync_q;
    reg restart_held;

    wire restart   = resync_q || restart_held;
    wire join_idle = !trk_sync && !join_req && (join_past == 2'b00);

    always @(posedge clk_core) begin
        if (rst_core) begin
            resync_q     <= 1'b0;
            restart_held <= 1'b0;
        end else begin
            resync_q     <= resync;
            restart_held <= (fl_state == FL_JOIN) && restart;
        end
    end

    // A map leaves the idle state only once its slice is empty, and the copy
    // slice must have handed its copy to the framer before the flush.
    wire quiet = (ds_state != DS_SEND) && (ds_state != DS_READ) && !cp_valid &&
                 (mp_state == MP_IDLE) && (mf_level == 0);

    always @(posedge clk_core) begin
        flush_event <= 1'b0;
        stall_flush <= 1'b0;
        sc_wait     <= 1'b0;

        if (rst_core) begin
            fl_state        <= FL_REQ;
            sc_state        <= SC_NEXT;
            sc_tag          <= 3'd0;
            sc_index        <= 9'd0;
            flush_session   <= 8'd1;
            flush_req_valid <= 1'b0;
            rel_valid       <= 1'b0;
            rel_slot        <= 11'd0;
            retry           <= 16'd0;
        end else begin
            case (fl_state)

            FL_RUN: begin
                if (!trk_sync) begin
                    fl_state <= FL_QUIESCE;
                end else if (lag > MAX_LAG) begin
                    stall_flush <= 1'b1;
                    fl_state    <= FL_QUIESCE;
                end
            end

            // let the copy in hand and any map in progress finish
            FL_QUIESCE: begin
                if (quiet) begin
                    flush_event <= 1'b1;
                    fl_state    <= FL_BOOKWAIT;
                end
            end

            FL_BOOKWAIT: if (book_idle_q) fl_state <= FL_DRAIN;

            FL_DRAIN: begin
                if ((&walk_empty_q) && !walk_in_flight) begin
                    sc_state <= SC_NEXT;
                    sc_wait  <= 1'b1;
                    sc_tag   <= 3'd0;
                    sc_index <= (disp_tag == 3'd0) ? disp_index : 9'd0;
                    fl_state <= FL_SCAN;
                end
            end

            // release every handle whose first copy never reached the lane
            FL_SCAN: begin
                case (sc_state)
                SC_NEXT: begin
                    if (sc_wait) begin
                        sc_wait <= 1'b0;
                    end else if (sc_index != sc_fill) begin
                        if (scan_grant)
                            sc_state <= SC_WAIT;
                    end else if (sc_tag == 3'd7) begin
                        sc_state <= SC_END;
                    end else begin
                        sc_wait  <= 1'b1;
                        sc_tag   <= sc_tag + 3'd1;
                        sc_index <= (disp_tag == sc_tag + 3'd1) ? disp_index : 9'd0;
                    end
                end

                SC_WAIT: begin
                    if (scan_data_valid) begin
                        if (entry_first) begin
                            rel_valid <= 1'b1;
                            rel_slot  <= entry_slot;
                            sc_state  <= SC_REL;
                        end else begin
                            sc_index <= sc_index + 9'd1;
                            sc_state <= SC_NEXT;
                        end
                    end
                end

                SC_REL: begin
                    if (rel_ready) begin
                        rel_valid <= 1'b0;
                        sc_index  <= sc_index + 9'd1;
                        sc_state  <= SC_NEXT;
                    end
                end

                SC_END: begin
                    sc_state <= SC_NEXT;
                    fl_state <= FL_REQ;
                end
                endcase
            end

            FL_REQ: begin
                flush_req_valid <= 1'b1;
                if (flush_req_valid && flush_req_ready) begin
                    flush_req_valid <= 1'b0;
                    retry           <= 16'd0;
                    fl_state        <= FL_ACK;
                end
            end

            FL_ACK: begin
                retry <= retry + 16'd1;
                if (resync_q) begin
                    fl_state <= FL_QUIESCE;
                end else if (ack_match) begin
                    fl_state <= FL_JOIN;
                end else if (retry == FLUSH_RETRY) begin
                    flush_session <= flush_session + 8'd1;
                    fl_state      <= FL_REQ;
                end
            end

            FL_JOIN: begin
                if (join_ack_q)
                    fl_state <= FL_RUN;
                else if (restart && join_idle)
                    fl_state <= FL_QUIESCE;
            end

            default: fl_state <= FL_REQ;
            endcase

            // every new flush carries the next session number
            if (fl_state == FL_SCAN && sc_state == SC_END)
                flush_session <= flush_session + 8'd1;
        end
    end

endmodule
