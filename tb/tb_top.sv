// ============================================================================
// tb_top.sv : top-level testbench of the replicator image
// ============================================================================
`timescale 1ps/1ps

module tb_top;

    import tb_pkg::*;
    import tb_env_pkg::*;

    // ------------------------------------------------------------------------
    // Board oscillator
    // ------------------------------------------------------------------------
    logic osc_125 = 0;

    initial begin
        real half, next_edge;
        #1;
        half = 4000.0 * (1.0 + real'(param("osc_ppb", 0)) * 1.0e-9);
        next_edge = 0.0;
        forever begin
            next_edge += half;
            #(longint'(next_edge) - $time);
            osc_125 = ~osc_125;
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    wire        rgmii0_rxc, rgmii0_rx_ctl, rgmii1_rxc, rgmii1_rx_ctl;
    wire [3:0]  rgmii0_rxd, rgmii1_rxd;
    wire        rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
    wire [3:0]  rgmii0_txd, rgmii1_txd;
    wire [1:0]  phy_rst_n;
    wire        cpu_irq_n;
    wire        qspi_sck, qspi_cs_n;
    wire [3:0]  qspi_io;
    wire        flash_cs_n;
    wire [3:0]  flash_io;
    wire [3:0]  link_clk_p;
    wire [11:0] link_data_p;
    wire [3:0]  link_ret_p;
    wire [1:0]  sram_clk;
    wire [18:0] sram_addr;
    wire [71:0] sram_dq;
    wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
    wire [7:0]  sram_bw_n;

    replicator_top dut (
        .osc_125       (osc_125),
        .rgmii0_rxc    (rgmii0_rxc),    .rgmii0_rx_ctl (rgmii0_rx_ctl), .rgmii0_rxd (rgmii0_rxd),
        .rgmii0_txc    (rgmii0_txc),    .rgmii0_tx_ctl (rgmii0_tx_ctl), .rgmii0_txd (rgmii0_txd),
        .rgmii1_rxc    (rgmii1_rxc),    .rgmii1_rx_ctl (rgmii1_rx_ctl), .rgmii1_rxd (rgmii1_rxd),
        .rgmii1_txc    (rgmii1_txc),    .rgmii1_tx_ctl (rgmii1_tx_ctl), .rgmii1_txd (rgmii1_txd),
        .phy_rst_n     (phy_rst_n),     .cpu_irq_n     (cpu_irq_n),
        .qspi_sck      (qspi_sck),      .qspi_cs_n     (qspi_cs_n),     .qspi_io    (qspi_io),
        .flash_cs_n    (flash_cs_n),    .flash_io      (flash_io),
        .link_clk_p    (link_clk_p),    .link_data_p   (link_data_p),   .link_ret_p (link_ret_p),
        .sram_clk      (sram_clk),      .sram_addr     (sram_addr),     .sram_dq    (sram_dq),
        .sram_ce_n     (sram_ce_n),     .sram_we_n     (sram_we_n),     .sram_adv_ld_n (sram_adv_ld_n),
        .sram_oe_n     (sram_oe_n),     .sram_bw_n     (sram_bw_n)
    );

    // ------------------------------------------------------------------------
    // Uplink PHYs
    // ------------------------------------------------------------------------
    // The PHYs ignore phy_rst_n, because honouring its 11.65 ms hold would
    // dominate every case. Its level is checked instead.
    rgmii_phy #(.INDEX(0)) u_phy0 (.rxc(rgmii0_rxc), .rxd(rgmii0_rxd), .rx_ctl(rgmii0_rx_ctl));
    rgmii_phy #(.INDEX(1)) u_phy1 (.rxc(rgmii1_rxc), .rxd(rgmii1_rxd), .rx_ctl(rgmii1_rx_ctl));

    rgmii_monitor #(.INDEX(0)) u_txmon0 (.txc(rgmii0_txc), .txd(rgmii0_txd), .tx_ctl(rgmii0_tx_ctl));
    rgmii_monitor #(.INDEX(1)) u_txmon1 (.txc(rgmii1_txc), .txd(rgmii1_txd), .tx_ctl(rgmii1_tx_ctl));

    // ------------------------------------------------------------------------
    // MAC links
    // ------------------------------------------------------------------------
    mac_model #(.PORT(0)) u_mac0 (.fclk(link_clk_p[0]), .lane(link_data_p[2:0]),  .ret(link_ret_p[0]));
    mac_model #(.PORT(1)) u_mac1 (.fclk(link_clk_p[1]), .lane(link_data_p[5:3]),  .ret(link_ret_p[1]));
    mac_model #(.PORT(2)) u_mac2 (.fclk(link_clk_p[2]), .lane(link_data_p[8:6]),  .ret(link_ret_p[2]));
    mac_model #(.PORT(3)) u_mac3 (.fclk(link_clk_p[3]), .lane(link_data_p[11:9]), .ret(link_ret_p[3]));

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------
    // Clock-to-output 3.2 ns plus 1.0 ns of board trace each way
    sram_model #(.INDEX(0), .T_CO_PS(5200), .T_OH_PS(2500)) u_sram0 (
        .clk (sram_clk[0]), .addr (sram_addr), .ce_n (sram_ce_n), .we_n (sram_we_n),
        .adv_ld_n (sram_adv_ld_n), .bw_n (sram_bw_n[3:0]), .oe_n (sram_oe_n), .dq (sram_dq[35:0])
    );
    sram_model #(.INDEX(1), .T_CO_PS(5200), .T_OH_PS(2500)) u_sram1 (
        .clk (sram_clk[1]), .addr (sram_addr), .ce_n (sram_ce_n), .we_n (sram_we_n),
        .adv_ld_n (sram_adv_ld_n), .bw_n (sram_bw_n[7:4]), .oe_n (sram_oe_n), .dq (sram_dq[71:36])
    );

    // ------------------------------------------------------------------------
    // Register port and flash
    // ------------------------------------------------------------------------
    qspi_master u_qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

    assign flash_io = 4'hz;

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------
    // A domain is reset alone by forcing its reset net, because the board
    // offers no pin that reaches one domain without the others. The receive
    // domains are reset at the pins instead, by stopping the PHY clock, and
    // qspi by raising chip select in the middle of a write.
    `include "regmap.vh"

    // The release follows a rising edge of the domain clock, so the access
    // placed after it falls in the first cycle of the domain.
    task automatic reset_domain(input string domain, input longint ns);
        logic [31:0] flag;
        longint start, released;
        if (domain == "core") u_qspi.read32(REG_GLOBAL_QSPI_STATUS, flag);
        start = $time;
        case (domain)
            "core":   reset_core(ns, released);
            "sram":   begin
                          force dut.rst_sram = 1'b1;
                          #(ns * 1000);
                          @(posedge dut.clk_sram);
                          #1 release dut.rst_sram;
                          released = $time;
                      end
            "link_l": begin
                          force dut.rst_link_l = 1'b1;
                          #(ns * 1000);
                          @(posedge dut.clk_link_l);
                          #1 release dut.rst_link_l;
                          released = $time;
                          first_message[0] = 1;
                          first_message[1] = 1;
                      end
            "link_r": begin
                          force dut.rst_link_r = 1'b1;
                          #(ns * 1000);
                          @(posedge dut.clk_link_r);
                          #1 release dut.rst_link_r;
                          released = $time;
                          first_message[2] = 1;
                          first_message[3] = 1;
                      end
            "tx":     reset_tx(ns, released);
            "qspi":   reset_qspi(ns, released);
            "pll_l":  drop_lock(0, ns, released);
            "pll_r":  drop_lock(1, ns, released);
            default:  begin
                          error($sformatf("unknown reset domain %s", domain));
                          released = $time;
                      end
        endcase
        // A lock drop is a reset of the side's link domain.
        $fdisplay(log_fd, "RESET %s %0d %0d", domain == "pll_l" ? "link_l" : domain == "pll_r" ? "link_r" : domain,
                  start, released);
        if (domain == "core") check_core_write();
        if (domain == "tx") check_tx_start();
    endtask

    // Core: a write whose last data clock, where the request is sent, falls
    // in the first core cycle after the release. It may be answered as in
    // reset, but then it must be refused and flagged, and a later write must
    // be served.
    localparam longint QSPI_WRITE_REQUEST_PS = 280000;

    task automatic reset_core(input longint ns, output longint released);
        longint at;
        force dut.rst_core = 1'b1;
        #(ns * 1000 - QSPI_WRITE_REQUEST_PS - 1000);
        fork
            u_qspi.write32(REG_GLOBAL_SCRATCH, 32'h5CA7_0001);
            begin
                #(QSPI_WRITE_REQUEST_PS - 11105);
                @(posedge dut.clk_core);
                #1 release dut.rst_core;
                at = $time;
            end
        join
        released = at;
    endtask

    task automatic check_core_write();
        logic [31:0] flag, value;
        u_qspi.read32(REG_GLOBAL_QSPI_STATUS, flag);
        u_qspi.read32(REG_GLOBAL_SCRATCH, value);
        $fdisplay(log_fd, "FIRST core write %s, scratch %08x, refused %0d",
                  value == 32'h5CA7_0001 ? "served" : "answered as in reset", value, flag[0]);
        if ((value == 32'h5CA7_0001) == flag[0])
            error($sformatf("first write after the core reset: scratch %08x with REFUSED_WRITE %0d", value, flag[0]));
        else if (value != 32'h5CA7_0001 && value != REG_GLOBAL_SCRATCH_RESET)
            error($sformatf("first write after the core reset refused, but scratch reads %08x", value));
        u_qspi.write32(REG_GLOBAL_SCRATCH, 32'h5CA7_0002);
        u_qspi.read32(REG_GLOBAL_SCRATCH, value);
        if (value != 32'h5CA7_0002)
            error($sformatf("second write after the core reset not served, scratch %08x", value));
    endtask

    // Transmit: START reaches the mailbox in the first core cycle after the
    // release, and must be sent in full.
    int tx_frames_before;
    bit tx_refused;

    task automatic reset_tx(input longint ns, output longint released);
        tx_frames_before = u_txmon0.frames;
        tx_refused = 0;
        force dut.rst_tx = 1'b1;
        #(ns * 1000);
        fork
            u_qspi.write32(REG_UPLINK_TX_COMMAND_0, 32'h8000_0040);
            begin
                do @(negedge dut.clk_core); while (!dut.u_core.uplink_mb_start[0]);
                release dut.rst_tx;
                released = $time;
                @(posedge dut.clk_core);
                repeat (8) @(posedge dut.clk_core) if (dut.u_core.uplink_mb_refused[0]) tx_refused = 1;
            end
        join
    endtask

    task automatic check_tx_start();
        #(2000000);
        $fdisplay(log_fd, "FIRST tx start %s, %0d frames sent", tx_refused ? "refused" : "taken",
                  u_txmon0.frames - tx_frames_before);
        if (tx_refused || u_txmon0.frames != tx_frames_before + 1 || !last_tx_frame_good(0))
            error($sformatf("mailbox START in the first cycle after the tx reset: refused %0d, %0d frames sent",
                            tx_refused, u_txmon0.frames - tx_frames_before));
    endtask

    function automatic bit last_tx_frame_good(input int uplink);
        int fd;
        string kind;
        int index, size, good = 0;
        longint at;
        fd = $fopen($sformatf("%s/tx%0d.log", case_dir, uplink), "r");
        if (fd == 0) return 0;
        while ($fscanf(fd, "%s %d %d %d %d", kind, index, size, good, at) == 5) ;
        $fclose(fd);
        return good == 1;
    endfunction

    // QSPI: chip select rises after ten clocks of a write, which resets the
    // serial side, and the next transaction starts at the first edge after
    // it falls. The cut write must have no effect.
    task automatic reset_qspi(input longint ns, output longint released);
        logic [31:0] value;
        u_qspi.write32(REG_GLOBAL_SCRATCH, 32'h0A5A_0001);
        u_qspi.start();
        u_qspi.shift_out({8'h02, REG_GLOBAL_SCRATCH, 8'hFF}, 8);
        u_qspi.shift_out(32'hFF, 2);
        u_qspi.finish();
        #(ns * 1000);
        released = $time;
        u_qspi.read32(REG_GLOBAL_SCRATCH, value);
        $fdisplay(log_fd, "FIRST qspi read scratch %08x", value);
        if (value != 32'h0A5A_0001)
            error($sformatf("write cut short by chip select took effect, scratch %08x", value));
    endtask

    // PLL lock: the lock of PLL L or R is forced low behind the synchronizer
    // of the side's start-up sequencer, which must answer with a link reset
    // and stopped clocks. A force on the PLL model's own LOCK would also stop
    // the model's outputs and so hide a sequencer that leaves them running.
    localparam longint LOCK_SETTLE_PS = 200000;

    int lane_edges [2];

    always @(link_clk_p[1:0] or link_data_p[5:0])  lane_edges[0]++;
    always @(link_clk_p[3:2] or link_data_p[11:6]) lane_edges[1]++;

    task automatic drop_lock(input int side, input longint ns, output longint released);
        logic [31:0] during, after;
        longint start = $time;
        int still, other;
        int in_reset = side ? REG_GLOBAL_STATUS_RST_LINK_R_LSB : REG_GLOBAL_STATUS_RST_LINK_L_LSB;
        int locked   = side ? REG_GLOBAL_STATUS_LOCK_R_LSB : REG_GLOBAL_STATUS_LOCK_L_LSB;
        int far_side = side ? REG_GLOBAL_STATUS_RST_LINK_L_LSB : REG_GLOBAL_STATUS_RST_LINK_R_LSB;

        if (side == 0) force dut.u_clocks.u_link_l.u_start.lock_sync = 1'b0;
        else           force dut.u_clocks.u_link_r.u_start.lock_sync = 1'b0;
        #(LOCK_SETTLE_PS);
        lane_edges[0] = 0;
        lane_edges[1] = 0;
        u_qspi.read32(REG_GLOBAL_STATUS, during);
        if (start + ns * 1000 > $time) #(start + ns * 1000 - $time);
        still = lane_edges[side];
        other = lane_edges[1 - side];

        if (side == 0) release dut.u_clocks.u_link_l.u_start.lock_sync;
        else           release dut.u_clocks.u_link_r.u_start.lock_sync;
        released = $time;
        first_message[2 * side]     = 1;
        first_message[2 * side + 1] = 1;
        lane_edges[side] = 0;

        // The sequencer restarts the side about 0.55 us after the lock returns.
        #(5000000);
        u_qspi.read32(REG_GLOBAL_STATUS, after);
        $fdisplay(log_fd, "LOCK %s %0d %0d %0d %0d %0d %08x %08x", side ? "r" : "l", start, released, still, other,
                  lane_edges[side], during, after);
        if (still != 0)
            error($sformatf("PLL %s unlocked: %0d edges on the side's forwarded clocks and lanes", side ? "R" : "L", still));
        if (other == 0)
            error($sformatf("PLL %s unlocked: the other side's forwarded clocks stopped", side ? "R" : "L"));
        if (lane_edges[side] == 0)
            error($sformatf("PLL %s locked again, but the side's forwarded clocks did not restart", side ? "R" : "L"));
        if (!during[in_reset] || during[locked] || during[far_side])
            error($sformatf("STATUS %08x while PLL %s is unlocked", during, side ? "R" : "L"));
        if (after[in_reset] || !after[locked])
            error($sformatf("STATUS %08x 5 us after PLL %s locked again", after, side ? "R" : "L"));
    endtask

    // ------------------------------------------------------------------------
    // Interfaces in reset
    // ------------------------------------------------------------------------
    // The SRAM is deselected from the second SRAM cycle of a reset, because
    // the pin registers take the reset one cycle late.
    int sram_reset_cycles = 0;

    always @(posedge dut.clk_sram) begin
        sram_reset_cycles = dut.rst_sram ? sram_reset_cycles + 1 : 0;
        if (sram_reset_cycles > 2 && !sram_ce_n)
            error("SRAM selected while rst_sram is asserted");
    end

    // The first message of a link port after its reset must be FLUSH.
    bit first_message [4];

    task automatic message_start(input int port, input logic [7:0] kind);
        if (first_message[port]) begin
            first_message[port] = 0;
            if (kind != K28_3)
                error($sformatf("mac %0d: first message after the link reset is %02x, not FLUSH", port, kind));
        end
    endtask

    // A frame whose preamble starts after an rx release must be received.
    bit traffic_started = 0;

    `define RX_WATCH(u) \
        bit rx_down_``u; \
        always @(posedge dut.clk_core) rx_down_``u <= dut.rst_rx``u; \
        always @(negedge rx_down_``u) begin \
            longint released, preamble; \
            bit good; \
            released = $time; \
            good = 0; \
            if (traffic_started) begin \
                @(posedge rgmii``u``_rx_ctl); \
                preamble = $time; \
                fork \
                    begin @(posedge dut.u_core.uplink_good_frame[u]); good = 1; end \
                    #(20000000); \
                join_any \
                disable fork; \
                $fdisplay(log_fd, "FIRST rx%0d preamble %0d ns after the release, %s", u, \
                          (preamble - released) / 1000, good ? "received" : "not received"); \
                if (!good) \
                    error($sformatf("rx%0d: frame starting %0d ns after the release was not received", \
                                    u, (preamble - released) / 1000)); \
            end \
        end

    `RX_WATCH(0)
    `RX_WATCH(1)

    // ------------------------------------------------------------------------
    // Rate log
    // ------------------------------------------------------------------------
    // With +rate_log the bench counts the merged packets and the SRAM
    // commands of every frame interval, and logs each link message with its
    // start and end, for scripts/rate_check.py.
    int     rate_fd = 0;
    longint core_cycles, merged_packets, merged_beats;
    longint sram_cycles, sram_writes, sram_reads, sram_turns, sram_idle_run;

    always @(posedge dut.clk_core) begin
        core_cycles++;
        if (dut.u_core.mg_valid && dut.u_core.mg_ready && !dut.u_core.mg_marker) begin
            merged_beats++;
            if (dut.u_core.mg_sop) merged_packets++;
        end
    end

    // Idle cycles of up to two between commands are counted as turnarounds,
    // so the bus efficiency is taken over busy periods only.
    always @(posedge sram_clk[0]) begin
        sram_cycles++;
        if (!sram_ce_n) begin
            if (sram_idle_run <= 2) sram_turns += sram_idle_run;
            sram_idle_run = 0;
            if (!sram_we_n) sram_writes++;
            else sram_reads++;
        end else begin
            sram_idle_run++;
        end
    end

    `define MESSAGE_WATCH(p) \
        longint message_begin_``p = 0; \
        always @(u_mac``p.pstate) begin \
            if (u_mac``p.pstate == 1) begin \
                message_begin_``p = $time; \
                message_start(p, u_mac``p.msg_kind); \
            end else if (message_begin_``p != 0) begin \
                if (rate_fd != 0) \
                    $fdisplay(rate_fd, "MSG %0d %02x %0d %0d %0d", p, u_mac``p.msg_kind, message_begin_``p, \
                              $time, u_mac``p.body.size()); \
                message_begin_``p = 0; \
            end \
        end

    `MESSAGE_WATCH(0)
    `MESSAGE_WATCH(1)
    `MESSAGE_WATCH(2)
    `MESSAGE_WATCH(3)

    // Shortest spacing of return-pair edges, one bit at 150 Mb/s
    longint return_edge = 0, return_bit = 0;

    always @(link_ret_p[0]) begin
        if (return_edge != 0 && (return_bit == 0 || $time - return_edge < return_bit))
            return_bit = $time - return_edge;
        return_edge = $time;
    end

    task automatic clock_period(input string name, input int which);
        longint first;
        case (which)
            0: begin @(posedge dut.clk_core);    first = $time; repeat (1000) @(posedge dut.clk_core);    end
            1: begin @(posedge dut.clk_sram);    first = $time; repeat (1000) @(posedge dut.clk_sram);    end
            2: begin @(posedge dut.clk_link_l);  first = $time; repeat (1000) @(posedge dut.clk_link_l);  end
            3: begin @(posedge dut.eclk_link_l); first = $time; repeat (1000) @(posedge dut.eclk_link_l); end
            default: first = $time;
        endcase
        $fdisplay(rate_fd, "CLOCK %s %0d", name, ($time - first) / 1000);
    endtask

    initial begin
        longint from, to;
        #2;
        if ($test$plusargs("rate_log")) begin
            rate_fd = $fopen({case_dir, "/rate.log"}, "w");
            from = $time;
            core_cycles = 0; merged_packets = 0; merged_beats = 0;
            sram_cycles = 0; sram_writes = 0; sram_reads = 0; sram_turns = 0;
            for (longint index = 0; ; index++) begin
                to = common_boundary(index + 1);
                if (to > $time) #(to - $time);
                $fdisplay(rate_fd, "WINDOW %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", index, from, $time,
                          core_cycles, merged_packets, merged_beats, sram_cycles, sram_writes, sram_reads, sram_turns);
                $fflush(rate_fd);
                from = $time;
                core_cycles = 0; merged_packets = 0; merged_beats = 0;
                sram_cycles = 0; sram_writes = 0; sram_reads = 0; sram_turns = 0;
            end
        end
    end

    initial begin
        #(100000000);
        if (rate_fd != 0) begin
            clock_period("clk_core", 0);
            clock_period("clk_sram", 1);
            clock_period("clk_link_l", 2);
            clock_period("eclk_link_l", 3);
            $fdisplay(rate_fd, "RETURN_BIT %0d", return_bit);
        end
    end

    // ------------------------------------------------------------------------
    // SRAM parity faults
    // ------------------------------------------------------------------------
    // The parity bit of a read word (sram_dq[64], bit 28 of device 1) is
    // inverted in the device between the command and its data and restored
    // two cycles later, so the word reads with one bad parity and its data
    // stays intact.
    int          parity_flips = 0;
    logic [18:0] parity_word [$];
    int          parity_wait [$];

    always @(negedge sram_clk[1]) begin
        foreach (parity_wait[i]) parity_wait[i]--;
        while (parity_wait.size() > 0 && parity_wait[0] == 0) begin
            u_sram1.mem[parity_word[0]][28] = ~u_sram1.mem[parity_word[0]][28];
            void'(parity_word.pop_front());
            void'(parity_wait.pop_front());
        end
        if (parity_flips > 0 && u_sram1.stage1.active && !u_sram1.stage1.write
                && u_sram1.written[u_sram1.stage1.addr]) begin
            parity_flips--;
            u_sram1.mem[u_sram1.stage1.addr][28] = ~u_sram1.mem[u_sram1.stage1.addr][28];
            parity_word.push_back(u_sram1.stage1.addr);
            parity_wait.push_back(2);
            $fdisplay(log_fd, "PARITY %0d %05x", $time, u_sram1.stage1.addr);
        end
    end

    // ------------------------------------------------------------------------
    // Count reads and commits of the copy-list store
    // ------------------------------------------------------------------------
    // A packet gets the list of its group as it stands at its count read in
    // the booking stage, and an edit takes effect at its commit, so the edit
    // checks order the two from this log. Every bank reads the counts of a
    // request in the same cycle, so bank 0 stands for all.
`ifdef TB_LIST_PROBE
    int lists_fd = 0;

    initial begin
        #2;
        lists_fd = $fopen({case_dir, "/lists.log"}, "w");
    end

    always @(posedge dut.clk_core) begin
        if (dut.u_core.u_lists.g_bank[0].u_bank.book_read)
            $fdisplay(lists_fd, "COUNT %0d %0d", dut.u_core.u_lists.g_bank[0].u_bank.book_read_group, $time);
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_commit_probe
        always @(posedge dut.clk_core)
            if (dut.u_core.u_lists.g_bank[bank].u_bank.commit)
                $fdisplay(lists_fd, "COMMIT %0d %0d %0d", bank, dut.u_core.u_lists.g_bank[bank].u_bank.e_group, $time);
    end
`endif

    // ------------------------------------------------------------------------
    // Cutoff timer and booking's closed frame
    // ------------------------------------------------------------------------
    // The resync cases must show that a cutoff fired just before the timer
    // stopped, which no pin shows, so the timer, the markers that close a
    // frame at booking and the joins are logged. On a cutoff pulse cut_frame
    // has already moved on to the next frame, and the sync flags that fired
    // it are those of the cycle before.
    int       sched_fd = 0;
    bit       sched_running = 0;
    bit [3:0] sched_sync = 0;

    initial begin
        #2;
        sched_fd = $fopen({case_dir, "/sched.log"}, "w");
    end

    always @(posedge dut.clk_core) begin
        if (dut.u_core.u_sched.u_cutoff.running && !sched_running)
            $fdisplay(sched_fd, "START %0d %0d %b", $time, dut.u_core.u_sched.u_cutoff.cut_frame,
                      dut.u_core.u_sched.u_cutoff.port_sync);
        if (!dut.u_core.u_sched.u_cutoff.running && sched_running)
            $fdisplay(sched_fd, "STOP %0d %0d %b", $time, dut.u_core.u_sched.u_cutoff.cut_frame,
                      dut.u_core.u_sched.u_cutoff.port_sync);
        sched_running <= dut.u_core.u_sched.u_cutoff.running;
        sched_sync    <= dut.u_core.u_sched.u_cutoff.port_sync;
        if (dut.u_core.u_sched.u_cutoff.cutoff)
            $fdisplay(sched_fd, "CUT %0d %0d %b", $time, dut.u_core.u_sched.u_cutoff.cut_frame - 48'd1, sched_sync);
        if (dut.u_core.u_sched.u_booking.close_event)
            $fdisplay(sched_fd, "CLOSE %0d %0d", $time, dut.u_core.u_sched.u_booking.closed_frame);
        if (|dut.u_core.u_sched.u_booking.join_ack)
            $fdisplay(sched_fd, "JOIN %0d %b %0d", $time, dut.u_core.u_sched.u_booking.join_ack,
                      dut.u_core.u_sched.u_booking.open_frame);
    end

    // ------------------------------------------------------------------------
    // Command take and result of the copy-list store
    // ------------------------------------------------------------------------
    // The bound on an edit counts from the cycle in which the store takes
    // its command, which no pin shows.
    int edits_fd = 0;

    initial begin
        #2;
        edits_fd = $fopen({case_dir, "/edits.log"}, "w");
    end

    always @(posedge dut.clk_core) begin
        if (dut.u_core.u_lists.cmd_valid && dut.u_core.u_lists.cmd_ready)
            $fdisplay(edits_fd, "TAKE %0d %0d %0d %0d %0d", dut.u_core.u_lists.cmd_op, dut.u_core.u_lists.cmd_port,
                      dut.u_core.u_lists.cmd_onu, dut.u_core.u_lists.cmd_group, $time);
        if (dut.u_core.u_lists.cmd_done)
            $fdisplay(edits_fd, "DONE %0d %0d %0d", dut.u_core.u_lists.cmd_status, dut.u_core.u_lists.cmd_members,
                      $time);
    end

    // ------------------------------------------------------------------------
    // Slot ledger of the buffer manager
    // ------------------------------------------------------------------------
    // Within a cycle the lines follow the order in which the manager handles
    // them. A return to the pool comes from an operation granted cycles
    // earlier, and a set goes ahead of every release taken with it.
    int slots_fd = 0;
    bit slots_in_reset = 0;

    initial begin
        #2;
        slots_fd = $fopen({case_dir, "/slots.log"}, "w");
    end

    always @(posedge dut.clk_core) begin
        if (dut.u_core.u_buffer.u_manager.rst_core && !slots_in_reset)
            $fdisplay(slots_fd, "RESET %0d", $time);
        slots_in_reset <= dut.u_core.u_buffer.u_manager.rst_core;

        if (dut.u_core.u_buffer.u_manager.free_push)
            $fdisplay(slots_fd, "FREE %0d %0d", $time, dut.u_core.u_buffer.u_manager.free_slot);
        if (dut.u_core.u_buffer.u_manager.take)
            $fdisplay(slots_fd, "TAKE %0d %0d", $time, dut.u_core.u_buffer.u_manager.head_slot);
        if (dut.u_core.u_buffer.u_manager.abort_req && dut.u_core.u_buffer.u_manager.abort_done)
            $fdisplay(slots_fd, "ABORT %0d %0d", $time, dut.u_core.u_buffer.u_manager.abort_slot);
        if (dut.u_core.u_buffer.u_manager.ref_valid && dut.u_core.u_buffer.u_manager.ref_ready)
            $fdisplay(slots_fd, "SET %0d %0d %0d", $time, dut.u_core.u_buffer.u_manager.ref_slot,
                      dut.u_core.u_buffer.u_manager.ref_count);
        for (int port = 0; port < 4; port++)
            if (dut.u_core.u_buffer.u_manager.rel_valid[port] && dut.u_core.u_buffer.u_manager.rel_ready[port])
                $fdisplay(slots_fd, "REL %0d %0d %0d", $time, port,
                          dut.u_core.u_buffer.u_manager.rel_slot[port * 11 +: 11]);
        if (dut.u_core.u_buffer.u_manager.ev_ref_error)
            $fdisplay(slots_fd, "REF_ERROR %0d", $time);
    end

    task automatic slots_end();
        if (slots_fd == 0) return;
        $fdisplay(slots_fd, "END %0d %0d %0d", $time, dut.u_core.u_buffer.u_manager.pool_ready,
                  dut.u_core.u_buffer.u_manager.free_slots);
        $fclose(slots_fd);
    endtask

    // ------------------------------------------------------------------------
    // Flush states and scans of the ports
    // ------------------------------------------------------------------------
    // A restarted scan begins at the dispatch index that its port holds,
    // which no pin shows. Each change of a port's flush state is logged with
    // the dispatch region, its index and fill count in the first cycle of
    // the new state, and each scan end with the index that stood in its last
    // cycle. The link side of the port adds the cycle in which it takes a
    // FLUSH and each FLUSH_ACK it reads, with the result of its session
    // compare.
    int flush_fd = 0;

    initial begin
        #2;
        flush_fd = $fopen({case_dir, "/flush.log"}, "w");
    end

    function automatic string flush_state_name(input logic [2:0] state);
        case (state)
            3'd0:    return "RUN";
            3'd1:    return "QUIESCE";
            3'd2:    return "BOOKWAIT";
            3'd3:    return "DRAIN";
            3'd4:    return "SCAN";
            3'd5:    return "REQ";
            3'd6:    return "ACK";
            default: return "JOIN";
        endcase
    endfunction

    for (genvar port = 0; port < 4; port++) begin : g_flush_probe
        logic [2:0] last_state = 3'd0;

        always @(posedge dut.clk_core) begin
            if (dut.u_core.u_sched.g_port[port].u_port.fl_state != last_state)
                $fdisplay(flush_fd, "STATE %0d %0d %s %0d %0d %0d %0d", port, $time,
                          flush_state_name(dut.u_core.u_sched.g_port[port].u_port.fl_state),
                          dut.u_core.u_sched.g_port[port].u_port.disp_tag,
                          dut.u_core.u_sched.g_port[port].u_port.disp_index,
                          dut.u_core.u_sched.g_port[port].u_port.fill[dut.u_core.u_sched.g_port[port].u_port.disp_tag],
                          dut.u_core.u_sched.g_port[port].u_port.flush_session);
            last_state <= dut.u_core.u_sched.g_port[port].u_port.fl_state;

            if (dut.u_core.g_port[port].u_port.u_link.flush_valid && dut.u_core.g_port[port].u_port.u_link.flush_ready)
                $fdisplay(flush_fd, "TAKE %0d %0d %0d", port, $time,
                          dut.u_core.g_port[port].u_port.u_link.flush_session);
            if (dut.u_core.g_port[port].u_port.u_link.ev_ack)
                $fdisplay(flush_fd, "ANSWER %0d %0d %0d %0d", port, $time,
                          dut.u_core.g_port[port].u_port.u_link.ev_rd_data[23:16],
                          dut.u_core.g_port[port].u_port.u_link.ack_match);

            if (dut.u_core.u_sched.g_port[port].u_port.scan_done)
                $fdisplay(flush_fd, "SCAN_END %0d %0d %0d %0d", port, $time,
                          dut.u_core.u_sched.g_port[port].u_port.disp_tag,
                          dut.u_core.u_sched.g_port[port].u_port.disp_index);
            if (dut.u_core.u_sched.g_port[port].u_port.rel_valid && dut.u_core.u_sched.g_port[port].u_port.rel_ready)
                $fdisplay(flush_fd, "SCAN_REL %0d %0d %0d %0d %0d", port, $time,
                          dut.u_core.u_sched.g_port[port].u_port.sc_tag,
                          dut.u_core.u_sched.g_port[port].u_port.sc_index,
                          dut.u_core.u_sched.g_port[port].u_port.rel_slot);
        end
    end

    // ------------------------------------------------------------------------
    // Register script
    // ------------------------------------------------------------------------
    longint base_index = 0;
    bit     script_done = 0;

    function automatic longint frame_value(input longint rel, input int shift);
        longint number = param("first_frame", 256) + base_index + rel;
        return (number >> shift) & 64'hFFFF_FFFF;
    endfunction

    task automatic run_script();
        int fd, qlog;
        string cmd, label;
        longint a, b, c, d;
        logic [31:0] value;

        fd = $fopen({case_dir, "/script.txt"}, "r");
        qlog = $fopen({case_dir, "/qspi.log"}, "w");
        if (fd == 0) begin
            error("no script.txt");
            return;
        end
        while ($fscanf(fd, "%s", cmd) == 1) begin
            case (cmd)
                "W": begin
                    void'($fscanf(fd, "%h %h", a, b));
                    u_qspi.write32(a[15:0], b[31:0]);
                end
                "WL": begin
                    longint start;
                    void'($fscanf(fd, "%h %h %s", a, b, label));
                    start = $time;
                    u_qspi.write32(a[15:0], b[31:0]);
                    $fdisplay(qlog, "WRITE %s %04x %08x %0d %0d", label, a[15:0], b[31:0], start, $time);
                end
                "WF": begin
                    void'($fscanf(fd, "%h %d %d", a, b, c));
                    u_qspi.write32(a[15:0], frame_value(b, int'(c)));
                end
                "R": begin
                    void'($fscanf(fd, "%h %h %h %s", a, b, c, label));
                    u_qspi.read32(a[15:0], value);
                    $fdisplay(qlog, "READ %s %04x %08x %0d", label, a[15:0], value, $time);
                    if ((value & c[31:0]) != (b[31:0] & c[31:0]))
                        error($sformatf("register %04x (%s) read %08x, expected %08x under mask %08x",
                                        a[15:0], label, value, b[31:0], c[31:0]));
                end
                "P": begin
                    longint deadline;
                    void'($fscanf(fd, "%h %h %h %d", a, b, c, d));
                    deadline = $time + d * 1000;
                    do u_qspi.read32(a[15:0], value);
                    while ((value & c[31:0]) != (b[31:0] & c[31:0]) && $time < deadline);
                    if ((value & c[31:0]) != (b[31:0] & c[31:0]))
                        error($sformatf("register %04x still %08x after %0d ns, waiting for %08x under mask %08x",
                                        a[15:0], value, d, b[31:0], c[31:0]));
                end
                "PL": begin
                    longint start, deadline;
                    void'($fscanf(fd, "%h %h %h %d %s", a, b, c, d, label));
                    start = $time;
                    deadline = $time + d * 1000;
                    do u_qspi.read32(a[15:0], value);
                    while ((value & c[31:0]) != (b[31:0] & c[31:0]) && $time < deadline);
                    $fdisplay(qlog, "POLL %s %04x %08x %0d %0d %0d", label, a[15:0], value, start, $time,
                              (value & c[31:0]) == (b[31:0] & c[31:0]));
                    if ((value & c[31:0]) != (b[31:0] & c[31:0]))
                        error($sformatf("register %04x (%s) still %08x after %0d ns", a[15:0], label, value, d));
                end
                "D": begin
                    void'($fscanf(fd, "%d", a));
                    #(a * 1000);
                end
                "A": begin
                    void'($fscanf(fd, "%d", a));
                    base_index = 0;
                    while (common_boundary(base_index) <= $time) base_index++;
                    base_index += a;
                    tb_env_pkg::params["base_index"] = base_index;
                    traffic_started = 1;
                    $fdisplay(log_fd, "BASE %0d %0d", base_index, param("first_frame", 256) + base_index);
                end
                "T": begin
                    void'($fscanf(fd, "%d %d", a, b));
                    c = common_boundary(base_index + a) + b * 1000;
                    if (c > $time) #(c - $time);
                    else error($sformatf("script reached frame %0d too late", a));
                end
                "B": begin
                    void'($fscanf(fd, "%d", a));
                    while (!barrier[a]) #(10000);
                end
                "X": begin
                    void'($fscanf(fd, "%d", a));
                    barrier[a] = 1;
                end
                "Z": begin
                    void'($fscanf(fd, "%s %d", label, a));
                    reset_domain(label, a);
                end
                "I": begin
                    void'($fscanf(fd, "%d %s", a, label));
                    $fdisplay(qlog, "IRQ %s %0d %0d", label, cpu_irq_n, $time);
                    if (cpu_irq_n !== a[0])
                        error($sformatf("cpu_irq_n is %b at %s, expected %0d", cpu_irq_n, label, a));
                end
                "Y": begin
                    void'($fscanf(fd, "%d", a));
                    parity_flips = int'(a);
                end
                "M": begin
                    $fdisplay(qlog, "SRAM %0d %0d %0d %0d", u_sram0.writes, u_sram0.reads, parity_flips, $time);
                end
                "Q": begin
                    void'($fscanf(fd, "%d", a));
                    u_qspi.abort_after(int'(a));
                end
                "E": break;
                default: error($sformatf("script: unknown command %s", cmd));
            endcase
        end
        $fclose(fd);
        $fclose(qlog);
        script_done = 1;
    endtask

    // ------------------------------------------------------------------------
    // Unknown outputs after reset
    // ------------------------------------------------------------------------
    // Only a four-state simulator can see X here; under Verilator the check
    // is present but never fires.
    initial begin
        #(param("x_check_from_ps", 20000000));
        forever begin
            @(posedge osc_125);
            if ($isunknown({link_clk_p, link_data_p, sram_clk, sram_addr, sram_ce_n, sram_we_n,
                            sram_adv_ld_n, sram_oe_n, sram_bw_n, rgmii0_txc, rgmii0_tx_ctl,
                            rgmii1_txc, rgmii1_tx_ctl, phy_rst_n, flash_cs_n})) begin
                error("unknown level on a control output");
                #(1000000);
            end
        end
    end

    initial begin
        #(param("phy_reset_check_ps", 5000000));
        if (phy_rst_n !== 2'b00) error($sformatf("phy_rst_n is %b early after configuration", phy_rst_n));
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        string dir;
        if (!$value$plusargs("case=%s", dir)) dir = ".";
        load_params(dir);
        log_fd = $fopen({dir, "/tb.log"}, "w");

        fork
            run_script();
            #(param("run_until_ps", 400000000));
        join_any
        if (!script_done) error("register script did not finish before the time limit");

        u_mac0.summary();
        u_mac1.summary();
        u_mac2.summary();
        u_mac3.summary();
        if (!u_phy0.done || !u_phy1.done) error("uplink scripts did not finish");
        slots_end();
        $fdisplay(log_fd, "RESULT %0d", error_count);
        $fclose(log_fd);
        $display("%s with %0d errors", error_count == 0 ? "TB PASS" : "TB FAIL", error_count);
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Crossing FIFO in reset
// ----------------------------------------------------------------------------
// No FIFO may take a word while the side that reads it is in reset.
module tb_fifo_reset_check (
    input wire wr_clk,
    input wire wr_valid,
    input wire wr_ready,
    input wire rd_rst
);

    import tb_env_pkg::*;

    always @(posedge wr_clk)
        if (wr_valid && wr_ready && rd_rst)
            error($sformatf("%m: word taken while the read side is in reset"));

endmodule

bind async_fifo tb_fifo_reset_check u_reset_check (
    .wr_clk (wr_clk), .wr_valid (wr_valid), .wr_ready (wr_ready), .rd_rst (rd_rst)
);
