// ============================================================================
// tb_selftest.sv : testbench components against behavioural models
// ============================================================================
`timescale 1ps/1ps

module tb_selftest;

    import tb_pkg::*;
    import tb_env_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk_link = 0;
    logic clk_sram = 0;

    always #3333 clk_link = ~clk_link;
    always #3333 clk_sram = ~clk_sram;

    // ------------------------------------------------------------------------
    // Loopback through the behavioural replicator
    // ------------------------------------------------------------------------
    wire [1:0]  rxc, rx_ctl;
    wire [7:0]  rxd;
    wire [3:0]  link_clk, link_ret;
    wire [11:0] link_data;

    rgmii_phy #(.INDEX(0)) u_phy0 (.rxc(rxc[0]), .rxd(rxd[3:0]), .rx_ctl(rx_ctl[0]));
    rgmii_phy #(.INDEX(1)) u_phy1 (.rxc(rxc[1]), .rxd(rxd[7:4]), .rx_ctl(rx_ctl[1]));

    loop_dut u_dut (
        .clk_link  (clk_link),
        .rxc       (rxc),
        .rxd       (rxd),
        .rx_ctl    (rx_ctl),
        .link_clk  (link_clk),
        .link_data (link_data),
        .link_ret  (link_ret)
    );

    mac_model #(.PORT(0)) u_mac0 (.fclk(link_clk[0]), .lane(link_data[2:0]),  .ret(link_ret[0]));
    mac_model #(.PORT(1)) u_mac1 (.fclk(link_clk[1]), .lane(link_data[5:3]),  .ret(link_ret[1]));
    mac_model #(.PORT(2)) u_mac2 (.fclk(link_clk[2]), .lane(link_data[8:6]),  .ret(link_ret[2]));
    mac_model #(.PORT(3)) u_mac3 (.fclk(link_clk[3]), .lane(link_data[11:9]), .ret(link_ret[3]));

    // ------------------------------------------------------------------------
    // QSPI master against the behavioural slave
    // ------------------------------------------------------------------------
    wire       sck, cs_n;
    wire [3:0] io;

    qspi_master      u_qspi  (.sck(sck), .cs_n(cs_n), .io(io));
    qspi_slave_model u_slave (.sck(sck), .cs_n(cs_n), .io(io));

    task automatic qspi_check();
        logic [31:0] value;
        u_qspi.write32(16'h0012, 32'hA5C3_0F96);
        u_qspi.write32(16'hFFFF, 32'h1234_5678);
        u_qspi.abort_after(5);
        u_qspi.read32(16'h0012, value);
        if (value !== 32'hA5C3_0F96) error($sformatf("qspi: read 0x0012 gave %08x", value));
        u_qspi.read32(16'hFFFF, value);
        if (value !== 32'h1234_5678) error($sformatf("qspi: read 0xFFFF gave %08x", value));
        if (u_slave.writes != 2) error($sformatf("qspi: slave took %0d writes, expected 2", u_slave.writes));
    endtask

    // ------------------------------------------------------------------------
    // SRAM devices
    // ------------------------------------------------------------------------
    logic [18:0] sram_addr = 0;
    logic        sram_ce_n = 1, sram_we_n = 1, sram_adv_ld_n = 0, sram_oe_n = 1;
    logic [3:0]  sram_bw_n = 4'hF;
    logic [35:0] sram_dq_out = 0;
    logic        sram_dq_oe = 0;
    wire  [35:0] sram_dq;

    assign sram_dq = sram_dq_oe ? sram_dq_out : 36'hz;

    sram_model #(.INDEX(0)) u_sram (
        .clk (clk_sram), .addr (sram_addr), .ce_n (sram_ce_n), .we_n (sram_we_n),
        .adv_ld_n (sram_adv_ld_n), .bw_n (sram_bw_n), .oe_n (sram_oe_n), .dq (sram_dq)
    );

    // Commands go out just after an edge and are taken at the next one, t.
    // Write data goes out a cycle later for edge t + 2, where read data is
    // valid as well.
    task automatic sram_cycle(input bit active, input bit write, input logic [18:0] addr,
                              input logic [3:0] bw_n, input bit burst);
        @(posedge clk_sram);
        #500;
        sram_ce_n     = !active;
        sram_we_n     = !write;
        sram_adv_ld_n = burst;
        sram_addr     = addr;
        sram_bw_n     = bw_n;
    endtask

    task automatic sram_check();
        logic [35:0] expect_data [4];
        logic [35:0] got;
        expect_data[0] = 36'h1_2345_6789;
        expect_data[1] = 36'hF_EDCB_A987;
        expect_data[2] = 36'h0_0000_0000;
        expect_data[3] = 36'hA_5A5A_5A5A;
        sram_oe_n = 0;

        // full writes, then a byte write over word 1
        for (int i = 0; i < 4; i++) begin
            sram_cycle(1, 1, 19'h1000 + i, 4'h0, 0);
            fork
                begin
                    automatic int j = i;
                    repeat (2) @(posedge clk_sram);
                    #500;
                    sram_dq_oe  = 1;
                    sram_dq_out = expect_data[j];
                    @(posedge clk_sram);
                    #500;
                    if (sram_dq_out == expect_data[j]) sram_dq_oe = 0;
                end
            join_none
        end
        sram_cycle(1, 1, 19'h1001, 4'b1101, 0);
        fork
            begin
                repeat (2) @(posedge clk_sram);
                #500;
                sram_dq_oe  = 1;
                sram_dq_out = 36'h0_0000_3C00;
                @(posedge clk_sram);
                #500;
                sram_dq_oe = 0;
            end
        join_none
        expect_data[1][17:9] = 9'h01E;
        sram_cycle(0, 0, 0, 4'hF, 0);
        sram_cycle(0, 0, 0, 4'hF, 0);

        // single reads, then a burst of four
        for (int i = 0; i < 4; i++) begin
            sram_cycle(1, 0, 19'h1000 + i, 4'hF, 0);
            fork
                begin
                    automatic int j = i;
                    repeat (3) @(posedge clk_sram);
                    if (sram_dq !== expect_data[j])
                        error($sformatf("sram: word %0d read %09x, expected %09x", j, sram_dq, expect_data[j]));
                end
            join_none
        end
        sram_cycle(1, 0, 19'h1000, 4'hF, 0);
        fork
            begin
                repeat (2) @(posedge clk_sram);
                for (int j = 0; j < 4; j++) begin
                    @(posedge clk_sram);
                    got = sram_dq;
                    if (got !== expect_data[j])
                        error($sformatf("sram: burst word %0d read %09x, expected %09x", j, got, expect_data[j]));
                end
            end
        join_none
        for (int i = 1; i < 4; i++) sram_cycle(0, 0, 0, 4'hF, 1);
        sram_cycle(0, 0, 0, 4'hF, 0);
        repeat (8) @(posedge clk_sram);
        if (u_sram.writes != 5 || u_sram.reads != 8)
            error($sformatf("sram: %0d writes and %0d reads, expected 5 and 8", u_sram.writes, u_sram.reads));
    endtask

    // ------------------------------------------------------------------------
    // Line-code and cipher vectors
    // ------------------------------------------------------------------------
    task automatic vector_check();
        bit rd = 0;
        logic [9:0] code;
        int seen [int];
        logic [127:0] ct;

        code = enc8b10b(K28_5, 1, rd);
        if (code != 10'b0101111100) error($sformatf("8b10b: K28.5 RD- gave %b", code));
        rd = 0;
        code = enc8b10b(8'h00, 0, rd);
        if (code != 10'b0010111001) error($sformatf("8b10b: D0.0 RD- gave %b", code));
        rd = 1;
        code = enc8b10b(8'hB5, 0, rd);
        if (code != 10'b0101010101) error($sformatf("8b10b: D21.5 gave %b", code));

        for (int r = 0; r < 2; r++)
            for (int b = 0; b < 256; b++) begin
                rd = r[0];
                code = enc8b10b(b[7:0], 0, rd);
                if ($countones(code) < 4 || $countones(code) > 6) error("8b10b: unbalanced code");
                if (seen.exists(code) && seen[code] != b) error($sformatf("8b10b: D%0d and D%0d share a code", b, seen[code]));
                seen[code] = b;
            end

        ct = aes128(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
        if (ct != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) error($sformatf("aes: FIPS-197 vector gave %032x", ct));

        if (crc16_byte(crc16_byte(16'hFFFF, "1"), "2") == 0) error("crc16: degenerate");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        string dir;
        if (!$value$plusargs("case=%s", dir)) dir = ".";
        load_params(dir);
        log_fd = $fopen({dir, "/tb.log"}, "w");
        barrier[0] = 1;
        $fdisplay(log_fd, "BASE 0 %0d", param("first_frame", 256));

        vector_check();
        fork
            qspi_check();
            sram_check();
        join

        #(param("run_until_ps", 300000000) - $time);
        u_mac0.summary();
        u_mac1.summary();
        u_mac2.summary();
        u_mac3.summary();
        if (!u_phy0.done || !u_phy1.done) error("uplink scripts did not finish");
        $fdisplay(log_fd, "RESULT %0d", error_count);
        $fclose(log_fd);
        $display("%s with %0d errors", error_count == 0 ? "TB PASS" : "TB FAIL", error_count);
        $finish;
    end

endmodule
