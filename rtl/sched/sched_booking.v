// ============================================================================
// sched_booking.v : joint frame booking from member counts
// ============================================================================

module sched_booking #(
    parameter PORTS = 4
) (
    input  wire                 clk_core,
    input  wire                 rst_core,

    // booking requests and markers, arrival order
    input  wire                 bk_valid,
    output wire                 bk_ready,
    input  wire                 bk_marker,
    input  wire [10:0]          bk_slot,
    input  wire [10:0]          bk_len,
    input  wire                 bk_tagged,
    input  wire [11:0]          bk_group,
    input  wire [PORTS*8-1:0]   bk_count,
    input  wire [1:0]           bk_epoch,

    // cutoff timer
    input  wire                 cut_restart,
    output wire [1:0]           lookup_epoch,
    input  wire                 lookup_valid,
    input  wire [47:0]          lookup_frame,

    // per-port state and budgets
    input  wire [PORTS*16-1:0]  frame_budget,
    input  wire [PORTS-1:0]     port_run,
    input  wire [PORTS-1:0]     join_req,
    input  wire [PORTS-1:0]     port_flushed,
    output reg  [PORTS-1:0]     join_ack,
    output wire [47:0]          open_frame,
    output reg                  closed_valid,
    output reg  [47:0]          closed_frame,
    output reg                  close_event,
    output wire                 book_idle,

    // handle pushes to the walkers
    output reg  [PORTS-1:0]     hp_valid,
    input  wire [PORTS-1:0]     hp_ready,
    output reg  [10:0]          hp_slot,
    output reg  [10:0]          hp_len,
    output reg                  hp_tagged,
    output reg  [11:0]          hp_group,
    output reg  [47:0]          hp_frame,

    // reference count to the buffer manager, zero frees the slot
    output reg                  ref_valid,
    input  wire                 ref_ready,
    output wire [10:0]          ref_slot,
    output reg  [2:0]           ref_count,

    // newest booked frame per port
    output reg  [PORTS*48-1:0]  newest_frame,
    output reg  [PORTS-1:0]     newest_valid,

    // drop events
    output reg                  drop_packet,
    output reg  [PORTS-1:0]     drop_copies,
    output reg  [PORTS*8-1:0]   drop_count,
    output reg                  epoch_mismatch
);

    localparam [2:0] S_IDLE = 3'd0,
                     S_MUL  = 3'd1,
                     S_SUM  = 3'd2,
                     S_CMP  = 3'd3,
                     S_PUSH = 3'd4,
                     S_MARK = 3'd5;

    reg [2:0]          state;
    reg [2:0]          step;
    reg [1:0]          epoch;
    reg [PORTS*8-1:0]  count;
    reg [10:0]         copy_bytes;
    reg [PORTS*19-1:0] bytes;
    reg [PORTS*16-1:0] sum;
    reg [PORTS-1:0]    member;
    reg [PORTS-1:0]    active;
    reg [47:0]         frame;
    reg [47:0]         open_reg;
    reg [1:0]          expect_epoch;

    // booked bytes per port, ring of four frames indexed by frame[1:0]
    reg  [PORTS*4-1:0]  booked_valid;
    wire [PORTS*16-1:0] booked_now;
    wire [PORTS-1:0]    book_write;

    // Port states are registered on entry, because the ports are placed far
    // from the booking step, and the ports register them too. A port that
    // stops running is therefore seen two cycles late. Its flush waits for the
    // booking step to go idle, so a handle pushed in that time is released by
    // the flush scan.
    reg [PORTS-1:0]   run_q;
    reg [PORTS-1:0]   join_q;
    reg [PORTS-1:0]   flushed_q;
    reg [3*PORTS-1:0] join_ack_q;

    always @(posedge clk_core) begin
        if (rst_core) begin
            run_q      <= {PORTS{1'b0}};
            join_q     <= {PORTS{1'b0}};
            flushed_q  <= {PORTS{1'b0}};
            join_ack_q <= {(3*PORTS){1'b0}};
        end else begin
            run_q      <= port_run;
            join_q     <= join_req;
            flushed_q  <= port_flushed;
            join_ack_q <= {join_ack_q[2*PORTS-1:0], join_ack};
        end
    end

    // A joining port stays active until its running state arrives, which is
    // four cycles after join_ack through the registers at both ends.
    wire [PORTS-1:0] keep = run_q | join_ack | join_ack_q[PORTS-1:0] |
                            join_ack_q[2*PORTS-1:PORTS] | join_ack_q[3*PORTS-1:2*PORTS];

    assign open_frame   = open_reg;
    assign book_idle    = (state == S_IDLE);
    assign ref_slot     = hp_slot;
    assign lookup_epoch = epoch;

    wire   join_pending = |(join_q & ~active) && closed_valid;
    assign bk_ready     = (state == S_IDLE) && !join_pending;

    wire [PORTS-1:0] eligible = active & run_q;

    integer p;
    integer j;
    integer m;
    integer n;

    // lowest port waiting to join
    reg [PORTS-1:0] join_pick;
    always @(*) begin
        join_pick = {PORTS{1'b0}};
        for (j = PORTS - 1; j >= 0; j = j - 1)
            if (join_q[j] && !active[j])
                join_pick = {{(PORTS-1){1'b0}}, 1'b1} << j;
    end

    // candidate sums and room test, registered before the decision
    reg [PORTS*20-1:0] sum_next;
    reg [PORTS-1:0]    room_next;
    reg [PORTS-1:0]    room;
    always @(*) begin
        for (m = 0; m < PORTS; m = m + 1) begin
            sum_next[m*20 +: 20] = {4'd0, booked_now[m*16 +: 16]} + {1'b0, bytes[m*19 +: 19]};
            room_next[m]         = (sum_next[m*20 +: 20] <= {4'd0, frame_budget[m*16 +: 16]});
        end
    end
    wire fits = &(room | ~member);

    assign book_write = (state == S_CMP && fits) ? member : {PORTS{1'b0}};

    // The byte counts sit in distributed RAM, one per port. Markers and
    // joins clear an entry through its valid bit, so each RAM takes at most
    // one write per cycle.
    genvar gp;
    generate
        for (gp = 0; gp < PORTS; gp = gp + 1) begin : g_booked
            reg [15:0] bytes_ram [0:3];

            always @(posedge clk_core)
                if (book_write[gp])
                    bytes_ram[frame[1:0]] <= sum[gp*16 +: 16];

            assign booked_now[gp*16 +: 16] = booked_valid[gp*4 + frame[1:0]] ? bytes_ram[frame[1:0]] : 16'd0;
        end
    endgenerate

    wire [PORTS-1:0] pending = hp_valid & ~hp_ready;
    wire             done    = !(|pending) && !(ref_valid && !ref_ready);

    reg [2:0] members_booked;
    always @(*) begin
        members_booked = 3'd0;
        for (n = 0; n < PORTS; n = n + 1)
            members_booked = members_booked + {2'b0, member[n]};
    end

    always @(posedge clk_core) begin
        join_ack       <= {PORTS{1'b0}};
        close_event    <= 1'b0;
        drop_packet    <= 1'b0;
        drop_copies    <= {PORTS{1'b0}};
        epoch_mismatch <= 1'b0;
        active         <= active & keep;

        if (rst_core) begin
            state        <= S_IDLE;
            active       <= {PORTS{1'b0}};
            closed_valid <= 1'b0;
            closed_frame <= 48'd0;
            open_reg     <= 48'd0;
            expect_epoch <= 2'b00;
            hp_valid     <= {PORTS{1'b0}};
            ref_valid    <= 1'b0;
            newest_valid <= {PORTS{1'b0}};
            booked_valid <= {(PORTS*4){1'b0}};
        end else begin
            if (cut_restart)
                closed_valid <= 1'b0;

            case (state)

            // joins first, then the next request
            S_IDLE: begin
                if (join_pending) begin
                    join_ack     <= join_pick;
                    active       <= (active & keep) | join_pick;
                    newest_valid <= newest_valid & ~join_pick;
                    for (p = 0; p < PORTS; p = p + 1)
                        if (join_pick[p])
                            booked_valid[p*4 +: 4] <= 4'b0000;
                end else if (bk_valid) begin
                    epoch      <= bk_epoch;
                    hp_slot    <= bk_slot;
                    hp_len     <= bk_len;
                    hp_tagged  <= bk_tagged;
                    hp_group   <= bk_group;
                    count      <= bk_count;
                    copy_bytes <= bk_len + (bk_tagged ? 11'd12 : 11'd16);
                    bytes      <= {(PORTS*19){1'b0}};
                    frame      <= open_reg;
                    step       <= 3'd0;
                    state      <= bk_marker ? S_MARK : S_MUL;
                end
            end

            // count x copy_bytes, one count bit per cycle
            S_MUL: begin
                for (p = 0; p < PORTS; p = p + 1)
                    bytes[p*19 +: 19] <= {bytes[p*19 +: 18], 1'b0} +
                        (count[p*8 + 7 - {29'd0, step}] ? {8'd0, copy_bytes} : 19'd0);
                step <= step + 3'd1;
                if (step == 3'd7) begin
                    for (p = 0; p < PORTS; p = p + 1) begin
                        member[p] <= eligible[p] && (count[p*8 +: 8] != 8'd0);
                        if (!eligible[p] && count[p*8 +: 8] != 8'd0) begin
                            drop_copies[p]        <= 1'b1;
                            drop_count[p*8 +: 8]  <= count[p*8 +: 8];
                        end
                    end
                    epoch_mismatch <= closed_valid && (epoch != expect_epoch);
                    step  <= 3'd0;
                    state <= S_SUM;
                end
            end

            // candidate frame open + step
            S_SUM: begin
                member <= member & eligible;
                for (p = 0; p < PORTS; p = p + 1)
                    if (member[p] && !eligible[p]) begin
                        drop_copies[p]       <= 1'b1;
                        drop_count[p*8 +: 8] <= count[p*8 +: 8];
                    end
                for (p = 0; p < PORTS; p = p + 1)
                    sum[p*16 +: 16] <= sum_next[p*20 +: 16];
                room  <= room_next;
                state <= S_CMP;
            end

            S_CMP: begin
                if (fits && (|member)) begin
                    for (p = 0; p < PORTS; p = p + 1)
                        if (member[p]) begin
                            booked_valid[p*4 + {30'd0, frame[1:0]}] <= 1'b1;
                            if (!newest_valid[p] || !newer_than(newest_frame[p*48 +: 16], frame[15:0])) begin
                                newest_frame[p*48 +: 48] <= frame;
                                newest_valid[p]          <= 1'b1;
                            end
                        end
                    hp_frame  <= frame;
                    hp_valid  <= member;
                    ref_count <= members_booked;
                    ref_valid <= 1'b1;
                    state     <= S_PUSH;
                end else if (step == 3'd3 || !(|member)) begin
                    // no frame in the window, or no member left in sync
                    drop_packet <= |member;
                    for (p = 0; p < PORTS; p = p + 1)
                        if (member[p]) begin
                            drop_copies[p]       <= 1'b1;
                            drop_count[p*8 +: 8] <= count[p*8 +: 8];
                        end
                    hp_valid  <= {PORTS{1'b0}};
                    ref_count <= 3'd0;
                    ref_valid <= 1'b1;
                    state     <= S_PUSH;
                end else begin
                    frame <= frame + 48'd1;
                    step  <= step + 3'd1;
                    state <= S_SUM;
                end
            end

            S_PUSH: begin
                hp_valid <= pending;
                if (ref_ready)
                    ref_valid <= 1'b0;
                if (done)
                    state <= S_IDLE;
            end

            // marker: close the frame of its epoch
            S_MARK: begin
                if (lookup_valid) begin
                    close_event  <= 1'b1;
                    closed_valid <= 1'b1;
                    closed_frame <= lookup_frame;
                    open_reg     <= lookup_frame + 48'd1;
                    expect_epoch <= {epoch[0], ~epoch[1]};
                    for (p = 0; p < PORTS; p = p + 1)
                        booked_valid[p*4 + {30'd0, lookup_frame[1:0]}] <= 1'b0;
                end
                state <= S_IDLE;
            end

            default: state <= S_IDLE;
            endcase

            // A port has nothing booked once its flush scan is over. The
            // flush waited for booking to go idle after the port left, so a
            // request that still booked the port is already counted here.
            for (p = 0; p < PORTS; p = p + 1)
                if (flushed_q[p])
                    newest_valid[p] <= 1'b0;
        end
    end

    // a is newer than b, frames within 32k of each other
    function newer_than(input [15:0] a, input [15:0] b);
        reg [15:0] d;
        begin
            d = a - b;
            newer_than = !d[15] && (d != 16'd0);
        end
    endfunction

endmodule
