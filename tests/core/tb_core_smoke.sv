// ============================================================================
// tb_core_smoke.sv : core smoke bench, registers to link lanes
// ============================================================================

`timescale 1ps/1ps

module tb_core_smoke;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk_core = 0, clk_sram = 0, clk_link_l = 0, clk_link_r = 0;
    reg clk_tx = 0, clk_rx0 = 0, clk_rx1 = 0;

    always #5556 clk_core   = !clk_core;
    always #3333 clk_sram   = !clk_sram;
    always #3333 clk_link_l = !clk_link_l;
    always #3334 clk_link_r = !clk_link_r;
    always #4000 clk_tx     = !clk_tx;
    always #4000 clk_rx0    = !clk_rx0;
    always #4001 clk_rx1    = !clk_rx1;

    reg rst_core = 1, rst_sram = 1, rst_link_l = 1, rst_link_r = 1;
    reg rst_tx = 1, rst_rx0 = 1, rst_rx1 = 1;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg  [3:0]  rx0_data_rise = 0, rx0_data_fall = 0;
    reg         rx0_ctl_rise = 0, rx0_ctl_fall = 0;
    wire [3:0]  tx0_data_rise, tx0_data_fall, tx1_data_rise, tx1_data_fall;
    wire        tx0_ctl_rise, tx0_ctl_fall, tx1_ctl_rise, tx1_ctl_fall;
    wire [1:0]  phy_rst_n, phy_mdc, phy_mdio_out, phy_mdio_oe;
    wire        cpu_irq_n;
    wire [11:0] link_lanes [0:3];
    reg  [3:0]  link_return [0:3];

    wire [18:0] sram_addr;
    wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_dq_oe;
    wire [7:0]  sram_bw_n;
    wire [71:0] sram_dq_out;
    reg  [71:0] sram_dq_in = 0;

    reg         qspi_sck = 0, qspi_cs_n = 1;
    reg  [3:0]  qspi_io_in = 0;
    wire [3:0]  qspi_io_out, qspi_io_oe;
    wire        flash_clk, flash_cs_n;
    wire [3:0]  flash_io_out, flash_io_oe;

    replicator_core u_core (
        .clk_core      (clk_core),   .rst_core   (rst_core),
        .clk_sram      (clk_sram),   .rst_sram   (rst_sram),
        .clk_link_l    (clk_link_l), .rst_link_l (rst_link_l),
        .clk_link_r    (clk_link_r), .rst_link_r (rst_link_r),
        .clk_tx        (clk_tx),     .rst_tx     (rst_tx),
        .clk_rx0       (clk_rx0),    .rst_rx0    (rst_rx0),
        .clk_rx1       (clk_rx1),    .rst_rx1    (rst_rx1),
        .rx0_data_rise (rx0_data_rise), .rx0_data_fall (rx0_data_fall),
        .rx0_ctl_rise  (rx0_ctl_rise),  .rx0_ctl_fall  (rx0_ctl_fall),
        .rx1_data_rise (4'h0), .rx1_data_fall (4'h0),
        .rx1_ctl_rise  (1'b0), .rx1_ctl_fall  (1'b0),
        .tx0_data_rise (tx0_data_rise), .tx0_data_fall (tx0_data_fall),
        .tx0_ctl_rise  (tx0_ctl_rise),  .tx0_ctl_fall  (tx0_ctl_fall),
        .tx1_data_rise (tx1_data_rise), .tx1_data_fall (tx1_data_fall),
        .tx1_ctl_rise  (tx1_ctl_rise),  .tx1_ctl_fall  (tx1_ctl_fall),
        .rx_clock_ok   (2'b11),
        .phy_rst_n     (phy_rst_n),
        .phy_mdc       (phy_mdc),
        .phy_mdio_in   (2'b11),
        .phy_mdio_out  (phy_mdio_out),
        .phy_mdio_oe   (phy_mdio_oe),
        .cpu_irq_n     (cpu_irq_n),
        .link0_lanes   (link_lanes[0]), .link1_lanes (link_lanes[1]),
        .link2_lanes   (link_lanes[2]), .link3_lanes (link_lanes[3]),
        .link0_return  (link_return[0]), .link1_return (link_return[1]),
        .link2_return  (link_return[2]), .link3_return (link_return[3]),
        .sram_addr     (sram_addr),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_oe_n     (sram_oe_n),
        .sram_bw_n     (sram_bw_n),
        .sram_dq_out   (sram_dq_out),
        .sram_dq_oe    (sram_dq_oe),
        .sram_dq_in    (sram_dq_in),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io_in    (qspi_io_in),
        .qspi_io_out   (qspi_io_out),
        .qspi_io_oe    (qspi_io_oe),
        .flash_clk     (flash_clk),
        .flash_cs_n    (flash_cs_n),
        .flash_io_in   (4'hF),
        .flash_io_out  (flash_io_out),
        .flash_io_oe   (flash_io_oe)
    );

    // ------------------------------------------------------------------------
    // SRAM as seen through the top level's I/O registers
    // ------------------------------------------------------------------------

    // Write data is taken two cycles after its address. Read data reaches
    // sram_dq_in four cycles after its address, as through the top level's
    // I/O registers with the 90 degree device clock.
    reg [71:0] sram_mem [0:(1<<19)-1];
    reg [3:0]  cmd_valid = 0, cmd_write = 0;
    reg [18:0] cmd_addr [0:3];
    reg [7:0]  cmd_bw_n [0:2];
    integer    sram_bad = 0;

    always @(posedge clk_sram) begin : sram_model
        integer b;
        if (cmd_valid[1] && cmd_write[1]) begin
            if (!sram_dq_oe) sram_bad = sram_bad + 1;
            for (b = 0; b < 8; b = b + 1)
                if (!cmd_bw_n[1][b]) begin
                    sram_mem[cmd_addr[1]][8*b +: 8] <= sram_dq_out[8*b +: 8];
                    sram_mem[cmd_addr[1]][64 + b]   <= sram_dq_out[64 + b];
                end
        end
        if (cmd_valid[2] && !cmd_write[2])
            sram_dq_in <= sram_mem[cmd_addr[2]];
        cmd_valid   <= {cmd_valid[2:0], !sram_ce_n && !rst_sram};
        cmd_write   <= {cmd_write[2:0], !sram_we_n};
        cmd_addr[3] <= cmd_addr[2];
        cmd_addr[2] <= cmd_addr[1];
        cmd_addr[1] <= cmd_addr[0];
        cmd_addr[0] <= sram_addr;
        cmd_bw_n[1] <= cmd_bw_n[0];
        cmd_bw_n[0] <= sram_bw_n;
    end

    // ------------------------------------------------------------------------
    // MAC return pairs and lane capture
    // ------------------------------------------------------------------------

    reg [31:0] return_words [0:65535];
    integer    return_bits;
    integer    bit_index [0:3];
    integer    lane_file [0:3];
    string     case_dir;

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : g_mac
            wire clk_side = (gp < 2) ? clk_link_l : clk_link_r;
            initial bit_index[gp] = 0;
            always @(posedge clk_side) begin
                if (bit_index[gp] < return_bits) begin
                    link_return[gp] <= {4{return_words[bit_index[gp] / 32][bit_index[gp] % 32]}};
                    bit_index[gp]   <= bit_index[gp] + 1;
                end else begin
                    link_return[gp] <= 4'h0;
                end
                if (lane_file[gp] != 0)
                    $fwrite(lane_file[gp], "%03x\n", link_lanes[gp]);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // RGMII receive, uplink 0
    // ------------------------------------------------------------------------

    reg [7:0] packet_bytes [0:4095];
    integer   packet_length;

    task automatic rgmii_byte(input [7:0] value, input valid);
        @(negedge clk_rx0);
        rx0_data_rise = value[3:0];
        rx0_data_fall = value[7:4];
        rx0_ctl_rise  = valid;
        rx0_ctl_fall  = valid;
    endtask

    task automatic send_packet(input string name);
        integer fd, i, code, value;
        fd = $fopen(name, "r");
        if (fd == 0) begin
            $display("core-smoke: cannot open %s", name);
            $finish;
        end
        packet_length = 0;
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%h", value);
            if (code == 1) begin
                packet_bytes[packet_length] = value[7:0];
                packet_length = packet_length + 1;
            end
        end
        $fclose(fd);
        for (i = 0; i < 7; i = i + 1) rgmii_byte(8'h55, 1);
        rgmii_byte(8'hD5, 1);
        for (i = 0; i < packet_length; i = i + 1) rgmii_byte(packet_bytes[i], 1);
        for (i = 0; i < 12; i = i + 1) rgmii_byte(8'h00, 0);
    endtask

    // ------------------------------------------------------------------------
    // QSPI master, 25 MHz
    // ------------------------------------------------------------------------

    localparam integer SCK_HALF = 20000;

    task automatic qspi_nibble_out(input [3:0] value);
        qspi_io_in = value;
        #SCK_HALF qspi_sck = 1;
        #SCK_HALF qspi_sck = 0;
    endtask

    task automatic qspi_header(input [7:0] opcode, input [15:0] address);
        integer i;
        qspi_cs_n = 0;
        #SCK_HALF;
        qspi_nibble_out(opcode[7:4]);
        qspi_nibble_out(opcode[3:0]);
        for (i = 3; i >= 0; i = i - 1)
            qspi_nibble_out(address[4*i +: 4]);
    endtask

    task automatic qspi_write(input [15:0] address, input [31:0] data);
        integer i;
        qspi_header(8'h02, address);
        for (i = 7; i >= 0; i = i - 1)
            qspi_nibble_out(data[4*i +: 4]);
        #SCK_HALF qspi_cs_n = 1;
        #(4 * SCK_HALF);
    endtask

    task automatic qspi_read(input [15:0] address, output [31:0] data);
        integer i;
        qspi_header(8'h0B, address);
        for (i = 0; i < 12; i = i + 1)
            qspi_nibble_out(4'h0);
        for (i = 7; i >= 0; i = i - 1) begin
            #SCK_HALF qspi_sck = 1;
            data[4*i +: 4] = qspi_io_out;
            #SCK_HALF qspi_sck = 0;
        end
        #SCK_HALF qspi_cs_n = 1;
        #(4 * SCK_HALF);
    endtask

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer checks   = 0;

    initial begin : script
        integer    fd, code, p, tries;
        reg [31:0] address, data, mask, value, timeout, read;
        string     op, name;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("core-smoke: +case=<dir> missing");
            $finish;
        end

        $readmemh({case_dir, "/return.hex"}, return_words);
        fd = $fopen({case_dir, "/return_bits.txt"}, "r");
        code = $fscanf(fd, "%d", return_bits);
        $fclose(fd);
        for (p = 0; p < 4; p = p + 1)
            lane_file[p] = 0;

        #200000;
        rst_sram = 0; rst_tx = 0; rst_rx0 = 0; rst_rx1 = 0; rst_core = 0;
        #100000;
        for (p = 0; p < 4; p = p + 1)
            lane_file[p] = $fopen($sformatf("%s/lanes%0d.txt", case_dir, p), "w");
        rst_link_l = 0; rst_link_r = 0;

        fd = $fopen({case_dir, "/script.txt"}, "r");
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%s", op);
            if (code != 1) break;
            if (op == "W") begin
                code = $fscanf(fd, "%h %h", address, data);
                qspi_write(address[15:0], data);
            end else if (op == "P") begin
                code = $fscanf(fd, "%h %h %h %d", address, mask, value, timeout);
                tries = 0;
                qspi_read(address[15:0], read);
                while ((read & mask) != value && tries < timeout) begin
                    #1000000;
                    tries = tries + 1;
                    qspi_read(address[15:0], read);
                end
                checks = checks + 1;
                if ((read & mask) != value) begin
                    failures = failures + 1;
                    $display("FAIL poll %04x: %08x & %08x != %08x", address[15:0], read, mask, value);
                end
            end else if (op == "S") begin
                code = $fscanf(fd, "%d", timeout);
                #(timeout * 1000000);
            end else if (op == "T") begin
                code = $fscanf(fd, "%s", name);
                send_packet({case_dir, "/", name});
            end else if (op == "C") begin
                code = $fscanf(fd, "%h", address);
                qspi_read(address[15:0], read);
                $display("counter %04x = %0d", address[15:0], read);
            end
        end
        $fclose(fd);

        for (p = 0; p < 4; p = p + 1)
            $fclose(lane_file[p]);
        $display("core-smoke bench: %0d polls, %0d failed, %0d SRAM write faults", checks, failures, sram_bad);
        $finish;
    end

endmodule
