// ============================================================================
// buf_sram_ctrl.v : burst arbiter and NoBL SRAM command path
// ============================================================================

module buf_sram_ctrl #(
    parameter PORTS        = 4,
    parameter READ_LATENCY = 4,
    parameter TURNAROUND   = 1,
    parameter BURST        = 32,
    parameter DATA_LOG2    = 6
) (
    input  wire                         clk_sram,
    input  wire                         rst_sram,

    // write words {eop, addr[18:0], data[63:0]}
    input  wire                         wf_valid,
    output wire                         wf_ready,
    input  wire [83:0]                  wf_data,

    // read requests {stamp[15:0], slot[10:0], words[7:0]}
    input  wire [PORTS-1:0]             rq_valid,
    output wire [PORTS-1:0]             rq_ready,
    input  wire [PORTS*35-1:0]          rq_data,

    // read words {parity error, data[63:0]} into the per-port FIFOs
    output wire [PORTS-1:0]             rd_push,
    output reg  [PORTS*65-1:0]          rd_word,
    input  wire [PORTS*(DATA_LOG2+1)-1:0] rd_level,

    // fabric side of the SRAM I/O registers, one drive enable per byte lane
    output reg  [18:0]                  sram_addr,
    output reg                          sram_ce_n,
    output reg                          sram_we_n,
    output wire                         sram_adv_ld_n,
    output wire [7:0]                   sram_bw_n,
    output wire                         sram_oe_n,
    output reg  [71:0]                  sram_dq_out,
    output wire [7:0]                   sram_dq_oe,
    input  wire [71:0]                  sram_dq_in,

    // bus statistics and errors
    output reg                          stat_command,
    output reg                          stat_wait,
    output reg                          parity_error,
    output reg  [31:0]                  stat_counts
);

    localparam CLIENTS = PORTS + 1;
    localparam DEPTH   = 1 << DATA_LOG2;
    localparam [2:0] TURN_CYCLES = TURNAROUND;
    localparam [5:0] BURST_WORDS = BURST;
    localparam [DATA_LOG2+1:0] ROOM_LIMIT = DEPTH - BURST;
    localparam ROOM_TOP = DATA_LOG2 + 1;

    integer p;
    integer k;
    integer c;
    integer d;

    // Every command loads its own address and writes all bytes. The devices
    // drive the bus only in read data cycles, so output enable stays low.
    assign sram_adv_ld_n = 1'b0;
    assign sram_bw_n     = 8'h00;
    assign sram_oe_n     = 1'b0;

    // ========================================================================
    // Reset copies
    // ========================================================================

    // One copy for the arbiter and one for each edge of the die, so the reset
    // of the edge registers never crosses the die.
    wire rst_main;
    wire rst_left;
    wire rst_right;

    buf_copy #(.INIT(1'b1)) u_rst_main  (.clk(clk_sram), .rst(1'b0), .d(rst_sram), .q(rst_main));
    buf_copy #(.INIT(1'b1)) u_rst_left  (.clk(clk_sram), .rst(1'b0), .d(rst_sram), .q(rst_left));
    buf_copy #(.INIT(1'b1)) u_rst_right (.clk(clk_sram), .rst(1'b0), .d(rst_sram), .q(rst_right));

    // ========================================================================
    // Write word slice
    // ========================================================================

    // The write FIFO's block RAM output goes straight into a register, with
    // no logic in front of it. Address and end of packet then wait in a
    // slice beside the arbiter. Data and parity wait in a distributed RAM
    // written in step with the slice, so taking a word moves two pointers
    // rather than enabling 72 registers spread towards both edges. The FIFO
    // and the raw register share one reset source, because the raw register
    // also takes a word in reset.
    reg         raw_full;
    reg  [83:0] raw;
    wire        raw_ready;
    wire        raw_take = raw_full && raw_ready;

    assign wf_ready = !raw_full || raw_ready;

    always @(posedge clk_sram) begin
        if (wf_ready)
            raw <= wf_data;

        if (rst_main)
            raw_full <= 1'b0;
        else
            raw_full <= (wf_valid && wf_ready) || (raw_full && !raw_ready);
    end

    wire        word_valid;
    wire        word_take;
    wire        word_eop;
    wire [18:0] word_addr;

    buf_skid #(.WIDTH(20)) u_word (
        .clk       (clk_sram),
        .rst       (rst_main),
        .in_valid  (raw_full),
        .in_ready  (raw_ready),
        .in_data   (raw[83:64]),
        .out_valid (word_valid),
        .out_ready (word_take),
        .out_data  ({word_eop, word_addr})
    );

    function [7:0] byte_parity(input [63:0] data);
        integer b;
        begin
            for (b = 0; b < 8; b = b + 1)
                byte_parity[b] = ^data[63 - 8*b -: 8];
        end
    endfunction

    reg  [71:0] word_ram [0:15];
    reg  [3:0]  ram_write;
    reg  [3:0]  ram_read;
    wire [71:0] word_data = word_ram[ram_read];

    always @(posedge clk_sram) begin
        if (raw_take)
            word_ram[ram_write] <= {byte_parity(raw[63:0]), raw[63:0]};

        if (rst_main) begin
            ram_write <= 4'd0;
            ram_read  <= 4'd0;
        end else begin
            if (raw_take)
                ram_write <= ram_write + 4'd1;
            if (word_take)
                ram_read <= ram_read + 4'd1;
        end
    end

    // ========================================================================
    // Read ports
    // ========================================================================

    reg  [PORTS-1:0]     port_active;
    reg  [PORTS-1:0]     port_stamp_ok;
    reg  [15:0]          port_stamp   [0:PORTS-1];
    reg  [10:0]          port_slot    [0:PORTS-1];
    reg  [7:0]           port_word    [0:PORTS-1];
    reg  [7:0]           port_left    [0:PORTS-1];
    reg  [DATA_LOG2:0]   port_owed    [0:PORTS-1];
    reg  [5:0]           port_burst   [0:PORTS-1];
    reg  [PORTS-1:0]     port_one;
    reg  [PORTS-1:0]     port_more;
    reg  [DATA_LOG2:0]   level_far    [0:PORTS-1];
    reg  [DATA_LOG2:0]   level_seen   [0:PORTS-1];
    reg  [DATA_LOG2:0]   owed_then    [0:PORTS-1];
    reg  [ROOM_TOP:0]    room_seen    [0:PORTS-1];
    reg  [15:0]          done_stamp;

    assign rq_ready = ~port_active;

    // done_stamp counts packets whose last word has been written
    wire [PORTS*16-1:0] stamp_gap;
    genvar g;
    generate
        for (g = 0; g < PORTS; g = g + 1) begin : g_gap
            assign stamp_gap[g*16 +: 16] = done_stamp - port_stamp[g];
        end
    endgenerate

    // ========================================================================
    // Arbiter
    // ========================================================================

    // The next burst is chosen a cycle ahead from registered eligibility.
    // Each client's eligibility is formed beside its own state and copied
    // once more beside the arbiter, because a port's state is pulled towards
    // its FIFO. A grant takes five cycles to reach the copy, so the client
    // loaded in each of the last five cycles is masked.
    reg  [CLIENTS-1:0]  ready;
    reg  [CLIENTS-1:0]  eligible;
    reg  [CLIENTS-1:0]  loaded_1;
    reg  [CLIENTS-1:0]  loaded_2;
    reg  [CLIENTS-1:0]  loaded_3;
    reg  [CLIENTS-1:0]  loaded_4;
    reg  [CLIENTS-1:0]  loaded_5;
    reg  [CLIENTS-1:0]  above;
    reg  [CLIENTS-1:0]  pick;
    reg                 pick_any;
    reg                 pick_fresh;

    function [CLIENTS-1:0] lowest(input [CLIENTS-1:0] bits);
        integer n;
        begin
            lowest = {CLIENTS{1'b0}};
            for (n = CLIENTS - 1; n >= 0; n = n - 1)
                if (bits[n])
                    lowest = {{(CLIENTS-1){1'b0}}, 1'b1} << n;
        end
    endfunction

    wire [CLIENTS-1:0]  candidates = eligible & ~(loaded_1 | loaded_2 | loaded_3 | loaded_4 | loaded_5);
    wire [CLIENTS-1:0]  upper      = candidates & above;
    wire [CLIENTS-1:0]  choice     = lowest(upper) | (lowest(candidates) & {CLIENTS{~|upper}});

    // Fields of the registered pick. The pick is one-hot, so each field is an
    // OR of masked terms, which keeps constants out of the register inputs
    // and synthesis from turning them into synchronous resets.
    reg  [1:0]          pick_port;
    reg  [CLIENTS-1:0]  pick_above;
    reg  [5:0]          pick_burst;
    reg                 pick_one;
    reg  [18:0]         pick_addr;
    always @(*) begin
        pick_port  = 2'd0;
        pick_above = {CLIENTS{1'b0}};
        pick_burst = {6{pick[0]}} & BURST_WORDS;
        pick_one   = pick[0] && (BURST == 1);
        pick_addr  = 19'd0;
        for (c = 1; c < CLIENTS; c = c + 1)
            pick_above[c] = |(pick & ({CLIENTS{1'b1}} >> (CLIENTS - c)));
        for (d = 0; d < PORTS; d = d + 1) begin
            pick_port  = pick_port  | ({2{pick[d + 1]}} & d[1:0]);
            pick_burst = pick_burst | ({6{pick[d + 1]}} & port_burst[d]);
            pick_one   = pick_one   | (pick[d + 1] & port_one[d]);
            pick_addr  = pick_addr  | ({19{pick[d + 1]}} & {port_slot[d], port_word[d]});
        end
    end

    // ========================================================================
    // Burst in progress
    // ========================================================================

    // turn_write and turn_read say whether a command of that direction may
    // go now without breaking the turnaround rule.
    reg         cur_valid;
    reg         cur_write;
    reg  [1:0]  cur_port;
    reg  [5:0]  cur_left;
    reg         cur_one;
    reg  [18:0] cur_addr;
    reg         last_write;
    reg  [2:0]  idle_run;
    reg         turn_write;
    reg         turn_read;

    wire        go      = cur_valid && (cur_write ? turn_write : turn_read);
    wire        issue_w = go && cur_write && word_valid;
    wire        issue_r = go && !cur_write;
    wire        issue   = issue_w || issue_r;
    wire        finish  = !cur_valid ||
                          (go && (cur_one || (cur_write && (!word_valid || word_eop))));
    wire        load    = finish && pick_any && pick_fresh;

    assign word_take = issue_w;

    wire [2:0]  idle_next = issue ? 3'd0 : idle_run + {2'd0, idle_run != 3'd4};
    wire        last_next = issue ? cur_write : last_write;

    always @(posedge clk_sram) begin
        pick       <= choice;
        pick_any   <= |candidates;
        pick_fresh <= !load;

        if (issue) begin
            cur_left <= cur_left - 6'd1;
            cur_one  <= (cur_left == 6'd2);
            cur_addr <= cur_addr + 19'd1;
        end

        if (load) begin
            cur_write <= pick[0];
            cur_port  <= pick_port;
            cur_left  <= pick_burst;
            cur_one   <= pick_one;
            cur_addr  <= pick_addr;
        end

        if (rst_main) begin
            cur_valid  <= 1'b0;
            cur_write  <= 1'b0;
            last_write <= 1'b0;
            idle_run   <= 3'd4;
            turn_write <= 1'b1;
            turn_read  <= 1'b1;
            above      <= {CLIENTS{1'b0}};
            loaded_1   <= {CLIENTS{1'b0}};
            loaded_2   <= {CLIENTS{1'b0}};
            loaded_3   <= {CLIENTS{1'b0}};
            loaded_4   <= {CLIENTS{1'b0}};
            loaded_5   <= {CLIENTS{1'b0}};
        end else begin
            loaded_1 <= pick & {CLIENTS{load}};
            loaded_2 <= loaded_1;
            loaded_3 <= loaded_2;
            loaded_4 <= loaded_3;
            loaded_5 <= loaded_4;

            last_write <= last_next;
            idle_run   <= idle_next;
            turn_write <= last_next || (idle_next >= TURN_CYCLES);
            turn_read  <= !last_next || (idle_next >= TURN_CYCLES);

            if (load) begin
                above     <= pick_above;
                cur_valid <= 1'b1;
            end else if (finish) begin
                cur_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Port bookkeeping
    // ========================================================================

    // Grants reach the port state one cycle later, off the load path. The
    // data FIFOs may sit beside their ports, far from the arbiter, so each
    // FIFO level passes a register near its FIFO and one here. The words
    // owed are delayed by the same two cycles, so level and room are sampled
    // in one cycle and the test never counts a word twice or misses one.
    reg  [PORTS-1:0] owed_add;
    reg  [5:0]       owed_burst;
    reg  [PORTS-1:0] pushed;

    always @(posedge clk_sram) begin
        owed_burst <= pick_burst;

        for (p = 0; p < PORTS; p = p + 1) begin
            level_far[p]  <= rd_level[p*(DATA_LOG2+1) +: DATA_LOG2+1];
            level_seen[p] <= level_far[p];
            owed_then[p]  <= port_owed[p];
            room_seen[p]  <= ROOM_LIMIT - {1'b0, owed_then[p]};

            // A port takes the fields of the request it waits for. The word
            // index restarts by masking rather than by a reset branch.
            if (!port_active[p]) begin
                port_stamp[p] <= rq_data[p*35 + 19 +: 16];
                port_slot[p]  <= rq_data[p*35 + 8 +: 11];
                port_left[p]  <= rq_data[p*35 +: 8];
            end else if (owed_add[p]) begin
                port_left[p] <= port_left[p] - {2'd0, owed_burst};
            end
            port_word[p] <= {8{port_active[p]}} &
                            (port_word[p] + ({2'd0, owed_burst} & {8{owed_add[p]}}));

            port_burst[p] <= ({6{port_left[p] > BURST}} & BURST_WORDS) |
                             ({6{port_left[p] <= BURST}} & port_left[p][5:0]);
            port_one[p]   <= (port_left[p] == 8'd1) || (BURST == 1);
            port_more[p]  <= (port_left[p] != 8'd0);
        end

        if (rst_main) begin
            port_active   <= {PORTS{1'b0}};
            port_stamp_ok <= {PORTS{1'b0}};
            ready         <= {CLIENTS{1'b0}};
            eligible      <= {CLIENTS{1'b0}};
            done_stamp    <= 16'd0;
            owed_add      <= {PORTS{1'b0}};
            for (p = 0; p < PORTS; p = p + 1)
                port_owed[p] <= {(DATA_LOG2+1){1'b0}};
        end else begin
            if (issue_w && word_eop)
                done_stamp <= done_stamp + 16'd1;

            ready[0]    <= word_valid;
            eligible    <= ready;
            owed_add    <= pick[PORTS:1] & {PORTS{load}};

            for (p = 0; p < PORTS; p = p + 1) begin

                // take a request, then wait until its packet has left the
                // write FIFO
                port_active[p]   <= port_active[p] ?
                                    !(owed_add[p] && port_left[p] == {2'd0, owed_burst}) :
                                    (rq_valid[p] && rq_data[p*35 +: 8] != 8'd0);
                port_stamp_ok[p] <= port_active[p] && (port_stamp_ok[p] || !stamp_gap[p*16 + 15]);

                port_owed[p] <= port_owed[p]
                              + (owed_add[p] ? {{(DATA_LOG2-5){1'b0}}, owed_burst} : {(DATA_LOG2+1){1'b0}})
                              - {{DATA_LOG2{1'b0}}, pushed[p]};

                // room for a whole burst, whatever its length
                ready[p + 1] <= port_active[p] && port_stamp_ok[p] && port_more[p] &&
                    !room_seen[p][ROOM_TOP] && ({1'b0, level_seen[p]} <= room_seen[p]);
            end
        end
    end

    // ========================================================================
    // Command and write data
    // ========================================================================

    // Commands and write data leave the arbiter through one register in the
    // middle and one at the edge of their pins. The lane drive enables take
    // one more step, a flop per edge feeding a flop per lane, so the enable
    // never fans out across the die. They start a cycle early to match.
    reg         cmd_ce_n;
    reg         cmd_we_n;
    reg  [18:0] cmd_addr;
    reg         wr_valid_0;
    reg         wr_valid_1;
    reg  [71:0] wr_data_0;
    reg  [71:0] wr_data_1;
    reg  [71:0] wr_data_2;

    // The address has no reset but must never show unknown bits, so the
    // burst address starts from its configuration value.
    initial begin
        cur_addr  = 19'd0;
        cmd_addr  = 19'd0;
        sram_addr = 19'd0;
    end

    // Device 0 (lanes 0 to 3) is on the left edge and device 1 on the right.
    // The flop of each edge enables that edge's data registers and feeds its
    // lane registers, so all of them are pulled beside their pins. The lane
    // registers hold the inverse of the enable, which the I/O cell inverts
    // again, so no LUT sits between them and the pins.
    wire [1:0] drive_edge;
    wire [7:0] lane_off;

    buf_copy u_drive_left  (.clk(clk_sram), .rst(rst_left),  .d(wr_valid_1), .q(drive_edge[0]));
    buf_copy u_drive_right (.clk(clk_sram), .rst(rst_right), .d(wr_valid_1), .q(drive_edge[1]));

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            buf_copy #(.INIT(1'b1)) u_off (
                .clk (clk_sram),
                .rst ((lane < 4) ? rst_left : rst_right),
                .d   (!drive_edge[lane / 4]),
                .q   (lane_off[lane])
            );
        end
    endgenerate

    assign sram_dq_oe = ~lane_off;

    always @(posedge clk_sram) begin
        cmd_addr  <= cur_write ? word_addr : cur_addr;
        sram_addr <= cmd_addr;

        wr_data_0 <= word_data;
        wr_data_1 <= wr_data_0;
        wr_data_2 <= wr_data_1;
        if (drive_edge[0])
            sram_dq_out[35:0] <= wr_data_2[35:0];
        if (drive_edge[1])
            sram_dq_out[71:36] <= wr_data_2[71:36];

        if (rst_main) begin
            cmd_ce_n   <= 1'b1;
            cmd_we_n   <= 1'b1;
            wr_valid_0 <= 1'b0;
            wr_valid_1 <= 1'b0;
        end else begin
            cmd_ce_n   <= !issue;
            cmd_we_n   <= !issue_w;
            wr_valid_0 <= issue_w;
            wr_valid_1 <= wr_valid_0;
        end

        // the controls are on the left edge
        if (rst_left) begin
            sram_ce_n <= 1'b1;
            sram_we_n <= 1'b1;
        end else begin
            sram_ce_n <= cmd_ce_n;
            sram_we_n <= cmd_we_n;
        end
    end

    // ========================================================================
    // Read return
    // ========================================================================

    // The edge register of the command adds one cycle on the way out, so a
    // read is captured READ_LATENCY + 1 cycles after its command register.
    // The capture sits at the edge of the pins and the hop register further
    // in, and each holds bits of one edge only. The parity bits are all on
    // the right edge and protect bytes of both, so a byte is compared with
    // its parity bit only behind the hop, in the middle of the die.
    localparam RETURN = READ_LATENCY + 1;

    reg  [RETURN:0]      ret_valid;
    reg  [1:0]           ret_port [0:RETURN];
    reg                  cap_valid;
    reg  [1:0]           cap_port;
    reg  [71:0]          cap_data;
    reg  [15:0]          cap_nibble;
    reg                  hop_valid;
    reg  [1:0]           hop_port;
    reg  [71:0]          hop_data;
    reg  [15:0]          hop_nibble;
    reg                  check_valid;
    reg  [1:0]           check_port;
    reg  [64:0]          check_word;
    wire [PORTS-1:0]     deliver;
    wire [PORTS*65-1:0]  deliver_word;

    // Byte i is nibbles 15 - 2i and 14 - 2i, and bit 64 + i its parity.
    wire [15:0] in_nibble;
    reg  [7:0]  byte_bad;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_nibble
            assign in_nibble[n] = ^sram_dq_in[4*n +: 4];
        end
    endgenerate

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            byte_bad[k] = hop_nibble[15 - 2*k] ^ hop_nibble[14 - 2*k] ^ hop_data[64 + k];
    end

    // Each edge's capture registers load only when a read word arrives, from
    // a flop of that edge, which holds them beside their pins. Nibbles 0 to 8
    // are on the left edge.
    wire [1:0] capture_edge;

    buf_copy u_capture_left  (.clk(clk_sram), .rst(rst_left),  .d(ret_valid[RETURN-1]), .q(capture_edge[0]));
    buf_copy u_capture_right (.clk(clk_sram), .rst(rst_right), .d(ret_valid[RETURN-1]), .q(capture_edge[1]));

    always @(posedge clk_sram) begin
        ret_port[0] <= cur_port;
        for (k = 1; k <= RETURN; k = k + 1)
            ret_port[k] <= ret_port[k - 1];

        cap_port <= ret_port[RETURN];
        if (capture_edge[0]) begin
            cap_data[35:0]  <= sram_dq_in[35:0];
            cap_nibble[8:0] <= in_nibble[8:0];
        end
        if (capture_edge[1]) begin
            cap_data[71:36]  <= sram_dq_in[71:36];
            cap_nibble[15:9] <= in_nibble[15:9];
        end

        hop_port   <= cap_port;
        hop_data   <= cap_data;
        hop_nibble <= cap_nibble;

        check_word <= {|byte_bad, hop_data[63:0]};
        check_port <= hop_port;
        for (k = 0; k < PORTS; k = k + 1)
            rd_word[k*65 +: 65] <= deliver_word[k*65 +: 65];

        if (rst_main) begin
            ret_valid    <= {(RETURN+1){1'b0}};
            cap_valid    <= 1'b0;
            hop_valid    <= 1'b0;
            check_valid  <= 1'b0;
            pushed       <= {PORTS{1'b0}};
            parity_error <= 1'b0;
        end else begin
            ret_valid    <= {ret_valid[RETURN-1:0], issue_r};
            cap_valid    <= ret_valid[RETURN];
            hop_valid    <= cap_valid;
            check_valid  <= hop_valid;
            pushed       <= deliver;
            parity_error <= hop_valid && (|byte_bad);
        end
    end

    // The checked word passes two plain registers of its port on the way to
    // the port's FIFO, which may sit beside the port. The first is one copy
    // per port, kept apart from the others, and no enable reaches it from the
    // middle of the die. The push into the FIFO has its own register beside
    // the FIFO, and a twin in the middle counts the word off the port. That
    // register needs no reset, because its input is held low in reset.
    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_deliver
            buf_copy #(.WIDTH(65)) u_word (
                .clk (clk_sram),
                .rst (1'b0),
                .d   (check_word),
                .q   (deliver_word[port*65 +: 65])
            );
            buf_copy u_push (
                .clk (clk_sram),
                .rst (rst_main),
                .d   (check_valid && check_port == port),
                .q   (deliver[port])
            );
            buf_copy u_write (
                .clk (clk_sram),
                .rst (1'b0),
                .d   (deliver[port]),
                .q   (rd_push[port])
            );
        end
    endgenerate

    // ========================================================================
    // Statistics
    // ========================================================================

    always @(posedge clk_sram) begin
        if (rst_main) begin
            stat_command <= 1'b0;
            stat_wait    <= 1'b0;
        end else begin
            stat_command <= issue;
            stat_wait    <= !issue && (cur_valid || (|eligible));
        end
    end

    // Free-running counts of words written, words read, parity errors and
    // wait cycles, each shown in Gray code so the core can sample them. They
    // have no reset, because the core only takes their differences.
    reg [31:0] stat_binary;
    reg [3:0]  stat_step;

    initial begin
        stat_binary = 32'd0;
        stat_counts = 32'd0;
    end

    always @(posedge clk_sram) begin : stat_count
        integer s;
        stat_step <= {stat_wait, parity_error, stat_command && cmd_we_n, stat_command && !cmd_we_n};
        for (s = 0; s < 4; s = s + 1) begin
            stat_binary[8*s +: 8] <= stat_binary[8*s +: 8] + {7'd0, stat_step[s]};
            stat_counts[8*s +: 8] <= stat_binary[8*s +: 8] ^ (stat_binary[8*s +: 8] >> 1);
        end
    end

endmodule
