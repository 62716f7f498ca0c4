// ============================================================================
// ram_check.v : block RAM model against the RTL memories
// ============================================================================

`timescale 1ns / 1ps

// The RAM modules of the design, synthesized to DP16KD and simulated with
// tests/gate/DP16KD.v, must read exactly what their RTL reads.
module ram_check;

    reg         clk = 1'b0;
    reg  [4:0]  wr_en = 5'd0;
    reg  [11:0] wr_addr = 12'd0;
    reg  [63:0] wr_data = 64'd0;
    reg  [5:0]  rd_en = 6'd0;
    reg         rd_reset = 1'b0;
    reg  [11:0] rd_addr = 12'd0;
    reg  [11:0] a_addr = 12'd0;

    wire [35:0] rtl_sdp36, gate_sdp36;
    wire [63:0] rtl_sdp64, gate_sdp64;
    wire [3:0]  rtl_sdp4, gate_sdp4;
    wire [10:0] rtl_sdp11, gate_sdp11;
    wire [7:0]  rtl_tdp_a, gate_tdp_a, rtl_tdp_b, gate_tdp_b;
    wire [35:0] rtl_pdp36, gate_pdp36;

    always #5 clk = !clk;

    ram_shapes u_rtl (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data), .rd_en (rd_en), .rd_reset (rd_reset),
        .rd_addr (rd_addr), .a_addr (a_addr), .sdp36 (rtl_sdp36), .sdp64 (rtl_sdp64), .sdp4 (rtl_sdp4), .sdp11 (rtl_sdp11),
        .tdp_a (rtl_tdp_a), .tdp_b (rtl_tdp_b), .pdp36 (rtl_pdp36)
    );

    ram_shapes_gate u_gate (
        .clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data), .rd_en (rd_en), .rd_reset (rd_reset),
        .rd_addr (rd_addr), .a_addr (a_addr), .sdp36 (gate_sdp36), .sdp64 (gate_sdp64), .sdp4 (gate_sdp4), .sdp11 (gate_sdp11),
        .tdp_a (gate_tdp_a), .tdp_b (gate_tdp_b), .pdp36 (gate_pdp36)
    );

    integer cycle;
    integer errors = 0;
    integer reads = 0;

    // Addresses are drawn from a small window so that reads find written
    // words and reads meet writes of the same word. Port A of the true
    // dual-port RAM is kept off the address that port B writes, as its users
    // keep it.
    initial begin
        // Every word of the window is written and then read once, so
        // neither side holds an unknown.
        for (cycle = 0; cycle < 128; cycle = cycle + 1) begin
            @(negedge clk);
            wr_en   = cycle < 64 ? 5'h1F : 5'h0;
            rd_en   = 6'h3F;
            wr_addr = cycle;
            rd_addr = cycle - 64;
            a_addr  = cycle - 64;
            wr_data = {$random, $random};
        end

        for (cycle = 0; cycle < 8000; cycle = cycle + 1) begin
            @(negedge clk);
            wr_en   = $random;
            rd_en   = $random;
            rd_reset = ($random & 15) == 0;
            wr_addr = $random & 63;
            rd_addr = $random & 63;
            a_addr  = $random & 63;
            if (wr_en[3] && a_addr == wr_addr) a_addr = (a_addr + 1) & 63;
            wr_data = {$random, $random};
            @(posedge clk);
            #1;
            if (cycle > 2) begin
                reads = reads + 1;
                if (rtl_sdp36 !== gate_sdp36 || rtl_sdp64 !== gate_sdp64 || rtl_sdp4 !== gate_sdp4 || rtl_sdp11 !== gate_sdp11
                    || rtl_tdp_a !== gate_tdp_a || rtl_tdp_b !== gate_tdp_b || rtl_pdp36 !== gate_pdp36) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("FAIL cycle %0d: rtl %h %h %h %h %h %h %h, gate %h %h %h %h %h %h %h", cycle,
                                 rtl_sdp36, rtl_sdp64, rtl_sdp4, rtl_sdp11, rtl_tdp_a, rtl_tdp_b, rtl_pdp36,
                                 gate_sdp36, gate_sdp64, gate_sdp4, gate_sdp11, gate_tdp_a, gate_tdp_b, gate_pdp36);
                end
            end
        end
        $display("ram-check: %0d cycles compared, %0d differ", reads, errors);
        $finish;
    end

endmodule
