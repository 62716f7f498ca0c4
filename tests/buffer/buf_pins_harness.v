// ============================================================================
// buf_pins_harness.v : buffer and SRAM I/O on the real pins
// ============================================================================

// The buffer, the SRAM I/O cells and PLL C are placed alone with the pin
// list of the image, so the SRAM side meets its real pins on both edges of
// the die. The core side is driven by shift registers and folded into a
// kept register, so synthesis removes nothing.
module buf_pins_harness (
    input  wire        osc_125,
    output wire [1:0]  sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [71:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_oe_n,
    output wire [7:0]  sram_bw_n
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk_core;
    wire clk_sram;
    wire clk_sram90;
    wire pll_c_lock;
    wire rst_core;
    wire rst_sram;

    /* verilator lint_off PINCONNECTEMPTY */
    top_clocks u_clocks (
        .osc_125     (osc_125),
        .clk_core    (clk_core),
        .clk_sram    (clk_sram),
        .clk_sram90  (clk_sram90),
        .pll_c_lock  (pll_c_lock),
        .clk_tx      (),
        .clk_tx90    (),
        .pll_t_lock  (),
        .eclk_link_l (),
        .clk_link_l  (),
        .gear_rst_l  (),
        .eclk_link_r (),
        .clk_link_r  (),
        .gear_rst_r  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reset_sync #(.STAGES(3)) u_core_rst (.clk(clk_core), .arst(!pll_c_lock), .rst(rst_core));
    reset_sync #(.STAGES(3)) u_sram_rst (.clk(clk_sram), .arst(!pll_c_lock), .rst(rst_sram));

    // ------------------------------------------------------------------------
    // Core-side stimulus
    // ------------------------------------------------------------------------

    reg [255:0] stim_a;
    reg [255:0] stim_b;

    initial begin
        stim_a = {8{32'h9E3779B9}};
        stim_b = {8{32'h7F4A7C15}};
    end

    always @(posedge clk_core) begin
        stim_a <= {stim_a[254:0], stim_a[255] ^ stim_a[253] ^ stim_a[250] ^ stim_a[245]};
        stim_b <= {stim_b[254:0], stim_b[255] ^ stim_b[253] ^ stim_b[250] ^ stim_b[245] ^ stim_a[3]};
    end

    // ------------------------------------------------------------------------
    // Buffer and SRAM I/O
    // ------------------------------------------------------------------------

    wire         in_ready;
    wire         bk_valid;
    wire         bk_marker;
    wire [10:0]  bk_slot;
    wire [10:0]  bk_len;
    wire         bk_tagged;
    wire [11:0]  bk_group;
    wire [31:0]  bk_count;
    wire [1:0]   bk_epoch;
    wire         ref_ready;
    wire [3:0]   rel_ready;
    wire [3:0]   req_ready;
    wire [3:0]   rd_valid;
    wire [255:0] rd_data;
    wire [3:0]   rd_sop;
    wire [3:0]   rd_eop;
    wire [11:0]  rd_mty;
    wire [3:0]   rd_err;
    wire         pool_ready;
    wire [11:0]  free_slots;
    wire [11:0]  low_water;
    wire         slot_exhausted;
    wire         packet_aborted;
    wire         ref_error;
    wire [3:0]   parity_error;
    wire         stat_command;
    wire         stat_wait;
    wire         sram_parity_error;

    wire [18:0]  core_addr;
    wire         core_ce_n;
    wire         core_we_n;
    wire         core_adv_ld_n;
    wire         core_oe_n;
    wire [7:0]   core_bw_n;
    wire [71:0]  core_dq_out;
    wire [7:0]   core_dq_oe;
    wire [71:0]  core_dq_in;

    // Outputs the harness does not watch are left open.
    /* verilator lint_off PINMISSING */
    buf_top #(.READ_LATENCY(4)) u_buffer (
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .clk_sram          (clk_sram),
        .rst_sram          (rst_sram),
        .in_valid          (stim_a[0]),
        .in_ready          (in_ready),
        .in_data           (stim_a[64:1]),
        .in_sop            (stim_a[65]),
        .in_eop            (stim_a[66]),
        .in_marker         (stim_a[67] & stim_a[68]),
        .in_len            (stim_a[79:69]),
        .in_tagged         (stim_a[80]),
        .in_group          (stim_a[92:81]),
        .in_count          (stim_a[124:93]),
        .in_epoch          (stim_a[126:125]),
        .bk_valid          (bk_valid),
        .bk_ready          (stim_a[127]),
        .bk_marker         (bk_marker),
        .bk_slot           (bk_slot),
        .bk_len            (bk_len),
        .bk_tagged         (bk_tagged),
        .bk_group          (bk_group),
        .bk_count          (bk_count),
        .bk_epoch          (bk_epoch),
        .ref_valid         (stim_a[128]),
        .ref_ready         (ref_ready),
        .ref_slot          (stim_a[139:129]),
        .ref_count         (stim_a[142:140]),
        .rel_valid         (stim_a[146:143]),
        .rel_ready         (rel_ready),
        .rel_slot          (stim_b[43:0]),
        .req_valid         (stim_a[150:147]),
        .req_ready         (req_ready),
        .req_slot          (stim_b[87:44]),
        .req_len           (stim_b[131:88]),
        .rd_valid          (rd_valid),
        .rd_ready          (stim_a[154:151]),
        .rd_data           (rd_data),
        .rd_sop            (rd_sop),
        .rd_eop            (rd_eop),
        .rd_mty            (rd_mty),
        .rd_err            (rd_err),
        .sram_addr         (core_addr),
        .sram_ce_n         (core_ce_n),
        .sram_we_n         (core_we_n),
        .sram_adv_ld_n     (core_adv_ld_n),
        .sram_bw_n         (core_bw_n),
        .sram_oe_n         (core_oe_n),
        .sram_dq_out       (core_dq_out),
        .sram_dq_oe        (core_dq_oe),
        .sram_dq_in        (core_dq_in),
        .pool_ready        (pool_ready),
        .free_slots        (free_slots),
        .low_water         (low_water),
        .low_water_clear   (stim_a[155]),
        .ev_slot_exhausted (slot_exhausted),
        .ev_packet_aborted (packet_aborted),
        .ev_ref_error      (ref_error),
        .ev_parity_error   (parity_error),
        .stat_command      (stat_command),
        .stat_wait         (stat_wait),
        .sram_parity_error (sram_parity_error)
    );
    /* verilator lint_on PINMISSING */

    top_sram_io u_sram_io (
        .clk_sram      (clk_sram),
        .rst_sram      (rst_sram),
        .clk_sram90    (clk_sram90),
        .sram_addr     (core_addr),
        .sram_ce_n     (core_ce_n),
        .sram_we_n     (core_we_n),
        .sram_adv_ld_n (core_adv_ld_n),
        .sram_oe_n     (core_oe_n),
        .sram_bw_n     (core_bw_n),
        .sram_dq_out   (core_dq_out),
        .sram_dq_oe    (core_dq_oe),
        .sram_dq_in    (core_dq_in),
        .pad_clk       (sram_clk),
        .pad_addr      (sram_addr),
        .pad_ce_n      (sram_ce_n),
        .pad_we_n      (sram_we_n),
        .pad_adv_ld_n  (sram_adv_ld_n),
        .pad_oe_n      (sram_oe_n),
        .pad_bw_n      (sram_bw_n),
        .pad_dq        (sram_dq)
    );

    // ------------------------------------------------------------------------
    // Outputs folded
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) reg [63:0] core_sink;
    (* keep *) reg [2:0]  sram_sink;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_core)
        core_sink <= core_sink
                   ^ {3'd0, in_ready, bk_valid, bk_marker, bk_tagged, ref_ready, bk_slot, bk_len, bk_epoch,
                      pool_ready, slot_exhausted, packet_aborted, ref_error, parity_error, rel_ready,
                      req_ready, rd_valid, rd_sop, rd_eop, rd_err}
                   ^ {8'd0, bk_group, bk_count, free_slots[11:0]}
                   ^ {40'd0, low_water, rd_mty}
                   ^ rd_data[63:0] ^ rd_data[127:64] ^ rd_data[191:128] ^ rd_data[255:192];

    always @(posedge clk_sram)
        sram_sink <= {stat_command, stat_wait, sram_parity_error};

endmodule
