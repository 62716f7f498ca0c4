// ============================================================================
// tb_top_smoke.v : four-state smoke test of the device top
// ============================================================================

`timescale 1ns / 1ps

module tb_top_smoke;

    // ------------------------------------------------------------------------
    // Board clocks
    // ------------------------------------------------------------------------

    reg osc_125     = 1'b0;
    reg rgmii0_rxc  = 1'b0;
    reg rgmii1_rxc  = 1'b0;
    reg rx0_running = 1'b1;

    // The PHY clocks drift against the oscillator by +-100 ppm.
    always #4.0    osc_125 = !osc_125;
    always #4.0004 if (rx0_running) rgmii0_rxc = !rgmii0_rxc;
    always #3.9996 rgmii1_rxc = !rgmii1_rxc;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    wire        rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
    wire [3:0]  rgmii0_txd, rgmii1_txd;
    wire [1:0]  phy_rst_n;
    wire [1:0]  phy_mdc;
    wire [1:0]  phy_mdio;
    wire        cpu_irq_n;
    wire [3:0]  qspi_io;
    wire [3:0]  flash_io;
    wire        flash_cs_n;
    wire [3:0]  link_clk_p;
    wire [11:0] link_data_p;
    wire [1:0]  sram_clk;
    wire [18:0] sram_addr;
    wire [71:0] sram_dq;
    wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
    wire [7:0]  sram_bw_n;

    // MDIO pull-ups of the board
    pullup (phy_mdio[0]);
    pullup (phy_mdio[1]);

    replicator_top dut (
        .osc_125       (osc_125),
        .rgmii0_rxc    (rgmii0_rxc),
        .rgmii0_rx_ctl (1'b0),
        .rgmii0_rxd    (4'h0),
        .rgmii0_txc    (rgmii0_txc),
        .rgmii0_tx_ctl (rgmii0_tx_ctl),
        .rgmii0_txd    (rgmii0_txd),
        .rgmii1_rxc    (rgmii1_rxc),
        .rgmii1_rx_ctl (1'b0),
        .rgmii1_rxd    (4'h0),
        .rgmii1_txc    (rgmii1_txc),
        .rgmii1_tx_ctl (rgmii1_tx_ctl),
        .rgmii1_txd    (rgmii1_txd),
        .phy_rst_n     (phy_rst_n),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .cpu_irq_n     (cpu_irq_n),
        .qspi_sck      (1'b0),
        .qspi_cs_n     (1'b1),
        .qspi_io       (qspi_io),
        .flash_cs_n    (flash_cs_n),
        .flash_io      (flash_io),
        .link_clk_p    (link_clk_p),
        .link_data_p   (link_data_p),
        .link_ret_p    (4'h0),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_oe_n     (sram_oe_n),
        .sram_bw_n     (sram_bw_n)
    );

    // ------------------------------------------------------------------------
    // Result tally
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input string what);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS  %0s", what);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s (t=%0t)", what, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Watched signals
    // ------------------------------------------------------------------------

    // A watched signal is flagged when any of its bits is X or Z. Tristate
    // pins are watched through their enables, and an input-only flash line
    // is left out.
    localparam WATCHED = 164;

    wire [WATCHED-1:0] unknown;
    reg  [8*72-1:0]    watch_name [0:WATCHED-1];

`define WATCH(k, signal) \
    assign unknown[k] = (^(signal) === 1'bx); \
    initial watch_name[k] = `"signal`";

    // device pins
    `WATCH(0,  rgmii0_txc)
    `WATCH(1,  rgmii0_tx_ctl)
    `WATCH(2,  rgmii0_txd)
    `WATCH(3,  rgmii1_txc)
    `WATCH(4,  rgmii1_tx_ctl)
    `WATCH(5,  rgmii1_txd)
    `WATCH(6,  phy_rst_n)
    `WATCH(7,  phy_mdc)
    `WATCH(8,  phy_mdio)
    `WATCH(9,  cpu_irq_n)
    `WATCH(10, dut.qspi_io_oe)
    `WATCH(11, flash_cs_n)
    `WATCH(12, flash_io[3:2])
    `WATCH(13, flash_io[0])
    `WATCH(14, dut.flash_io_oe)
    `WATCH(15, link_clk_p)
    `WATCH(16, link_data_p)
    `WATCH(17, sram_clk)
    `WATCH(18, sram_addr)
    `WATCH(19, sram_ce_n)
    `WATCH(20, sram_we_n)
    `WATCH(21, sram_adv_ld_n)
    `WATCH(22, sram_oe_n)
    `WATCH(23, sram_bw_n)
    `WATCH(24, dut.core_sram_dq_oe)
    `WATCH(25, dut.phy_mdio_oe)

    // uplinks, merge, classifier and buffer
    `WATCH(26, dut.u_core.rx_down)
    `WATCH(27, dut.u_core.cut_epoch)
    `WATCH(28, dut.u_core.up_valid)
    `WATCH(29, dut.u_core.up_ready)
    `WATCH(30, dut.u_core.mg_valid)
    `WATCH(31, dut.u_core.mg_ready)
    `WATCH(32, dut.u_core.cl_valid)
    `WATCH(33, dut.u_core.cl_ready)
    `WATCH(34, dut.u_core.count_read)
    `WATCH(35, dut.u_core.count_ready)
    `WATCH(36, dut.u_core.count_taken)
    `WATCH(37, dut.u_core.bk_valid)
    `WATCH(38, dut.u_core.bk_ready)
    `WATCH(39, dut.u_core.ref_valid)
    `WATCH(40, dut.u_core.ref_ready)
    `WATCH(41, dut.u_core.rel_valid)
    `WATCH(42, dut.u_core.rel_ready)
    `WATCH(43, dut.u_core.req_valid)
    `WATCH(44, dut.u_core.req_ready)
    `WATCH(45, dut.u_core.rd_valid)
    `WATCH(46, dut.u_core.rd_ready)

    // scheduler, lists and port events
    `WATCH(47, dut.u_core.hp_valid)
    `WATCH(48, dut.u_core.hp_ready)
    `WATCH(49, dut.u_core.we_valid)
    `WATCH(50, dut.u_core.map_valid)
    `WATCH(51, dut.u_core.map_ready)
    `WATCH(52, dut.u_core.cp_valid)
    `WATCH(53, dut.u_core.cp_ready)
    `WATCH(54, dut.u_core.flush_req_valid)
    `WATCH(55, dut.u_core.flush_req_ready)
    `WATCH(56, dut.u_core.sched_rel_valid)
    `WATCH(57, dut.u_core.sched_rel_ready)
    `WATCH(58, dut.u_core.sync_valid)
    `WATCH(59, dut.u_core.cr_valid)
    `WATCH(60, dut.u_core.fa_valid)
    `WATCH(61, dut.u_core.link_fault)
    `WATCH(62, dut.u_core.onu_rd)
    `WATCH(63, dut.u_core.flush_event)
    `WATCH(64, dut.u_core.closed_valid)
    `WATCH(65, dut.u_core.common_closed_valid)
    `WATCH(66, dut.u_core.pend_valid)
    `WATCH(67, dut.u_core.flushed)
    `WATCH(68, dut.u_core.newest_valid)
    `WATCH(69, dut.u_core.port_sync)
    `WATCH(70, dut.u_core.port_run)
    `WATCH(71, dut.u_core.drop_packet)
    `WATCH(72, dut.u_core.drop_copies)
    `WATCH(73, dut.u_core.rq_ready)

    // register port and command interfaces
    `WATCH(74, dut.u_core.u_regs.rb_valid)
    `WATCH(75, dut.u_core.u_regs.rb_ready)
    `WATCH(76, dut.u_core.classifier_cmd_valid)
    `WATCH(77, dut.u_core.classifier_cmd_ready)
    `WATCH(78, dut.u_core.classifier_cmd_done)
    `WATCH(79, dut.u_core.lists_cmd_valid)
    `WATCH(80, dut.u_core.lists_cmd_ready)
    `WATCH(81, dut.u_core.lists_cmd_done)
    `WATCH(82, dut.u_core.keys_cmd_valid)
    `WATCH(83, dut.u_core.keys_cmd_ready)
    `WATCH(84, dut.u_core.keys_cmd_done)
    `WATCH(85, dut.u_core.onu_host_valid)
    `WATCH(86, dut.u_core.onu_host_done)
    `WATCH(87, dut.u_core.uplink_mb_busy)
    `WATCH(88, dut.u_core.uplink_mb_done)
    `WATCH(89, dut.u_core.link_acked)
    `WATCH(90, dut.u_core.link_state)

`define PORT_WATCH(k, p) \
    `WATCH(k + 0,  dut.u_core.g_port[p].u_port.creq_valid) \
    `WATCH(k + 1,  dut.u_core.g_port[p].u_port.creq_ready) \
    `WATCH(k + 2,  dut.u_core.g_port[p].u_port.key_index_valid) \
    `WATCH(k + 3,  dut.u_core.g_port[p].u_port.key_index_ready) \
    `WATCH(k + 4,  dut.u_core.g_port[p].u_port.ks_valid) \
    `WATCH(k + 5,  dut.u_core.g_port[p].u_port.ks_ready) \
    `WATCH(k + 6,  dut.u_core.g_port[p].u_port.fr_rel_valid) \
    `WATCH(k + 7,  dut.u_core.g_port[p].u_port.fr_rel_ready) \
    `WATCH(k + 8,  dut.u_core.g_port[p].u_port.copy_valid) \
    `WATCH(k + 9,  dut.u_core.g_port[p].u_port.copy_ready) \
    `WATCH(k + 10, dut.u_core.g_port[p].u_port.u_link.cf_wr_valid) \
    `WATCH(k + 11, dut.u_core.g_port[p].u_port.u_link.cf_wr_ready) \
    `WATCH(k + 12, dut.u_core.g_port[p].u_port.u_link.mf_wr_valid) \
    `WATCH(k + 13, dut.u_core.g_port[p].u_port.u_link.mf_wr_ready) \
    `WATCH(k + 14, dut.u_core.g_port[p].u_port.u_link.ev_rd_valid) \
    `WATCH(k + 15, dut.u_core.g_port[p].u_port.u_link.cs_valid) \
    `WATCH(k + 16, dut.u_core.g_port[p].u_port.u_link.ms_valid) \
    `WATCH(k + 17, dut.u_core.g_port[p].u_port.u_link.ev_wr_valid)

    // port pipelines and link crossings
    `PORT_WATCH(91,  0)
    `PORT_WATCH(109, 1)
    `PORT_WATCH(127, 2)
    `PORT_WATCH(145, 3)

    // link lanes before the gearing, one per port
    `WATCH(163, dut.u_core.lanes)

    // ------------------------------------------------------------------------
    // Four-state watch
    // ------------------------------------------------------------------------

    reg     watching = 1'b0;
    integer watch_samples = 0;
    time    first_unknown [0:WATCHED-1];
    integer unknown_count [0:WATCHED-1];
    integer w;

    initial
        for (w = 0; w < WATCHED; w = w + 1) begin
            first_unknown[w] = 0;
            unknown_count[w] = 0;
        end

    // Sampled between core edges, where every synchronous net is settled.
    always @(negedge dut.clk_core) begin
        if (watching) begin
            watch_samples = watch_samples + 1;
            for (w = 0; w < WATCHED; w = w + 1)
                if (unknown[w]) begin
                    if (unknown_count[w] == 0)
                        first_unknown[w] = $time;
                    unknown_count[w] = unknown_count[w] + 1;
                end
        end
    end

    task report_watch;
        integer bad;
        begin
            bad = 0;
            for (w = 0; w < WATCHED; w = w + 1)
                if (unknown_count[w] != 0) begin
                    bad = bad + 1;
                    $display("      unknown: %0s, %0d of %0d samples, first at t=%0t",
                             watch_name[w], unknown_count[w], watch_samples, first_unknown[w]);
                end
            $display("      %0d signals watched over %0d core cycles, %0d unknown", WATCHED, watch_samples, bad);
            check(bad == 0 && watch_samples > 500, "every watched signal known after reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Serial capture of the four link ports
    // ------------------------------------------------------------------------

    // One sample per bit, half a bit after each edge clock edge. Rows 0 to 11
    // hold the data pairs, rows 12 to 15 the forwarded clocks.
    reg         capture = 1'b0;
    integer     left_count = 0;
    integer     right_count = 0;
    reg [159:0] lane_bits [0:15];
    integer     k;

    always @(dut.eclk_link_l) begin
        if (capture && left_count < 160) begin
            #0.8;
            for (k = 0; k < 6; k = k + 1)
                lane_bits[k][left_count] = link_data_p[k];
            lane_bits[12][left_count] = link_clk_p[0];
            lane_bits[13][left_count] = link_clk_p[1];
            left_count = left_count + 1;
        end
    end

    always @(dut.eclk_link_r) begin
        if (capture && right_count < 160) begin
            #0.8;
            for (k = 6; k < 12; k = k + 1)
                lane_bits[k][right_count] = link_data_p[k];
            lane_bits[14][right_count] = link_clk_p[2];
            lane_bits[15][right_count] = link_clk_p[3];
            right_count = right_count + 1;
        end
    end

    function is_comma_stream(input [159:0] bits);
        integer offset;
        integer i;
        reg     match;
        reg [19:0] pair;
        begin
            // K28.5 RD- then RD+, first bit sent in bit 0
            pair = 20'b1010_0000_1101_0111_1100;
            is_comma_stream = 1'b0;
            for (offset = 0; offset < 20; offset = offset + 1) begin
                match = 1'b1;
                for (i = 0; i < 160; i = i + 1)
                    if (bits[i] !== pair[(i + offset) % 20])
                        match = 1'b0;
                if (match)
                    is_comma_stream = 1'b1;
            end
        end
    endfunction

    function is_clock_stream(input [159:0] bits);
        integer i;
        begin
            is_clock_stream = 1'b1;
            for (i = 0; i < 156; i = i + 1)
                if (bits[i] !== bits[i + 4] || bits[i] === bits[i + 2])
                    is_clock_stream = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // PHY reset hold
    // ------------------------------------------------------------------------

    // Core cycles since the first release of rst_core, counted the way the
    // hold counter counts them
    integer core_cycles = 0;
    always @(posedge dut.clk_core)
        if (dut.rst_core === 1'b0)
            core_cycles = core_cycles + 1;

    localparam [20:0] PHY_HOLD_SHORT = 21'd16;

    integer phy_release;
    integer phy_early;

    // The full hold of 2^20 core cycles is 11.7 ms. The counter is therefore
    // compared with the cycle count, and then moved to PHY_HOLD_SHORT cycles
    // before its end so the release itself can be timed.
    task check_phy_hold;
        integer cycle;
        begin
            @(negedge dut.clk_core);
            check(phy_rst_n === 2'b00, "PHY resets held after the core release");
            check(dut.u_core.phy_hold === core_cycles, "PHY hold counts core cycles from the first release");
            dut.u_core.phy_hold = (21'd1 << 20) - PHY_HOLD_SHORT;
            phy_release = -1;
            phy_early   = 0;
            cycle       = 0;
            while (phy_release < 0 && cycle < 64) begin
                @(posedge dut.clk_core);
                #0.1;
                cycle = cycle + 1;
                if (phy_rst_n === 2'b11)
                    phy_release = cycle;
                else if (phy_rst_n !== 2'b00)
                    phy_early = 1;
            end
            $display("      PHY resets released %0d core cycles after the counter was set to 2^20 - %0d",
                     phy_release, PHY_HOLD_SHORT);
            // one extra cycle for the registered pin
            check(phy_release == PHY_HOLD_SHORT + 1 && !phy_early, "PHY resets released at 2^20 core cycles");
        end
    endtask

    // ------------------------------------------------------------------------
    // Gearing start-up order
    // ------------------------------------------------------------------------

    // A second sequencer on its own lock input, so each step can be timed
    // against STEP_CYCLES after a lock loss as well as after configuration.
    reg  gear_lock = 1'b0;
    wire gear_eclk_stop;
    wire gear_div_rst;
    wire gear_rst_out;
    wire gear_link_rst;

    top_gear_start #(.STEP_CYCLES(16)) u_gear_check (
        .clk       (osc_125),
        .pll_lock  (gear_lock),
        .eclk_stop (gear_eclk_stop),
        .div_rst   (gear_div_rst),
        .gear_rst  (gear_rst_out),
        .link_rst  (gear_link_rst)
    );

    // The divider and gearing resets may be released only while the edge
    // clock is stopped, and the link domain only once the edge clock runs.
    integer gear_order_errors = 0;

    always @(negedge gear_div_rst or negedge gear_rst_out) begin
        if (gear_eclk_stop !== 1'b1) begin
            gear_order_errors = gear_order_errors + 1;
            $display("ERROR %0t: gearing or divider reset released with the edge clock running", $time);
        end
    end

    always @(negedge gear_link_rst) begin
        if (gear_eclk_stop !== 1'b0 || gear_rst_out !== 1'b0 || gear_div_rst !== 1'b0) begin
            gear_order_errors = gear_order_errors + 1;
            $display("ERROR %0t: link domain released before the edge clock and gearing", $time);
        end
    end

    integer step_hold;
    integer step_gear;
    integer step_divider;
    integer step_edge;

    task time_gear_steps;
        integer cycle;
        begin
            step_hold    = -1;
            step_gear    = -1;
            step_divider = -1;
            step_edge    = -1;
            cycle        = 0;
            wait (u_gear_check.lock_sync === 1'b1);
            while (step_edge < 0 && cycle < 200) begin
                @(posedge osc_125);
                #0.1;
                cycle = cycle + 1;
                if (step_hold < 0 && gear_div_rst === 1'b0)
                    step_hold = cycle;
                if (step_gear < 0 && gear_rst_out === 1'b0)
                    step_gear = cycle;
                if (step_divider < 0 && gear_eclk_stop === 1'b0)
                    step_divider = cycle;
                if (step_edge < 0 && gear_link_rst === 1'b0)
                    step_edge = cycle;
            end
        end
    endtask

    task check_gear_steps(input [8*40-1:0] when);
        begin
            time_gear_steps;
            $display("      %0s: divider released at %0d, gearing at %0d, edge clock at %0d, link at %0d",
                     when, step_hold, step_gear, step_divider, step_edge);
            // one extra cycle for the registered output
            check(step_hold == 17 && step_gear - step_hold == 16 && step_divider - step_gear == 16
                  && step_edge - step_divider == 16,
                  "gearing start-up steps last STEP_CYCLES each");
            check(gear_order_errors == 0, "gearing leaves reset with the edge clock stopped");
        end
    endtask

    // ------------------------------------------------------------------------
    // Idle levels
    // ------------------------------------------------------------------------

    // The SRAM controller holds oe_n and every bw_n low and adv_ld_n low. The
    // flash bridge holds io2 and io3 high and drives io0 low, and io1 is the
    // flash's output.
    task check_idle_levels;
        begin
            check(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_adv_ld_n === 1'b0
                  && sram_oe_n === 1'b0 && sram_bw_n === 8'h00, "SRAM deselected, oe_n, adv_ld_n and bw_n low");
            check(^sram_addr !== 1'bx, "SRAM address known");
            check(sram_dq === {72{1'bz}}, "SRAM data bus released");
            check(qspi_io === 4'bzzzz, "QSPI data released");
            check(flash_io === 4'b11z0 && flash_cs_n === 1'b1, "flash deselected, io2 and io3 high, io0 low");
            check(phy_mdc === 2'b00 && phy_mdio === 2'b11, "MDC low, MDIO released");
            check(cpu_irq_n === 1'b1, "CPU interrupt deasserted");
            check(rgmii0_tx_ctl === 1'b0 && rgmii1_tx_ctl === 1'b0, "RGMII transmit idle");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    real    sram_clk_rise;
    real    sram_clk_period;
    integer p;

    initial begin
        $display("smoke: top shell with the integrated core");

        // configuration values, before any core clock edge
        #50;
        check(cpu_irq_n === 1'b1 && flash_cs_n === 1'b1 && phy_rst_n === 2'b00,
              "interrupt and flash select high, PHYs in reset from configuration");

        // reset release
        #50;
        check(dut.rst_core === 1'b1 && dut.rst_sram === 1'b1 && dut.rst_tx === 1'b1,
              "PLL C and PLL T domains held in reset while their PLLs lock");

        // The link reset synchronizers get no clock before the start-up
        // sequence runs sclk, so they are only required not to release.
        check(dut.rst_link_l !== 1'b0 && dut.rst_link_r !== 1'b0, "link domains not released before sclk runs");

        wait (dut.rst_core === 1'b0 && dut.rst_sram === 1'b0 && dut.rst_tx === 1'b0 && dut.rst_link_l === 1'b0
              && dut.rst_link_r === 1'b0 && dut.rst_rx0 === 1'b0 && dut.rst_rx1 === 1'b0);
        $display("      every domain out of reset at t=%0t", $time);
        watching = 1'b1;

        #4900;
        check(dut.u_clocks.pll_c_lock === 1'b1 && dut.u_clocks.pll_t_lock === 1'b1, "PLL C and PLL T locked");
        check(dut.rst_core === 1'b0 && dut.rst_sram === 1'b0 && dut.rst_tx === 1'b0, "core, sram and tx out of reset");
        check(dut.rst_link_l === 1'b0 && dut.rst_link_r === 1'b0, "link domains out of reset");
        check(dut.rst_rx0 === 1'b0 && dut.rst_rx1 === 1'b0, "rx domains out of reset");

        check_idle_levels;
        check_phy_hold;

        // forwarded SRAM clock
        @(posedge sram_clk[0]) sram_clk_rise = $realtime;
        @(posedge sram_clk[0]) sram_clk_period = $realtime - sram_clk_rise;
        check(sram_clk_period > 6.6 && sram_clk_period < 6.73, "SRAM clock at 150 MHz");

        // link serial streams, no return pair aligned
        check(dut.u_core.g_port[0].u_port.u_link.aligned === 1'b0 && dut.u_core.g_port[1].u_port.u_link.aligned === 1'b0
              && dut.u_core.g_port[2].u_port.u_link.aligned === 1'b0
              && dut.u_core.g_port[3].u_port.u_link.aligned === 1'b0, "no return pair aligned");
        capture = 1'b1;
        wait (left_count == 160 && right_count == 160);
        capture = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            check(is_clock_stream(lane_bits[12 + p]), $sformatf("port %0d forwarded clock is 1100 per sclk", p));
            check(is_comma_stream(lane_bits[3*p]) && is_comma_stream(lane_bits[3*p + 1])
                  && is_comma_stream(lane_bits[3*p + 2]), $sformatf("port %0d lanes carry IDLE columns of K28.5", p));
        end

        // receive clock loss
        rx0_running = 1'b0;
        #3000;
        check(dut.rst_rx0 === 1'b1, "rx0 reset asserted after its clock stops");
        check(dut.rst_rx1 === 1'b0 && dut.rst_core === 1'b0, "rx1 and core unaffected");
        rx0_running = 1'b1;
        #3000;
        check(dut.rst_rx0 === 1'b0, "rx0 reset released when its clock returns");

        check_idle_levels;
        watching = 1'b0;
        report_watch;

        // gearing start-up, first lock and after a lock loss
        @(negedge osc_125) gear_lock = 1'b1;
        check_gear_steps("first lock");
        @(negedge osc_125) gear_lock = 1'b0;
        repeat (10) @(posedge osc_125);
        check(gear_div_rst === 1'b1 && gear_eclk_stop === 1'b1 && gear_rst_out === 1'b1
              && gear_link_rst === 1'b1,
              "gearing held after a lock loss");
        @(negedge osc_125) gear_lock = 1'b1;
        check_gear_steps("relock");

        $display("smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL  time-out");
        $display("smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
