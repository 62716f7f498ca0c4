// ============================================================================
// link_rx.v : return pair sampling, alignment and message decode
// ============================================================================

module link_rx #(
    parameter ACQ_CYCLES  = 1024,
    parameter ACK_TIMEOUT = 18750
) (
    input  wire        clk_link,
    input  wire        rst_link,

    input  wire [3:0]  samples,

    input  wire        flush_sent,
    input  wire [7:0]  flush_session,
    input  wire        tx_underrun,

    output reg         ev_valid,
    output reg  [51:0] ev_data,
    input  wire        ev_ready,

    output reg         sync_mark,
    output reg         code_error,
    output reg         aligned,
    output reg  [1:0]  phase
);

    localparam [3:0] EV_SYNC   = 4'd1;
    localparam [3:0] EV_CREDIT = 4'd2;
    localparam [3:0] EV_ACK    = 4'd3;
    localparam [3:0] EV_STATUS = 4'd4;
    localparam [3:0] EV_FAULT  = 4'd5;

    localparam [2:0] S_ACQ  = 3'd0;
    localparam [2:0] S_HUNT = 3'd1;
    localparam [2:0] S_LOCK = 3'd2;

    function [7:0] crc8_byte(input [7:0] crc, input [7:0] b);
        integer n;
        reg [7:0] c;
        begin
            c = crc;
            for (n = 7; n >= 0; n = n - 1)
                c = {c[6:0], 1'b0} ^ ((c[7] ^ b[n]) ? 8'h07 : 8'h00);
            crc8_byte = c;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Samples and transitions
    // ------------------------------------------------------------------------

    reg  [3:0] s_now;
    reg        s_prev3;
    always @(posedge clk_link) begin
        s_now   <= samples;
        s_prev3 <= s_now[3];
    end

    wire [3:0] edges = {s_now[3] ^ s_now[2], s_now[2] ^ s_now[1],
                        s_now[1] ^ s_now[0], s_now[0] ^ s_prev3};

    // ------------------------------------------------------------------------
    // Phase choice and tracking
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         locked;
    reg  [10:0] acq_timer;
    reg  [10:0] edge_count [0:3];
    reg  signed [4:0] track;
    reg         double_next;
    reg         realign;
    wire        lock_now;
    wire        hunt_give_up;

    wire [1:0] late_pos  = phase + 2'd1;
    wire [1:0] early_pos = phase + 2'd3;
    wire       edge_late  = edges[late_pos];
    wire       edge_early = edges[early_pos];

    // Position with most transitions, searched in three registered steps,
    // each compare registered before the select that it drives. Counting
    // stops at ACQ_CYCLES and the phase is taken three cycles later.
    wire        counting = (acq_timer < ACQ_CYCLES[10:0]);
    reg  [1:0]  max01;
    reg  [1:0]  max23;
    reg  [10:0] count01;
    reg  [10:0] count23;
    reg         above01;
    reg         above23;
    reg         above_all;
    always @(posedge clk_link) begin
        above01   <= (edge_count[1] > edge_count[0]);
        above23   <= (edge_count[3] > edge_count[2]);
        max01     <= above01 ? 2'd1 : 2'd0;
        count01   <= above01 ? edge_count[1] : edge_count[0];
        max23     <= above23 ? 2'd3 : 2'd2;
        count23   <= above23 ? edge_count[3] : edge_count[2];
        above_all <= (count23 > count01);
    end

    wire [1:0]  maxpos = above_all ? max23 : max01;

    // Recovered bits of this cycle, first in bit 0. No bit is taken while
    // acquiring or in the cycle after a step across the cycle edge, and the
    // flag for both is kept as a register of its own.
    reg        hold_bits;
    reg  [1:0] nbits;
    reg  [1:0] bits;
    always @(*) begin
        nbits = hold_bits ? 2'd0 : double_next ? 2'd2 : 2'd1;
        bits  = double_next ? {s_now[3], s_prev3} : {1'b0, s_now[phase]};
    end

    integer i;
    always @(posedge clk_link) begin
        double_next <= 1'b0;
        hold_bits   <= 1'b0;
        if (rst_link || realign || hunt_give_up) begin
            state     <= S_ACQ;
            locked    <= 1'b0;
            hold_bits <= 1'b1;
            acq_timer <= 11'd0;
            track     <= 5'sd0;
            phase     <= 2'd0;
            for (i = 0; i < 4; i = i + 1)
                edge_count[i] <= 11'd0;
        end else if (state == S_ACQ) begin
            for (i = 0; i < 4; i = i + 1)
                if (edges[i] && counting)
                    edge_count[i] <= edge_count[i] + 11'd1;
            acq_timer <= acq_timer + 11'd1;
            if (acq_timer == ACQ_CYCLES[10:0] + 11'd3) begin
                state <= S_HUNT;
                phase <= maxpos + 2'd2;
            end else begin
                hold_bits <= 1'b1;
            end
        end else begin
            if (lock_now) begin
                state  <= S_LOCK;
                locked <= 1'b1;
            end

            // Move the sample point one step after eight net votes. A step
            // across the cycle edge gives zero or two bits in the next cycle.
            if (edge_late && !edge_early && track == -5'sd7) begin
                track <= 5'sd0;
                phase <= phase - 2'd1;
                if (phase == 2'd0)
                    double_next <= 1'b1;
            end else if (edge_early && !edge_late && track == 5'sd7) begin
                track <= 5'sd0;
                phase <= phase + 2'd1;
                if (phase == 2'd3)
                    hold_bits <= 1'b1;
            end else if (edge_late && !edge_early)
                track <= track - 5'sd1;
            else if (edge_early && !edge_late)
                track <= track + 5'sd1;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol alignment
    // ------------------------------------------------------------------------

    reg  [9:1] shreg;
    reg  [3:0] bitcnt;
    reg  [8:0] hunt_bits;

    function is_comma(input [6:0] v);
        is_comma = (v[6:0] == 7'b1111100) || (v[6:0] == 7'b0000011);
    endfunction

    wire [9:0] sh1 = {bits[0], shreg[9:1]};
    wire [9:0] sh2 = {bits[1], sh1[9:1]};

    // Commas ending on the first or second bit of a cycle are found in the
    // shift register alone, so both are decoded a cycle ahead from its next
    // value. That value is the register shifted by none, one or two bits,
    // and the second of two bits is the last sample of this cycle, so four
    // windows of registers cover every case and the bit count only selects.
    wire comma_w0 = is_comma(shreg[7:1]);
    wire comma_w1 = is_comma(shreg[8:2]);
    wire comma_w2 = is_comma(shreg[9:3]);
    wire comma_w3 = is_comma({s_prev3, shreg[9:4]});

    reg        comma1;
    reg        comma2;
    always @(posedge clk_link) begin
        comma1 <= hold_bits ? comma_w0 : double_next ? comma_w2 : comma_w1;
        comma2 <= hold_bits ? comma_w1 : double_next ? comma_w3 : comma_w2;
    end

    // The symbol ends on the first or the second bit of this cycle. Whether
    // the count stands at 9 or 8 is kept as a flag, set from the count and
    // the bits of the cycle before, so the end test holds no compare. A
    // symbol end or a clear never leaves the count at 8 or 9.
    reg  at9;
    reg  at8;
    wire end1 = !hold_bits && (locked ? at9 : comma1);
    wire end2 = double_next && (locked ? at8 : (!comma1 && comma2));
    wire one_bit  = !hold_bits && !double_next;
    wire bits_clear = rst_link || realign || state == S_ACQ;

    always @(posedge clk_link) begin
        at9 <= !bits_clear && !end1 && !end2
            && ((bitcnt == 4'd9 && hold_bits) || (bitcnt == 4'd8 && one_bit) || (bitcnt == 4'd7 && double_next));
        at8 <= !bits_clear && !end1 && !end2
            && ((bitcnt == 4'd8 && hold_bits) || (bitcnt == 4'd7 && one_bit) || (bitcnt == 4'd6 && double_next));
    end

    assign lock_now     = !locked && (end1 || end2);
    assign hunt_give_up = !locked && (hunt_bits >= 9'd320);

    reg        sym_valid;
    reg  [9:0] sym;
    reg        sym_misaligned;

    always @(posedge clk_link) begin
        sym_valid      <= 1'b0;
        sym_misaligned <= 1'b0;
        if (bits_clear) begin
            bitcnt    <= 4'd0;
            hunt_bits <= 9'd0;
            shreg     <= 9'd0;
        end else begin
            if (nbits == 2'd1)
                shreg <= sh1[9:1];
            else if (nbits == 2'd2)
                shreg <= sh2[9:1];
            if (!locked)
                hunt_bits <= hunt_bits + {7'd0, nbits};
            else
                hunt_bits <= 9'd0;

            if (end1) begin
                sym_valid <= 1'b1;
                bitcnt    <= (nbits == 2'd2) ? 4'd1 : 4'd0;
            end else if (end2) begin
                sym_valid <= 1'b1;
                bitcnt    <= 4'd0;
            end else begin
                bitcnt <= bitcnt + {2'd0, nbits};
            end

            if (locked && ((nbits != 2'd0 && !end1 && comma1)
                        || (nbits == 2'd2 && !end2 && comma2)))
                sym_misaligned <= 1'b1;
        end
    end

    always @(posedge clk_link) begin
        if (end1)
            sym <= sh1;
        else if (end2)
            sym <= sh2;
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    reg        rd;
    wire       dec_k;
    wire [7:0] dec_data;
    wire       dec_err;
    wire       dec_rd;

    link_dec8b10b u_dec (
        .clk        (clk_link),
        .symbol     (sym),
        .rd_in      (rd),
        .k          (dec_k),
        .data       (dec_data),
        .code_error (dec_err),
        .rd_out     (dec_rd)
    );

    reg        dec_valid;
    reg        d_valid;
    reg        d_k;
    reg  [7:0] d_data;
    reg        d_err;

    // the decoder answers a cycle after the symbol
    always @(posedge clk_link) begin
        if (rst_link || realign) begin
            rd        <= 1'b0;
            dec_valid <= 1'b0;
            d_valid   <= 1'b0;
        end else begin
            dec_valid <= sym_valid;
            d_valid   <= dec_valid;
            if (dec_valid)
                rd <= dec_rd;
        end
    end

    // IDLE is decoded beside the symbol for the comma watch
    reg        d_comma;
    always @(posedge clk_link) begin
        if (dec_valid) begin
            d_k     <= dec_k;
            d_data  <= dec_data;
            d_err   <= dec_err;
            d_comma <= dec_k && (dec_data == 8'hBC);
        end
    end

    // ------------------------------------------------------------------------
    // Alignment loss
    // ------------------------------------------------------------------------

    reg  [5:0] since_comma;
    reg  [11:0] symbol_index;
    reg  [11:0] error_time [0:2];
    reg  [2:0] error_seen;
    reg  [1:0] misaligned_run;

    wire       d_idle    = d_valid && !d_err && d_comma;
    wire       crc_error;
    wire       d_error   = (d_valid && d_err) || crc_error;
    // The age of the third error back is taken two cycles ahead and compared
    // one cycle ahead, to keep the subtraction out of the compare. While
    // locked, symbols are at least five cycles apart (ten bits, at most two
    // a cycle) and a CRC error follows its symbol by a cycle, so in those two
    // cycles at most one symbol is counted and no error is taken. The last
    // term keeps the wrap of the 12-bit age as a one-cycle compare sees it.
    reg  [11:0] burst_age;
    reg         age_counted;
    reg         burst_near;
    always @(posedge clk_link) begin
        burst_age   <= symbol_index - error_time[2];
        age_counted <= d_valid;
        burst_near  <= ((burst_age[11:6] == 6'd0) && !((age_counted || d_valid) && burst_age[5:0] == 6'd63))
                       || (age_counted && burst_age == 12'hFFF);
    end

    wire       burst     = d_error && error_seen[2] && burst_near;
    // Symbols are several cycles apart, so the count compared a cycle ahead
    // is the count of this symbol.
    reg        comma_late;
    always @(posedge clk_link)
        comma_late <= (since_comma == 6'd31);

    wire       comma_lost = locked && d_valid && !d_idle && comma_late;
    reg        loss_comma;
    reg        loss_burst;

    always @(posedge clk_link) begin
        loss_comma <= 1'b0;
        loss_burst <= 1'b0;
        realign    <= 1'b0;
        if (rst_link || realign || !locked) begin
            since_comma    <= 6'd0;
            error_seen     <= 3'd0;
            misaligned_run <= 2'd0;
            symbol_index   <= 12'd0;
        end else begin
            if (d_valid) begin
                symbol_index <= symbol_index + 12'd1;
                since_comma  <= d_idle ? 6'd0 : since_comma + 6'd1;
                if (d_idle)
                    misaligned_run <= 2'd0;
            end
            if (sym_misaligned)
                misaligned_run <= misaligned_run + 2'd1;
            if (d_error)
                error_seen <= {error_seen[1:0], 1'b1};
            if (burst) begin
                loss_burst <= 1'b1;
                realign    <= 1'b1;
            end else if (comma_lost || misaligned_run == 2'd2) begin
                loss_comma <= 1'b1;
                realign    <= 1'b1;
            end
        end
    end

    // Every error is counted, one symbol at most. The symbol that gives the
    // lock is skipped, because its disparity is checked against a guess.
    reg rd_known;
    always @(posedge clk_link) begin
        code_error <= 1'b0;
        if (rst_link || realign || !locked) begin
            rd_known <= 1'b0;
        end else begin
            if (d_valid)
                rd_known <= 1'b1;
            code_error <= (d_valid && d_err && rd_known) || crc_error;
        end
    end

    // error times matter only behind error_seen
    always @(posedge clk_link) begin
        if (d_error) begin
            error_time[0] <= symbol_index;
            error_time[1] <= error_time[0];
            error_time[2] <= error_time[1];
        end
    end

    always @(posedge clk_link) begin
        if (rst_link)
            aligned <= 1'b0;
        else
            aligned <= locked && !realign;
    end

    // ------------------------------------------------------------------------
    // Message parser
    // ------------------------------------------------------------------------

    reg  [2:0]  msg_type;
    reg  [2:0]  msg_left;
    reg         msg_active;
    reg  [47:0] msg_body;
    reg  [7:0]  msg_crc;
    reg         got_valid;
    reg         crc_bad;
    assign crc_error = crc_bad;

    wire        msg_byte = d_valid && !d_err && !d_k && msg_active;
    wire        msg_end  = msg_byte && msg_left == 3'd0;

    always @(posedge clk_link) begin
        got_valid <= 1'b0;
        crc_bad   <= 1'b0;
        if (rst_link)
            sync_mark <= 1'b0;
        if (rst_link || realign || !locked) begin
            msg_active <= 1'b0;
        end else if (d_valid) begin
            if (d_err) begin
                msg_active <= 1'b0;
            end else if (d_k) begin
                msg_active <= 1'b1;
                case (d_data)
                    8'h3C:   sync_mark <= !sync_mark;
                    8'h9C, 8'hDC, 8'hFB: ;
                    default: msg_active <= 1'b0;
                endcase
            end else if (msg_end) begin
                msg_active <= 1'b0;
                got_valid  <= (d_data == msg_crc);
                crc_bad    <= (d_data != msg_crc);
            end
        end
    end

    // The body of a message holds from its CRC until the next start code, so
    // the event stage reads it in place. Bytes left from an earlier, longer
    // message sit above the fields of a short one and are never read.
    always @(posedge clk_link) begin
        if (d_valid && d_k) begin
            msg_crc <= 8'd0;
            case (d_data)
                8'h3C:   begin msg_type <= EV_SYNC[2:0];   msg_left <= 3'd6; end
                8'h9C:   begin msg_type <= EV_CREDIT[2:0]; msg_left <= 3'd2; end
                8'hDC:   begin msg_type <= EV_ACK[2:0];    msg_left <= 3'd3; end
                default: begin msg_type <= EV_STATUS[2:0]; msg_left <= 3'd1; end
            endcase
        end else if (msg_byte && msg_left != 3'd0) begin
            msg_body <= {msg_body[39:0], d_data};
            msg_crc  <= crc8_byte(msg_crc, d_data);
            msg_left <= msg_left - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Credits, flush answers and faults
    // ------------------------------------------------------------------------

    reg  [7:0]  await_session;
    reg  [15:0] last_count;
    reg  [15:0] credit_delta;
    reg         credit_same;
    reg         session_same;
    reg         awaiting;
    reg  [14:0] ack_timer;
    localparam [14:0] ACK_LAST = ACK_TIMEOUT[14:0] - 15'd1;
    reg         recovering;
    reg  [5:0]  fault_pending;
    reg         ready_now;
    reg         ready_seen;

    // compares for the event stage, taken in every cycle from the body
    always @(posedge clk_link) begin
        credit_delta <= msg_body[15:0] - last_count;
        credit_same  <= (msg_body[15:0] == last_count);
        session_same <= (msg_body[23:16] == await_session);
        if (flush_sent)
            await_session <= flush_session;
    end

    wire        got_sync     = got_valid && msg_type == EV_SYNC[2:0];
    wire        got_credit   = got_valid && msg_type == EV_CREDIT[2:0];
    wire        got_ack      = got_valid && msg_type == EV_ACK[2:0];
    wire        got_status   = got_valid && msg_type == EV_STATUS[2:0];
    // a FLUSH sent in the compare cycle or since renews the awaited session
    reg         flush_sent_d;
    wire        ack_match    = got_ack && awaiting && !flush_sent && !flush_sent_d && session_same;
    wire        credit_new   = got_credit && !awaiting;
    // The FIFO's ready is taken through a register, because its full test
    // is too deep to feed the event mux. Events are rare against 16 places.
    wire        ready_rise   = !ready_seen && ready_now;
    // ack_at_end holds ack_timer == ACK_TIMEOUT, kept beside the timer so
    // that no compare sits in front of awaiting.
    reg         ack_at_end;
    wire        ack_expired  = awaiting && !flush_sent && ack_at_end;
    wire        status_fault = got_status && msg_body[0];

    // causes: comma loss, code-error burst, MAC error, FLUSH_ACK timeout,
    // reset, transmit underrun
    wire [5:0]  fault_new = {tx_underrun && !recovering, ready_rise, ack_expired,
                             status_fault && !recovering,
                             loss_burst && !recovering,
                             loss_comma && !recovering};
    wire        fault_push = !got_valid && (fault_pending != 6'd0) && ready_now;

    always @(posedge clk_link) begin
        flush_sent_d <= flush_sent;
        if (rst_link) begin
            ev_valid      <= 1'b0;
            awaiting      <= 1'b0;
            recovering    <= 1'b1;
            last_count    <= 16'd0;
            fault_pending <= 6'd0;
            ready_now     <= 1'b0;
            ready_seen    <= 1'b0;
            ack_timer     <= 15'd0;
            ack_at_end    <= (ACK_TIMEOUT[14:0] == 15'd0);
        end else begin
            ev_valid      <= got_sync || got_status || (credit_new && !credit_same) || ack_match
                          || fault_push;
            ready_now     <= ev_ready;
            ready_seen    <= ready_now;
            fault_pending <= (fault_push ? 6'd0 : fault_pending) | fault_new;
            if (fault_new != 6'd0)
                recovering <= 1'b1;

            if (flush_sent) begin
                awaiting   <= 1'b1;
                ack_timer  <= 15'd0;
                ack_at_end <= (ACK_TIMEOUT[14:0] == 15'd0);
                recovering <= 1'b1;
            end else if (ack_expired) begin
                awaiting <= 1'b0;
            end else if (awaiting) begin
                ack_timer  <= ack_timer + 15'd1;
                ack_at_end <= (ack_timer == ACK_LAST);
            end

            if (credit_new)
                last_count <= msg_body[15:0];
            if (ack_match) begin
                awaiting   <= 1'b0;
                recovering <= 1'b0;
                last_count <= 16'd0;
            end
        end
    end

    // The event word is formed in every cycle and pushed only with ev_valid.
    // Fields that the core does not read for a type carry whatever the body
    // holds.
    always @(posedge clk_link) begin
        if (got_valid) begin
            ev_data[51:48] <= {1'b0, msg_type};
            ev_data[15:0]  <= got_credit ? credit_delta : msg_body[15:0];
        end else begin
            ev_data[51:48] <= EV_FAULT;
            ev_data[15:0]  <= {10'd0, fault_pending};
        end
        ev_data[47:16] <= msg_body[47:16];
    end

endmodule
