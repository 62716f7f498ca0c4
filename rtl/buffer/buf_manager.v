// ============================================================================
// buf_manager.v : slot pool, reference counts and write path
// ============================================================================

module buf_manager #(
    parameter PORTS = 4
) (
    input  wire                 clk_core,
    input  wire                 rst_core,
    input  wire                 rst_ahead,
    input  wire                 sram_up,

    // classified packet stream
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [63:0]          in_data,
    input  wire                 in_sop,
    input  wire                 in_eop,
    input  wire                 in_marker,
    input  wire [10:0]          in_len,
    input  wire                 in_tagged,
    input  wire [11:0]          in_group,
    input  wire [PORTS*8-1:0]   in_count,
    input  wire [1:0]           in_epoch,

    // booking requests, markers in order
    output reg                  bk_valid,
    input  wire                 bk_ready,
    output reg                  bk_marker,
    output reg  [10:0]          bk_slot,
    output reg  [10:0]          bk_len,
    output reg                  bk_tagged,
    output reg  [11:0]          bk_group,
    output reg  [PORTS*8-1:0]   bk_count,
    output reg  [1:0]           bk_epoch,

    // reference set and per-port releases
    input  wire                 ref_valid,
    output wire                 ref_ready,
    input  wire [10:0]          ref_slot,
    input  wire [2:0]           ref_count,
    input  wire [PORTS-1:0]     rel_valid,
    output wire [PORTS-1:0]     rel_ready,
    input  wire [PORTS*11-1:0]  rel_slot,

    // SRAM write words {eop, addr[18:0], data[63:0]}
    output reg                  wf_valid,
    input  wire                 wf_ready,
    output wire [83:0]          wf_data,
    output reg  [15:0]          write_stamp,

    // status and events
    output reg                  pool_ready,
    output reg  [11:0]          free_slots,
    output reg  [11:0]          low_water,
    input  wire                 low_water_clear,
    output reg                  ev_slot_exhausted,
    output reg                  ev_packet_aborted,
    output reg                  ev_ref_error
);

    localparam SLOTS   = 2048;
    localparam CLIENTS = PORTS + 2;

    integer i;
    integer k;

    // ========================================================================
    // Free pool
    // ========================================================================

    reg  [11:0] sweep_index;
    reg  [11:0] pool_wr_ptr;
    reg  [11:0] pool_rd_ptr;
    reg         fetch_pending;
    reg         head_valid;
    reg  [10:0] head_slot;
    reg         no_slot;
    wire [10:0] pool_rd_data;

    wire        free_push;
    wire [10:0] free_slot;
    wire        take;

    wire        pool_push = !pool_ready || free_push;
    wire [10:0] pool_push_slot = pool_ready ? free_slot : sweep_index[10:0];
    wire        pool_has  = (pool_wr_ptr != pool_rd_ptr);
    wire        fetch     = pool_has && !fetch_pending && !head_valid;
    wire        last_slot = (free_slots == 12'd1);

    ram_sdp #(.WIDTH(11), .DEPTH_LOG2(11), .OUTREG(0)) u_pool (
        .clk     (clk_core),
        .wr_en   (pool_push),
        .wr_addr (pool_wr_ptr[10:0]),
        .wr_data (pool_push_slot),
        .rd_en   (fetch),
        .rd_addr (pool_rd_ptr[10:0]),
        .rd_data (pool_rd_data)
    );

    // next state of the flags that the beat decisions read
    wire head_valid_next = !rst_core && (fetch_pending || (head_valid && !take));
    wire no_slot_next    = rst_core || (take ? (pool_push ? no_slot : last_slot)
                                             : (!pool_push && no_slot));

    always @(posedge clk_core) begin
        if (rst_core) begin
            sweep_index   <= 12'd0;
            pool_ready    <= 1'b0;
            pool_wr_ptr   <= 12'd0;
            pool_rd_ptr   <= 12'd0;
            fetch_pending <= 1'b0;
            head_slot     <= 11'd0;
            free_slots    <= 12'd0;
        end else begin
            if (!pool_ready) begin
                sweep_index <= sweep_index + 12'd1;
                if (sweep_index == SLOTS - 1)
                    pool_ready <= 1'b1;
            end

            if (pool_push)
                pool_wr_ptr <= pool_wr_ptr + 12'd1;
            if (fetch)
                pool_rd_ptr <= pool_rd_ptr + 12'd1;
            fetch_pending <= fetch;

            if (fetch_pending)
                head_slot <= pool_rd_data;

            free_slots <= free_slots + {11'd0, pool_push} - {11'd0, take};
        end

        head_valid <= head_valid_next;
        no_slot    <= no_slot_next;
    end

    // low-water mark, restarted by a read
    always @(posedge clk_core) begin
        if (rst_core)
            low_water <= 12'd2048;
        else if (pool_ready) begin
            if (low_water_clear || free_slots < low_water)
                low_water <= free_slots;
        end
    end

    // ========================================================================
    // Write path
    // ========================================================================

    reg         pkt_active;
    reg         pkt_store;
    reg  [10:0] pkt_slot;
    reg  [7:0]  pkt_word;
    reg         abort_req;
    reg  [10:0] abort_slot;
    wire        abort_done;

    // ------------------------------------------------------------------------
    // Beat modes and decisions
    // ------------------------------------------------------------------------

    // The decisions reach the booking enables, the write FIFO and the
    // classifier's FIFO in the same cycle, so every term that does not depend
    // on the beat is registered from its next state as one of five modes.
    // Each mode holds only while the pool is ready and rst_core is low. The
    // reset term comes from rst_ahead, which rst_core follows by one cycle,
    // so no reset net enters the decisions.
    reg mode_pass;
    reg mode_store;
    reg mode_idle;
    reg mode_take;
    reg mode_drop;

    initial {mode_pass, mode_store, mode_idle, mode_take, mode_drop} = 5'd0;

    wire drop;
    wire write;
    wire book;
    wire mark;
    wire ended;

    wire unused_book;
    wire unused_mark;

    buf_decide u_decide (
        .mode_pass  (mode_pass),
        .mode_store (mode_store),
        .mode_idle  (mode_idle),
        .mode_take  (mode_take),
        .mode_drop  (mode_drop),
        .sram_up    (sram_up),
        .wf_ready   (wf_ready),
        .bk_valid   (bk_valid),
        .bk_ready   (bk_ready),
        .in_valid   (in_valid),
        .in_sop     (in_sop),
        .in_eop     (in_eop),
        .in_marker  (in_marker),
        .in_ready   (in_ready),
        .take       (take),
        .drop       (drop),
        .write      (write),
        .book       (unused_book),
        .mark       (unused_mark),
        .ended      (ended)
    );

    // The booking enable drives 70 registers spread towards the booking
    // slice. A second copy of the decisions, kept as its own hierarchy, forms
    // it, so synthesis maps it for its own depth. Flattened into the image it
    // was relaxed towards the depth of the slowest path of the device.
    wire [4:0] unused_decisions;

    (* keep_hierarchy *)
    buf_decide u_book (
        .mode_pass  (mode_pass),
        .mode_store (mode_store),
        .mode_idle  (mode_idle),
        .mode_take  (mode_take),
        .mode_drop  (mode_drop),
        .sram_up    (sram_up),
        .wf_ready   (wf_ready),
        .bk_valid   (bk_valid),
        .bk_ready   (bk_ready),
        .in_valid   (in_valid),
        .in_sop     (in_sop),
        .in_eop     (in_eop),
        .in_marker  (in_marker),
        .in_ready   (unused_decisions[0]),
        .take       (unused_decisions[1]),
        .drop       (unused_decisions[2]),
        .write      (unused_decisions[3]),
        .book       (book),
        .mark       (mark),
        .ended      (unused_decisions[4])
    );

    // next state of the packet
    wire abort_start      = pkt_active && pkt_store && !sram_up;
    wire abort_next       = !rst_core && (abort_start || (abort_req && !abort_done));
    wire pkt_active_next  = !rst_core && ((take || drop) ? !in_eop : !ended && pkt_active);
    wire pkt_store_next   = !rst_core && !abort_start && (take || (pkt_store && !drop));
    wire slot_ready_next  = head_valid_next && !abort_next;
    wire dry_next         = no_slot_next && !head_valid_next;
    wire open_next        = !rst_ahead && !rst_core && (pool_ready || sweep_index == SLOTS - 1);

    always @(posedge clk_core) begin
        mode_pass  <= open_next && pkt_active_next && !pkt_store_next;
        mode_store <= open_next && pkt_active_next && pkt_store_next;
        mode_idle  <= open_next && !pkt_active_next;
        mode_take  <= open_next && !pkt_active_next && slot_ready_next;
        mode_drop  <= open_next && !pkt_active_next && dry_next;
    end

    // A written or booked beat outside a packet always takes the head slot,
    // so the slot and word need only the packet state, not the decision.
    wire [10:0] word_slot = pkt_active ? pkt_slot : head_slot;
    wire [7:0]  word_addr = pkt_active ? pkt_word : 8'd0;

    always @(*) wf_valid = write;
    assign wf_data = {in_eop, word_slot, word_addr, in_data};

    always @(posedge clk_core) begin
        ev_slot_exhausted <= 1'b0;
        ev_packet_aborted <= 1'b0;

        if (rst_core) begin
            pkt_slot    <= 11'd0;
            pkt_word    <= 8'd0;
            abort_slot  <= 11'd0;
            bk_valid    <= 1'b0;
            bk_marker   <= 1'b0;
            write_stamp <= 16'd0;
        end else begin
            if (bk_ready)
                bk_valid <= 1'b0;

            if (take) begin
                pkt_slot <= head_slot;
                pkt_word <= 8'd1;
            end else if (write) begin
                pkt_word <= pkt_word + 8'd1;
            end

            if (drop)
                ev_slot_exhausted <= 1'b1;

            if (write && in_eop)
                write_stamp <= write_stamp + 16'd1;

            if (book) begin
                bk_valid  <= 1'b1;
                bk_marker <= mark;
            end

            // the far side restarts its count with the crossing
            if (!sram_up)
                write_stamp <= 16'd0;

            // The crossing went into reset under a packet, so its words are
            // lost. The rest is discarded and the slot goes back unbooked.
            if (abort_start) begin
                abort_slot        <= pkt_slot;
                ev_packet_aborted <= 1'b1;
            end
        end

        pkt_active <= pkt_active_next;
        pkt_store  <= pkt_store_next;
        abort_req  <= abort_next;
    end

    // Booking fields have no reset and load only with a booking, so their
    // enable carries no reset term. A marker keeps the packet slot.
    always @(posedge clk_core) begin
        if (book) begin
            bk_slot   <= (pkt_active || in_marker) ? pkt_slot : head_slot;
            bk_len    <= in_len;
            bk_tagged <= in_tagged;
            bk_group  <= in_group;
            bk_count  <= in_count;
            bk_epoch  <= in_epoch;
        end
    end

    // ========================================================================
    // Reference counts
    // ========================================================================

    // Each slot holds {set, count[2:0]}. A release that comes before the set
    // takes the count below zero modulo 8, and the set then adds its member
    // count, so the slot is freed only once both have been seen.

    // The set comes from the booking step and the releases from the four
    // ports in the corners of the die. Each enters through its own slice, so
    // no port's valid reaches another port's ready in one cycle.
    wire               set_valid;
    wire               set_ready;
    wire [10:0]        set_slot;
    wire [2:0]         set_count;
    wire [PORTS-1:0]   free_valid;
    wire [PORTS-1:0]   free_ready;
    wire [PORTS*11-1:0] free_slot_in;

    buf_skid #(.WIDTH(14)) u_set_in (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (ref_valid),
        .in_ready  (ref_ready),
        .in_data   ({ref_slot, ref_count}),
        .out_valid (set_valid),
        .out_ready (set_ready),
        .out_data  ({set_slot, set_count})
    );

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_release_in
            buf_skid #(.WIDTH(11)) u_slice (
                .clk       (clk_core),
                .rst       (rst_core),
                .in_valid  (rel_valid[port]),
                .in_ready  (rel_ready[port]),
                .in_data   (rel_slot[port*11 +: 11]),
                .out_valid (free_valid[port]),
                .out_ready (free_ready[port]),
                .out_data  (free_slot_in[port*11 +: 11])
            );
        end
    endgenerate

    // Requests are the set, the abort, then one release per port. The set
    // goes first. A set and a release can wait in their slices together, and
    // the booking step counts the set as done when its slice takes it, so a
    // release taken after that must never overtake it. The others take turns
    // by round robin, which keeps a mask of the clients above the last grant.
    // The slices hold nothing in reset, so the requests need no reset gate.
    wire [CLIENTS-1:0] op_req = {free_valid, abort_req, set_valid} & {CLIENTS{pool_ready}};
    wire [CLIENTS-1:0] rr_req = op_req & {{(CLIENTS-1){!op_req[0]}}, 1'b0};

    function [CLIENTS-1:0] lowest(input [CLIENTS-1:0] bits);
        integer n;
        begin
            lowest = {CLIENTS{1'b0}};
            for (n = CLIENTS - 1; n >= 0; n = n - 1)
                if (bits[n])
                    lowest = {{(CLIENTS-1){1'b0}}, 1'b1} << n;
        end
    endfunction

    reg  [CLIENTS-1:0] rr_above;
    reg  [CLIENTS-1:0] grant_above;
    wire [CLIENTS-1:0] upper = rr_req & rr_above;
    wire [CLIENTS-1:0] grant = {{(CLIENTS-1){1'b0}}, op_req[0]} |
                               lowest(upper) | (lowest(rr_req) & {CLIENTS{~|upper}});

    always @(*) begin
        grant_above = {CLIENTS{1'b0}};
        for (k = 1; k < CLIENTS; k = k + 1)
            grant_above[k] = |(grant & ({CLIENTS{1'b1}} >> (CLIENTS - k)));
    end

    assign set_ready  = grant[0];
    assign abort_done = grant[1];
    assign free_ready = grant[CLIENTS-1:2];

    // stage A: pick one operation
    reg  [10:0] a_slot;
    reg  [2:0]  a_add;
    reg         a_set;
    always @(*) begin
        a_slot = ({11{grant[0]}} & set_slot) | ({11{grant[1]}} & abort_slot);
        a_add  = {3{grant[0]}} & set_count;
        a_set  = grant[0] | grant[1];
        for (i = 0; i < PORTS; i = i + 1) begin
            a_slot = a_slot | ({11{grant[i + 2]}} & free_slot_in[i*11 +: 11]);
            a_add  = a_add  | {3{grant[i + 2]}};
        end
    end

    // stage S: selected operation
    reg         s_valid;
    reg  [10:0] s_slot;
    reg  [2:0]  s_add;
    reg         s_set;

    // stage R: count RAM output register
    reg         r_valid;
    reg  [10:0] r_slot;
    reg  [2:0]  r_add;
    reg         r_set;

    reg         b_valid;
    reg  [10:0] b_slot;
    reg  [2:0]  b_add;
    reg         b_set;
    reg         w1_valid, w2_valid;
    reg  [10:0] w1_slot,  w2_slot;
    reg  [3:0]  w1_state, w2_state;
    wire [3:0]  ref_rd_data;

    // stage B: update, with the two writes the read could not see forwarded
    wire [3:0] b_old   = (w1_valid && w1_slot == b_slot) ? w1_state :
                         (w2_valid && w2_slot == b_slot) ? w2_state : ref_rd_data;
    wire [2:0] b_count = b_old[2:0] + b_add;
    wire       b_free  = b_valid && (b_set || b_old[3]) && (b_count == 3'd0);
    wire [3:0] b_new   = b_free ? 4'd0 : {b_set | b_old[3], b_count};

    reg         f_valid;
    reg  [10:0] f_slot;

    assign free_push = f_valid;
    assign free_slot = f_slot;

    ram_sdp #(.WIDTH(4), .DEPTH_LOG2(11), .OUTREG(1)) u_count (
        .clk     (clk_core),
        .wr_en   (!pool_ready || b_valid),
        .wr_addr (pool_ready ? b_slot : sweep_index[10:0]),
        .wr_data (pool_ready ? b_new : 4'd0),
        .rd_en   (1'b1),
        .rd_addr (s_slot),
        .rd_data (ref_rd_data)
    );

    always @(posedge clk_core) begin
        ev_ref_error <= 1'b0;

        if (rst_core) begin
            rr_above <= {CLIENTS{1'b0}};
            s_valid  <= 1'b0;
            r_valid  <= 1'b0;
            b_valid  <= 1'b0;
            w1_valid <= 1'b0;
            w2_valid <= 1'b0;
            f_valid  <= 1'b0;
        end else begin
            if (|grant)
                rr_above <= grant_above;

            s_valid <= |grant;
            s_slot  <= a_slot;
            s_add   <= a_add;
            s_set   <= a_set;

            r_valid <= s_valid;
            r_slot  <= s_slot;
            r_add   <= s_add;
            r_set   <= s_set;

            b_valid <= r_valid;
            b_slot  <= r_slot;
            b_add   <= r_add;
            b_set   <= r_set;

            w1_valid <= b_valid;
            w1_slot  <= b_slot;
            w1_state <= b_new;
            w2_valid <= w1_valid;
            w2_slot  <= w1_slot;
            w2_state <= w1_state;

            f_valid <= b_free;
            f_slot  <= b_slot;

            // The booking step sets a count before any port can hold the
            // handle, so a release before the set or a second set is an error.
            if (b_valid && (b_set == b_old[3]))
                ev_ref_error <= 1'b1;
        end
    end

endmodule
