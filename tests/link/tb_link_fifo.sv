// ============================================================================
// tb_link_fifo.sv : link FIFO against its inferred-RAM reference
// ============================================================================

`timescale 1ns / 1ps

// Each link_fifo shape is paired with link_fifo_ref, the two get the same
// stimulus, and every output must match on every edge of its own clock. The
// clock pairs include equal periods in phase, so a write and a read of one
// row can fall in the same time step.
module tb_link_fifo;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_half = 5.555;
    real link_half = 3.333;
    reg  locked    = 1'b0;
    reg  clk_core  = 1'b0;
    reg  clk_link  = 1'b0;

    always #(core_half) clk_core = !clk_core;

    // A locked link clock copies the core clock, so both edges fall in one
    // time step.
    initial forever begin
        if (locked) begin
            @(clk_core);
            clk_link = clk_core;
        end else begin
            #(link_half) clk_link = !clk_link;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer write_percent  = 50;
    integer read_percent   = 50;
    integer commit_percent = 30;
    integer reset_odds     = 8000;

    reg         rst_core = 1'b1;
    reg         rst_link = 1'b1;
    reg         copy_valid = 1'b0;
    reg         copy_commit = 1'b0;
    reg  [35:0] copy_data = 36'd0;
    reg         copy_ready = 1'b0;
    reg         event_valid = 1'b0;
    reg  [51:0] event_data = 52'd0;
    reg         event_ready = 1'b0;

    function automatic bit chance(input integer percent);
        chance = ($urandom % 100) < percent;
    endfunction

    // core side: copy writes, event reads, occasional core reset
    always @(negedge clk_core) begin
        copy_valid  <= chance(write_percent);
        copy_commit <= chance(commit_percent);
        copy_data   <= {$urandom, $urandom};
        event_ready <= chance(read_percent);
        if ($urandom % reset_odds == 0)
            rst_core <= 1'b1;
        else if (chance(20))
            rst_core <= 1'b0;
    end

    // link side: copy reads, event writes, occasional link reset
    always @(negedge clk_link) begin
        copy_ready  <= chance(read_percent);
        event_valid <= chance(write_percent);
        event_data  <= {$urandom, $urandom};
        if ($urandom % reset_odds == 0)
            rst_link <= 1'b1;
        else if (chance(20))
            rst_link <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Block RAM shape, core to link
    // ------------------------------------------------------------------------

    wire        copy_wr_ready, copy_wr_ready_ref;
    wire        copy_rd_valid, copy_rd_valid_ref;
    wire [35:0] copy_rd_data, copy_rd_data_ref;

    link_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_copy (
        .wr_clk   (clk_core),   .wr_rst   (rst_core),
        .wr_valid (copy_valid), .wr_ready (copy_wr_ready), .wr_data (copy_data),
        .wr_commit(copy_commit),
        .rd_clk   (clk_link),   .rd_rst   (rst_link),
        .rd_valid (copy_rd_valid), .rd_ready (copy_ready), .rd_data (copy_rd_data)
    );

    link_fifo_ref #(.WIDTH(36), .DEPTH_LOG2(9)) u_copy_ref (
        .wr_clk   (clk_core),   .wr_rst   (rst_core),
        .wr_valid (copy_valid), .wr_ready (copy_wr_ready_ref), .wr_data (copy_data),
        .wr_commit(copy_commit),
        .rd_clk   (clk_link),   .rd_rst   (rst_link),
        .rd_valid (copy_rd_valid_ref), .rd_ready (copy_ready), .rd_data (copy_rd_data_ref)
    );

    // ------------------------------------------------------------------------
    // Distributed RAM shape, link to core
    // ------------------------------------------------------------------------

    wire        event_wr_ready, event_wr_ready_ref;
    wire        event_rd_valid, event_rd_valid_ref;
    wire [51:0] event_rd_data, event_rd_data_ref;

    link_fifo #(.WIDTH(52), .DEPTH_LOG2(4)) u_event (
        .wr_clk   (clk_link),    .wr_rst   (rst_link),
        .wr_valid (event_valid), .wr_ready (event_wr_ready), .wr_data (event_data),
        .wr_commit(1'b1),
        .rd_clk   (clk_core),    .rd_rst   (rst_core),
        .rd_valid (event_rd_valid), .rd_ready (event_ready), .rd_data (event_rd_data)
    );

    link_fifo_ref #(.WIDTH(52), .DEPTH_LOG2(4)) u_event_ref (
        .wr_clk   (clk_link),    .wr_rst   (rst_link),
        .wr_valid (event_valid), .wr_ready (event_wr_ready_ref), .wr_data (event_data),
        .wr_commit(1'b1),
        .rd_clk   (clk_core),    .rd_rst   (rst_core),
        .rd_valid (event_rd_valid_ref), .rd_ready (event_ready), .rd_data (event_rd_data_ref)
    );

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    integer errors      = 0;
    integer compares    = 0;
    integer copy_words  = 0;
    integer event_words = 0;
    integer copy_full   = 0;
    integer copy_held   = 0;
    integer resets      = 0;

    always @(posedge rst_core or posedge rst_link)
        resets = resets + 1;

    task automatic differ(input [8*40-1:0] what);
        errors = errors + 1;
        $display("FAIL %0t ns: %0s differs", $realtime, what);
        if (errors == 10) begin
            $display("FAIL tb_link_fifo: stopped after 10 differences");
            $finish;
        end
    endtask

    always @(posedge clk_link) begin
        compares = compares + 1;
        if (copy_rd_valid !== copy_rd_valid_ref)
            differ("copy rd_valid");
        else if (copy_rd_valid && copy_rd_data !== copy_rd_data_ref)
            differ("copy rd_data");
        if (copy_rd_valid && copy_ready)
            copy_words = copy_words + 1;
        if (copy_rd_valid && !copy_ready)
            copy_held = copy_held + 1;
        if (event_wr_ready !== event_wr_ready_ref)
            differ("event wr_ready");
    end

    always @(posedge clk_core) begin
        compares = compares + 1;
        if (copy_wr_ready !== copy_wr_ready_ref)
            differ("copy wr_ready");
        if (!rst_core && !copy_wr_ready)
            copy_full = copy_full + 1;
        if (event_rd_valid !== event_rd_valid_ref)
            differ("event rd_valid");
        else if (event_rd_valid && event_rd_data !== event_rd_data_ref)
            differ("event rd_data");
        if (event_rd_valid && event_ready)
            event_words = event_words + 1;
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    // Each clock pair runs a filling, a draining and a mixed load.
    task automatic run_phase(input real core_ns, input real link_ns, input bit lock, input integer cycles);
        begin
            core_half = core_ns / 2.0;
            link_half = link_ns / 2.0;
            locked    = lock;
            write_percent = 90; read_percent = 10; repeat (cycles) @(posedge clk_link);
            write_percent = 10; read_percent = 90; repeat (cycles) @(posedge clk_link);
            write_percent = 50; read_percent = 60; repeat (cycles) @(posedge clk_link);
        end
    endtask

    initial begin
        repeat (8) @(posedge clk_core);
        rst_core = 1'b0;
        rst_link = 1'b0;

        run_phase(11.111, 6.667, 1'b0, 12000);
        run_phase(6.667, 11.111, 1'b0, 12000);
        run_phase(8.0, 8.0, 1'b1, 12000);
        run_phase(6.667, 6.667, 1'b0, 12000);
        run_phase(7.3, 5.1, 1'b0, 12000);

        $display("link-fifo: %0d edges compared, %0d copy words, %0d event words, %0d full, %0d held, %0d resets, %0d differ",
                 compares, copy_words, event_words, copy_full, copy_held, resets, errors);
        if (errors == 0 && copy_words > 30000 && event_words > 30000 && copy_full > 1000 && copy_held > 1000
            && resets > 10)
            $display("PASS tb_link_fifo");
        else
            $display("FAIL tb_link_fifo");
        $finish;
    end

endmodule
