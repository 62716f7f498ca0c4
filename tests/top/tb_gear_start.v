// ============================================================================
// tb_gear_start.v : gearing reset order of one link side
// ============================================================================

`timescale 1ns / 1ps

module tb_gear_start;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    localparam real ECLK_PERIOD = 10.0 / 3.0;
    localparam real SAMPLE_LAG  = 0.8;
    localparam real QUIET_TIME  = 2.0 * ECLK_PERIOD;

    reg  osc_125     = 1'b0;
    reg  pll_out     = 1'b0;
    reg  pll_lock    = 1'b0;
    reg  pll_running = 1'b0;
    real pll_phase   = 0.0;

    always #4.0 osc_125 = !osc_125;

    // PLL L output, restarted with a new phase after each loss
    always begin
        wait (pll_running);
        #(pll_phase);
        while (pll_running) begin
            pll_out = 1'b1;
            #(ECLK_PERIOD / 2.0);
            pll_out = 1'b0;
            #(ECLK_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // One side: edge clock, divider, sequencer and the gearing of two ports
    // ------------------------------------------------------------------------

    wire        eclk;
    wire        sclk;
    wire        gear_rst;
    reg  [11:0] lanes [0:1];
    wire [3:0]  return_samples [0:1];
    wire [1:0]  pad_clk;
    wire [2:0]  pad_data [0:1];

    top_link_clock u_side (
        .osc_125  (osc_125),
        .pll_out  (pll_out),
        .pll_lock (pll_lock),
        .eclk     (eclk),
        .sclk     (sclk),
        .gear_rst (gear_rst)
    );

    wire port1_rst;

`ifdef GEAR_LATE_PORT
    // Port 1 is released 300 ns after the rest of its side.
    assign #300 port1_rst = gear_rst;
`else
    assign port1_rst = gear_rst;
`endif

    // Each return pair is looped back from the port's lane 0.
    top_link_io u_port0 (
        .eclk           (eclk),
        .sclk           (sclk),
        .gear_rst       (gear_rst),
        .lanes          (lanes[0]),
        .return_samples (return_samples[0]),
        .pad_clk        (pad_clk[0]),
        .pad_data       (pad_data[0]),
        .pad_return     (pad_data[0][0])
    );

    top_link_io u_port1 (
        .eclk           (eclk),
        .sclk           (sclk),
        .gear_rst       (port1_rst),
        .lanes          (lanes[1]),
        .return_samples (return_samples[1]),
        .pad_clk        (pad_clk[1]),
        .pad_data       (pad_data[1]),
        .pad_return     (pad_data[1][0])
    );

    // ------------------------------------------------------------------------
    // Pins of the gearing cells, divider and edge clock gate
    // ------------------------------------------------------------------------

    localparam CELLS = 10;

    wire [CELLS-1:0] cell_rst = {
        u_port1.u_return_iddr.RST, u_port1.g_lane[2].u_oddr.RST, u_port1.g_lane[1].u_oddr.RST,
        u_port1.g_lane[0].u_oddr.RST, u_port1.u_clk_oddr.RST,
        u_port0.u_return_iddr.RST, u_port0.g_lane[2].u_oddr.RST, u_port0.g_lane[1].u_oddr.RST,
        u_port0.g_lane[0].u_oddr.RST, u_port0.u_clk_oddr.RST
    };

    wire [CELLS-1:0] cell_eclk = {
        u_port1.u_return_iddr.ECLK, u_port1.g_lane[2].u_oddr.ECLK, u_port1.g_lane[1].u_oddr.ECLK,
        u_port1.g_lane[0].u_oddr.ECLK, u_port1.u_clk_oddr.ECLK,
        u_port0.u_return_iddr.ECLK, u_port0.g_lane[2].u_oddr.ECLK, u_port0.g_lane[1].u_oddr.ECLK,
        u_port0.g_lane[0].u_oddr.ECLK, u_port0.u_clk_oddr.ECLK
    };

    wire divider_rst = u_side.u_clkdiv.RST;
    wire eclk_stop   = u_side.u_eclksync.STOP;

    function [8*24-1:0] cell_name(input integer index);
        begin
            case (index % 5)
                0: cell_name = "clock ODDRX2F";
                1: cell_name = "lane 0 ODDRX2F";
                2: cell_name = "lane 1 ODDRX2F";
                3: cell_name = "lane 2 ODDRX2F";
                default: cell_name = "return IDDRX2F";
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Result tally
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*40-1:0] episode, input [8*72-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS  %0s: %0s", episode, what);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s: %0s (t=%0t)", episode, what, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Release watch
    // ------------------------------------------------------------------------

    // Edges are counted on every gearing cell's ECLK pin, so an edge that
    // reaches any one cell between two releases is seen.
    integer cell_edges [0:CELLS-1];
    real    last_cell_edge = -1.0e9;
    integer index;

    initial for (index = 0; index < CELLS; index = index + 1) cell_edges[index] = 0;

    genvar watched;
    generate
        for (watched = 0; watched < CELLS; watched = watched + 1) begin : g_watch
            always @(cell_eclk[watched]) begin
                cell_edges[watched] = cell_edges[watched] + 1;
                last_cell_edge = $realtime;
            end
        end
    endgenerate

    integer          releases;
    integer          releases_running;
    integer          releases_near_edge;
    integer          divider_releases;
    integer          divider_running;
    integer          divider_near_edge;
    integer          edges_between;
    integer          starts_early;
    integer          first_edges [0:CELLS-1];
    reg [CELLS-1:0]  released;
    real             first_release;
    real             last_release;

    task clear_watch;
        begin
            releases           = 0;
            releases_running   = 0;
            releases_near_edge = 0;
            divider_releases   = 0;
            divider_running    = 0;
            divider_near_edge  = 0;
            edges_between      = 0;
            starts_early       = 0;
            released           = {CELLS{1'b0}};
            first_release      = -1.0;
            last_release       = -1.0;
        end
    endtask

    initial clear_watch;

    // The first FAIL detail of each kind is printed with its time.
    generate
        for (watched = 0; watched < CELLS; watched = watched + 1) begin : g_release
            always @(negedge cell_rst[watched]) begin
                releases = releases + 1;
                released[watched] = 1'b1;

                if (eclk_stop !== 1'b1) begin
                    if (releases_running == 0)
                        $display("      port %0d %0s leaves reset with STOP low at %0t",
                                 watched / 5, cell_name(watched), $time);
                    releases_running = releases_running + 1;
                end

                if ($realtime - last_cell_edge < QUIET_TIME) begin
                    if (releases_near_edge == 0)
                        $display("      port %0d %0s leaves reset %0.3f ns after an edge-clock edge",
                                 watched / 5, cell_name(watched), $realtime - last_cell_edge);
                    releases_near_edge = releases_near_edge + 1;
                end

                if (first_release < 0.0) begin
                    first_release = $realtime;
                    for (index = 0; index < CELLS; index = index + 1)
                        first_edges[index] = cell_edges[index];
                end
                last_release = $realtime;

                if (released == {CELLS{1'b1}}) begin
                    for (index = 0; index < CELLS; index = index + 1)
                        edges_between = edges_between + cell_edges[index] - first_edges[index];
                    if (edges_between != 0)
                        $display("      %0d edges on the gearing ECLK pins between the first and last release", edges_between);
                end
            end
        end
    endgenerate

    always @(negedge divider_rst) begin
        divider_releases = divider_releases + 1;
        if (eclk_stop !== 1'b1) begin
            $display("      CLKDIVF leaves reset with STOP low at %0t", $time);
            divider_running = divider_running + 1;
        end
        if ($realtime - last_cell_edge < QUIET_TIME) begin
            $display("      CLKDIVF leaves reset %0.3f ns after an edge-clock edge", $realtime - last_cell_edge);
            divider_near_edge = divider_near_edge + 1;
        end
    end

    always @(negedge eclk_stop) begin
        if (cell_rst !== {CELLS{1'b0}} || divider_rst !== 1'b0) begin
            $display("      STOP falls at %0t with %0d gearing cells in reset and CLKDIVF RST %b",
                     $time, $countones(cell_rst), divider_rst);
            starts_early = starts_early + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Every port sends a new random word each sclk. The pins are sampled
    // between edge-clock edges and cut into nibbles at the rising bit of the
    // forwarded clock, and each nibble must match the word sent a fixed
    // number of sclk earlier.
    localparam HISTORY = 16;

    reg [11:0] sent [0:1][0:HISTORY-1];
    integer    sclk_count = 0;
    reg        lanes_watch = 1'b0;

    initial begin
        lanes[0] = 12'd0;
        lanes[1] = 12'd0;
    end

    always @(posedge sclk) begin
        sclk_count = sclk_count + 1;
        lanes[0] <= $random;
        lanes[1] <= $random;
        sent[0][sclk_count % HISTORY] <= lanes[0];
        sent[1][sclk_count % HISTORY] <= lanes[1];
    end

    integer port;
    integer word_latency   [0:1];
    integer word_match     [0:1];
    integer word_miss      [0:1];
    integer return_latency [0:1];
    integer return_match   [0:1];
    integer return_miss    [0:1];
    integer bit_index      [0:1];
    reg     clock_before   [0:1];
    reg [11:0] received    [0:1];

    task clear_lanes;
        begin
            for (port = 0; port < 2; port = port + 1) begin
                word_latency[port]   = -1;
                word_match[port]     = 0;
                word_miss[port]      = 0;
                return_latency[port] = -1;
                return_match[port]   = 0;
                return_miss[port]    = 0;
                bit_index[port]      = 4;
                clock_before[port]   = 1'b1;
            end
        end
    endtask

    initial clear_lanes;

    // The serial stream of lane 0 as sent, from the words of sclk n-1 and n,
    // first bit at the right.
    function [7:0] lane_stream(input integer lane_port, input integer age);
        reg [11:0] earlier;
        reg [11:0] later;
        begin
            earlier = sent[lane_port][(sclk_count - age - 1 + HISTORY) % HISTORY];
            later   = sent[lane_port][(sclk_count - age + HISTORY) % HISTORY];
            lane_stream = {later[3:0], earlier[3:0]};
        end
    endfunction

    // A word must match the stream a fixed number of sclk earlier, at a
    // fixed bit offset for the return pair and at offset 4 for the lanes.
    // The delay is taken from the first match and dropped again when one of
    // the next four words misses, because a 4-bit return word matches a
    // random word once in 16.
    task match_word(input integer lane_port, input [11:0] word, input integer whole,
                    inout integer latency, inout integer hits, inout integer misses);
        integer    delay;
        reg [11:0] expected;
        begin
            if (latency < 0) begin
                for (delay = whole ? 24 : 27; delay >= 4; delay = delay - 1) begin
                    if (whole)
                        expected = sent[lane_port][(sclk_count - delay / 4 + HISTORY) % HISTORY];
                    else
                        expected = lane_stream(lane_port, delay / 4) >> (delay % 4);
                    if (whole ? word == expected : word[3:0] == expected[3:0])
                        latency = delay;
                    if (whole)
                        delay = delay - 3;
                end
                if (latency >= 0)
                    hits = 1;
            end else begin
                if (whole)
                    expected = sent[lane_port][(sclk_count - latency / 4 + HISTORY) % HISTORY];
                else
                    expected = lane_stream(lane_port, latency / 4) >> (latency % 4);
                if (whole ? word == expected : word[3:0] == expected[3:0])
                    hits = hits + 1;
                else if (hits < 4)
                    latency = -1;
                else
                    misses = misses + 1;
            end
        end
    endtask

    always @(eclk) begin
        #(SAMPLE_LAG);
        if (lanes_watch) begin
            for (port = 0; port < 2; port = port + 1) begin
                if (pad_clk[port] === 1'b1 && clock_before[port] === 1'b0)
                    bit_index[port] = 0;
                if (bit_index[port] < 4) begin
                    received[port][bit_index[port]]     = pad_data[port][0];
                    received[port][bit_index[port] + 4] = pad_data[port][1];
                    received[port][bit_index[port] + 8] = pad_data[port][2];
                    if (bit_index[port] == 3)
                        match_word(port, received[port], 1,
                                   word_latency[port], word_match[port], word_miss[port]);
                    bit_index[port] = bit_index[port] + 1;
                end
                clock_before[port] = pad_clk[port];
            end
        end
    end

    always @(negedge sclk) begin
        if (lanes_watch) begin
            for (port = 0; port < 2; port = port + 1)
                match_word(port, {8'd0, return_samples[port]}, 0,
                           return_latency[port], return_match[port], return_miss[port]);
        end
    end

    // ------------------------------------------------------------------------
    // Start-up episode
    // ------------------------------------------------------------------------

    localparam LANE_WORDS = 200;

    task finish_start(input [8*40-1:0] episode);
        integer waited;
        begin
            waited = 0;
            while (!(gear_rst === 1'b0 && cell_rst === {CELLS{1'b0}} && divider_rst === 1'b0 &&
                     eclk_stop === 1'b0) && waited < 5000) begin
                @(posedge osc_125);
                waited = waited + 1;
            end
            check(waited < 5000, episode, "side running within 40 us of the lock");

            check(releases >= CELLS && released == {CELLS{1'b1}}, episode,
                  "every gearing cell of the side leaves reset");
            check(divider_releases >= 1, episode, "CLKDIVF leaves reset");
            check(releases_running == 0, episode, "gearing resets released only while STOP is high");
            check(divider_running == 0, episode, "CLKDIVF reset released only while STOP is high");
            check(releases_near_edge == 0 && divider_near_edge == 0, episode,
                  "no edge-clock edge within two periods before any release");
            check(released == {CELLS{1'b1}} && edges_between == 0, episode,
                  "all gearing cells leave reset on one edge-clock edge");
            check(starts_early == 0, episode,
                  "edge clock starts only after every release");

            repeat (20) @(posedge sclk);
            clear_lanes;
            lanes_watch = 1'b1;
            repeat (LANE_WORDS) @(posedge sclk);
            lanes_watch = 1'b0;
            for (port = 0; port < 2; port = port + 1) begin
                $display("      port %0d: %0d words at delay %0d, %0d misses; %0d returns at delay %0d, %0d misses",
                         port, word_match[port], word_latency[port], word_miss[port],
                         return_match[port], return_latency[port], return_miss[port]);
            end
            check(word_match[0] > LANE_WORDS - 10 && word_miss[0] == 0 &&
                  word_match[1] > LANE_WORDS - 10 && word_miss[1] == 0, episode,
                  "lanes carry every word in step with the forwarded clock");
            check(return_match[0] > LANE_WORDS - 10 && return_miss[0] == 0 &&
                  return_match[1] > LANE_WORDS - 10 && return_miss[1] == 0, episode,
                  "return samples follow lane 0");
        end
    endtask

    // A lost lock must put every gearing index and the divider back in
    // reset, so the next start-up begins from a held side.
    task lose_lock(input [8*40-1:0] episode, input keep_running, input real new_phase, input real hold_time);
        begin
            @(negedge osc_125) pll_lock = 1'b0;
            if (!keep_running)
                pll_running = 1'b0;
            #(hold_time / 2.0);
            check(cell_rst === {CELLS{1'b1}} && divider_rst === 1'b1 && eclk_stop === 1'b1, episode,
                  "side held after the lock loss");
            clear_watch;
            pll_phase = new_phase;
            pll_running = 1'b1;
            #(hold_time / 2.0);
            @(negedge osc_125) pll_lock = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $display("tb_gear_start: one side, two ports, edge clock %0.3f ns", ECLK_PERIOD);

        // configuration
        #200;
        pll_phase   = 0.0;
        pll_running = 1'b1;
        #1000;
        @(negedge osc_125) pll_lock = 1'b1;
        finish_start("configuration");

        // lock loss with the PLL output running on, then stopped
        lose_lock("lock loss 1", 1'b1, 0.0, 2000.0);
        finish_start("lock return 1");
        lose_lock("lock loss 2", 1'b0, 1.1, 3000.0);
        finish_start("lock return 2");
        lose_lock("lock loss 3", 1'b0, 2.7, 1500.0);
        finish_start("lock return 3");

        $display("gear-start: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL  time-out");
        $display("gear-start: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
