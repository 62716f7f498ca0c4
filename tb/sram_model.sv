// ============================================================================
// sram_model.sv : 512K x 36 pipelined no-bus-latency SRAM
// ============================================================================
`timescale 1ps/1ps

// Output times run from the clock at the FPGA's ball to the data at the
// FPGA's ball, so each holds the device figure and the board trace both ways
// (tCO 3.2, tDOH 0.5, tCLZ 0 and tCHZ 3.0 ns, each plus 2 x 1.0 ns).
module sram_model #(
    parameter int INDEX     = 0,
    parameter int T_CO_PS   = 5200,
    parameter int T_OH_PS   = 2500,
    parameter int T_LZ_PS   = 2000,
    parameter int T_HZ_PS   = 5000,
    parameter int TRACE_PS  = 1000
) (
    input  wire        clk,
    input  wire [18:0] addr,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire [3:0]  bw_n,
    input  wire        oe_n,
    inout  wire [35:0] dq
);

    import tb_env_pkg::*;

    logic [35:0] mem     [524288];
    bit          written [524288];

    // Pipeline of issued operations: stage 0 was sampled at this edge.
    typedef struct packed {
        bit          active;
        bit          write;
        logic [18:0] addr;
        logic [3:0]  bw_n;
    } op_t;

    op_t         stage1, stage2;
    op_t         last_op;
    logic [35:0] dq_drive = '0;
    bit          drive_en = 0;
    int          reads = 0;
    int          writes = 0;
    int          unwritten_reads = 0;
    int          contentions = 0;

    wire device_on = drive_en && !oe_n;

    assign dq = device_on ? dq_drive : 36'hz;

    // Optional trace of every access, for debugging a case
    int trace = 0;

    initial begin
        #1;
        if (param("sram_trace", 0) != 0)
            trace = $fopen($sformatf("%s/sram%0d.log", case_dir, INDEX), "w");
    end

    // ------------------------------------------------------------------------
    // Command sampling
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        op_t now;
        now = '0;
        if (!adv_ld_n) begin
            if (!ce_n) begin
                now.active = 1;
                now.write  = !we_n;
                now.addr   = addr;
                now.bw_n   = bw_n;
            end
        end else if (last_op.active) begin
            // Burst continue keeps the operation and steps the two low bits.
            now = last_op;
            now.addr[1:0] = last_op.addr[1:0] + 2'd1;
            if (now.write) now.bw_n = bw_n;
        end

        if ($isunknown({ce_n, adv_ld_n}) || (!ce_n && !adv_ld_n && $isunknown({we_n, addr})))
            error($sformatf("sram %0d: unknown control or address", INDEX));

        // Write data is taken two edges after its command.
        if (stage2.active && stage2.write) begin
            for (int i = 0; i < 4; i++)
                if (!stage2.bw_n[i]) begin
                    if ($isunknown(dq[9*i +: 9]))
                        error($sformatf("sram %0d: unknown write data at %05x", INDEX, stage2.addr));
                    mem[stage2.addr][9*i +: 9] = dq[9*i +: 9];
                end
            written[stage2.addr] = 1;
            writes++;
            if (trace != 0) $fdisplay(trace, "W %0d %05x %09x %x", $time, stage2.addr, dq, stage2.bw_n);
        end

        // A read taken at the last edge is driven tCO after this one, and so
        // is valid at the next edge, where a write would take its data. Any
        // other cycle releases the bus tCHZ after this edge. The old word
        // holds until tDOH in both cases.
        fork
            begin
                #(T_OH_PS);
                dq_drive = 'x;
            end
        join_none

        if (stage1.active && !stage1.write) begin
            logic [35:0] value;
            if (written[stage1.addr]) begin
                value = mem[stage1.addr];
            end else begin
                value = 36'hBAD_BAD_BA;
                unwritten_reads++;
                if (unwritten_reads <= 10)
                    error($sformatf("sram %0d: read of %05x, never written", INDEX, stage1.addr));
            end
            reads++;
            if (trace != 0) $fdisplay(trace, "R %0d %05x %09x", $time, stage1.addr, value);
            fork
                begin
                    #(T_LZ_PS);
                    turn_on();
                end
                begin
                    #(T_CO_PS);
                    dq_drive = value;
                end
            join_none
        end else begin
            fork
                begin
                    #(T_HZ_PS);
                    if (drive_en) begin
                        drive_en = 0;
                        #1;
                        fpga_check_after_release();
                    end
                end
            join_none
        end

        stage2  <= stage1;
        stage1  <= now;
        last_op <= now;
    end

    // ------------------------------------------------------------------------
    // Bus contention
    // ------------------------------------------------------------------------
    // The FPGA's drive is seen on the net only while the device is off, and
    // as a value other than the device's own while it is on. A board trace
    // each way means the FPGA must release a lane 2 x TRACE_PS before the
    // device turns on, as seen at the FPGA's ball, or the two overlap at the
    // device's balls. Verilator reports a lane driven with zeros from another
    // module as undriven, so such a lane escapes the check there.
    bit      fpga_on  [4];
    longint  fpga_off [4];
    wire     [3:0] lane_free;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_free[lane] = dq[9*lane +: 9] === 9'bz;
    end

    initial
        for (int i = 0; i < 4; i++) begin
            fpga_on[i]  = 0;
            fpga_off[i] = -1_000_000;
        end

    function automatic void contention(input int lane, input string what);
        contentions++;
        if (contentions <= 10)
            error($sformatf("sram %0d: bus contention on lane %0d, %s", INDEX, lane, what));
    endfunction

    task automatic turn_on();
        if (!drive_en && !oe_n)
            for (int i = 0; i < 4; i++)
                if (fpga_on[i])
                    contention(i, "device turned on while the FPGA drives");
                else if ($time - fpga_off[i] < 2 * TRACE_PS)
                    contention(i, $sformatf("device turned on %0d ps after the FPGA released", $time - fpga_off[i]));
        drive_en = 1;
    endtask

    task automatic fpga_check_after_release();
        if (!device_on)
            for (int i = 0; i < 4; i++)
                if (!lane_free[i])
                    contention(i, "FPGA drove before the device released");
    endtask

    always @(dq or lane_free or device_on) begin
        for (int i = 0; i < 4; i++) begin
            if (!device_on) begin
                if (fpga_on[i] && lane_free[i])
                    fpga_off[i] = $time;
                fpga_on[i] = !lane_free[i];
            end else if (!$isunknown(dq_drive[9*i +: 9]) && dq[9*i +: 9] !== dq_drive[9*i +: 9]) begin
                contention(i, "FPGA drove while the device drives");
            end
        end
    end

endmodule
