// ============================================================================
// tb_uplink_tx_equiv.sv : transmit mailbox against its earlier version
// ============================================================================
`timescale 1ns / 1ps

module tb_uplink_tx_equiv;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic clk_core = 1'b0;
    logic clk_tx   = 1'b0;
    logic rst_core = 1'b1;
    logic rst_tx   = 1'b1;

    always #5.5555 clk_core = ~clk_core;
    initial begin
        #1.7;
        forever #4.0 clk_tx = ~clk_tx;
    end

    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20)
            $display("ERROR @%0t: %s", $time, what);
    endtask

    // ========================================================================
    // Both versions
    // ========================================================================
    logic        mb_write = 1'b0;
    logic [8:0]  mb_address = '0;
    logic [31:0] mb_data = '0;
    logic        mb_start = 1'b0;
    logic [10:0] mb_length = '0;

    logic [1:0]  mb_busy;
    logic [1:0]  mb_done;
    logic [1:0]  mb_refused;
    logic [3:0]  tx_rise [2];
    logic [3:0]  tx_fall [2];
    logic [1:0]  tx_ctl_r;
    logic [1:0]  tx_ctl_f;

    uplink_tx dut (
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .mb_write     (mb_write),
        .mb_address   (mb_address),
        .mb_data      (mb_data),
        .mb_start     (mb_start),
        .mb_length    (mb_length),
        .mb_busy      (mb_busy[0]),
        .mb_done      (mb_done[0]),
        .mb_refused   (mb_refused[0]),
        .clk_tx       (clk_tx),
        .rst_tx       (rst_tx),
        .tx_data_rise (tx_rise[0]),
        .tx_data_fall (tx_fall[0]),
        .tx_ctl_rise  (tx_ctl_r[0]),
        .tx_ctl_fall  (tx_ctl_f[0])
    );

    uplink_tx_reference reference (
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .mb_write     (mb_write),
        .mb_address   (mb_address),
        .mb_data      (mb_data),
        .mb_start     (mb_start),
        .mb_length    (mb_length),
        .mb_busy      (mb_busy[1]),
        .mb_done      (mb_done[1]),
        .mb_refused   (mb_refused[1]),
        .clk_tx       (clk_tx),
        .rst_tx       (rst_tx),
        .tx_data_rise (tx_rise[1]),
        .tx_data_fall (tx_fall[1]),
        .tx_ctl_rise  (tx_ctl_r[1]),
        .tx_ctl_fall  (tx_ctl_f[1])
    );

    // ========================================================================
    // Compare
    // ========================================================================
    int frames = 0;
    int frame_bytes = 0;
    int cut_frames = 0;
    logic ctl_before = 1'b0;

    always @(negedge clk_tx) begin
        checks++;
        if ({tx_rise[0], tx_fall[0], tx_ctl_r[0], tx_ctl_f[0]} !==
            {tx_rise[1], tx_fall[1], tx_ctl_r[1], tx_ctl_f[1]})
            fail($sformatf("tx outputs %h %h %b %b, reference %h %h %b %b",
                           tx_rise[0], tx_fall[0], tx_ctl_r[0], tx_ctl_f[0],
                           tx_rise[1], tx_fall[1], tx_ctl_r[1], tx_ctl_f[1]));
        if (tx_ctl_r[1])
            frame_bytes++;
        if (ctl_before && !tx_ctl_r[1]) begin
            if (frame_bytes >= 8 + 60 + 4) frames++;
            else cut_frames++;
        end
        if (!tx_ctl_r[1])
            frame_bytes = 0;
        ctl_before = tx_ctl_r[1];
    end

    always @(negedge clk_core) begin
        checks++;
        if ({mb_busy[0], mb_done[0], mb_refused[0]} !== {mb_busy[1], mb_done[1], mb_refused[1]})
            fail($sformatf("mailbox busy/done/refused %b%b%b, reference %b%b%b",
                           mb_busy[0], mb_done[0], mb_refused[0],
                           mb_busy[1], mb_done[1], mb_refused[1]));
    end

    // ========================================================================
    // Traffic
    // ========================================================================
    function automatic logic [10:0] pick_length();
        int choice = $urandom % 12;
        case (choice)
            0:       return 11'd60;
            1:       return 11'd61;
            2:       return 11'd62;
            3:       return 11'd63;
            4:       return 11'd1518;
            5:       return 11'd1517;
            6:       return 11'd59;
            7:       return 11'd1519;
            default: return 11'(60 + $urandom % 300);
        endcase
    endfunction

    task automatic fill(input int words);
        for (int a = 0; a < words; a++) begin
            @(negedge clk_core);
            mb_write   = 1'b1;
            mb_address = 9'($urandom % 512);
            mb_data    = $urandom;
        end
        @(negedge clk_core);
        mb_write = 1'b0;
    endtask

    task automatic start(input logic [10:0] length);
        @(negedge clk_core);
        mb_start  = 1'b1;
        mb_length = length;
        @(negedge clk_core);
        mb_start  = 1'b0;
        mb_length = 11'($urandom);
    endtask

    task automatic pulse_reset(input bit tx_side);
        if (tx_side) begin
            @(negedge clk_tx);
            rst_tx = 1'b1;
            repeat (2 + $urandom % 6) @(negedge clk_tx);
            rst_tx = 1'b0;
        end else begin
            @(negedge clk_core);
            rst_core = 1'b1;
            repeat (2 + $urandom % 6) @(negedge clk_core);
            rst_core = 1'b0;
        end
    endtask

    initial begin
        #100;
        rst_core = 1'b0;
        rst_tx   = 1'b0;
        fill(512);

        for (int n = 0; n < 400; n++) begin
            fill($urandom % 40);
            start(pick_length());
            // a second START and writes while busy
            if ($urandom % 4 == 0) start(pick_length());
            if ($urandom % 4 == 0) fill(8);
            case ($urandom % 16)
                0: begin repeat ($urandom % 600) @(negedge clk_tx); pulse_reset(1); end
                1: begin repeat ($urandom % 600) @(negedge clk_tx); pulse_reset(0); end
                2: begin pulse_reset(1); start(pick_length()); end
                default: ;
            endcase
            for (int wait_cycles = 0; mb_busy[1] && wait_cycles < 4000; wait_cycles++)
                @(negedge clk_core);
            repeat ($urandom % 30) @(negedge clk_core);
        end
        repeat (200) @(negedge clk_core);

        $display("tb_uplink_tx_equiv: %0d whole frames, %0d cut by a reset, %0d compares",
                 frames, cut_frames, checks);
        if (frames < 200) fail($sformatf("only %0d whole frames sent", frames));
        if (errors == 0)
            $display("uplink_tx_equiv: %0d passed, 0 failed", checks);
        else
            $display("uplink_tx_equiv: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("tb_uplink_tx_equiv: time-out");
        $display("uplink_tx_equiv: 0 passed, 1 failed");
        $finish;
    end

endmodule
