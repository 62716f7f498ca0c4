// ============================================================================
// tb_framer_lockstep.sv : framer against a reference revision, every cycle
// ============================================================================
`timescale 1ns / 1ps

module tb_framer_lockstep;

    // ========================================================================
    // Settings
    // ========================================================================
    integer seed;
    integer first_seed;
    integer cycles;
    integer errors = 0;
    integer cycle  = 0;

    reg clk_core = 1'b0;
    reg rst_core = 1'b1;
    reg flush    = 1'b0;
    always #5 clk_core = ~clk_core;

    // ========================================================================
    // Stimulus
    // ========================================================================
    reg          cp_valid = 1'b0;
    reg  [10:0]  cp_slot, cp_len, cp_bytes;
    reg          cp_tagged, cp_first, cp_last;
    reg  [7:0]   cp_onu;
    reg  [15:0]  cp_gem_port, cp_seq;
    reg  [11:0]  cp_vid;
    reg  [2:0]   cp_pcp;
    reg  [47:0]  cp_frame;

    reg          rd_req_ready = 1'b0;
    reg          rd_valid = 1'b0;
    reg  [63:0]  rd_data;
    reg          rd_eop = 1'b0;
    reg          rel_ready = 1'b0;
    reg          creq_ready = 1'b0;
    reg          key_index_valid = 1'b0;
    reg  [1:0]   key_index;
    reg          ks_valid = 1'b0;
    reg  [127:0] ks_data;
    reg          ks_last = 1'b0;
    reg          out_ready = 1'b0;

    // ========================================================================
    // Both revisions
    // ========================================================================
    localparam OUT_W = 1 + 1 + 11 + 11 + 1 + 1 + 1 + 11 + 1 + 1 + 8 + 48 + 16 + 16 + 11 + 1 + 1
                     + 1 + 64 + 1 + 1 + 3 + 8 + 16 + 11 + 1 + 48 + 1 + 1;

    wire [OUT_W-1:0] dut_out, ref_out;

    `define FRAMER_PORTS(out) \
        .clk_core (clk_core), .rst_core (rst_core), .flush (flush), \
        .cp_valid (cp_valid), .cp_ready (out[0]), .cp_slot (cp_slot), .cp_len (cp_len), \
        .cp_tagged (cp_tagged), .cp_onu (cp_onu), .cp_gem_port (cp_gem_port), .cp_vid (cp_vid), \
        .cp_pcp (cp_pcp), .cp_frame (cp_frame), .cp_seq (cp_seq), .cp_bytes (cp_bytes), \
        .cp_first (cp_first), .cp_last (cp_last), \
        .rd_req_valid (out[1]), .rd_req_ready (rd_req_ready), .rd_req_slot (out[12:2]), \
        .rd_req_len (out[23:13]), .rd_valid (rd_valid), .rd_ready (out[24]), .rd_data (rd_data), \
        .rd_eop (rd_eop), \
        .rel_valid (out[25]), .rel_ready (rel_ready), .rel_slot (out[36:26]), \
        .creq_valid (out[37]), .creq_ready (creq_ready), .creq_onu (out[45:38]), \
        .creq_frame (out[93:46]), .creq_gem_port (out[109:94]), .creq_sequence (out[125:110]), \
        .creq_length (out[136:126]), \
        .key_index_valid (key_index_valid), .key_index_ready (out[137]), .key_index (key_index), \
        .ks_valid (ks_valid), .ks_ready (out[138]), .ks_data (ks_data), .ks_last (ks_last), \
        .out_valid (out[139]), .out_ready (out_ready), .out_data (out[203:140]), \
        .out_sop (out[204]), .out_eop (out[205]), .out_mty (out[208:206]), \
        .out_frame_tag (out[216:209]), .out_sequence (out[232:217]), .out_copy_bytes (out[243:233]), \
        .held_valid (out[244]), .held_frame (out[292:245]), .idle (out[293]), .ks_error (out[294])

    framer     u_dut (`FRAMER_PORTS(dut_out));
    framer_ref u_ref (`FRAMER_PORTS(ref_out));

    // ========================================================================
    // Handshakes, taken at the edge
    // ========================================================================
    reg         took_cp = 1'b0;
    reg         took_req = 1'b0;
    reg         took_rd = 1'b0;
    reg  [10:0] req_len;
    integer     sops = 0, eops = 0, releases = 0;
    integer     push_pop = 0, load_done = 0, room_last = 0, one_beat = 0;

    always @(posedge clk_core) begin
        took_cp  <= cp_valid && dut_out[0];
        took_req <= dut_out[1] && rd_req_ready;
        took_rd  <= rd_valid && dut_out[24];
        req_len  <= dut_out[23:13];
        if (dut_out[139] && out_ready && dut_out[204]) sops <= sops + 1;
        if (dut_out[139] && out_ready && dut_out[205]) eops <= eops + 1;
        if (dut_out[25] && rel_ready) releases <= releases + 1;

        // corners of the registered compares
        if (u_dut.cp_take && u_dut.seq_end) push_pop <= push_pop + 1;
        if (u_dut.load_start && u_dut.seq_done) load_done <= load_done + 1;
        if (u_dut.seq_go && !u_dut.x_go && u_dut.room == 1) room_last <= room_last + 1;
        if (u_dut.seq_end && u_dut.seq_beat == 0) one_beat <= one_beat + 1;

        if (dut_out !== ref_out) begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR @%0d: outputs differ, dut %h ref %h, differing bits %h",
                         cycle, dut_out, ref_out, dut_out ^ ref_out);
        end
    end

    // ========================================================================
    // Random drivers
    // ========================================================================
    integer stall_in, stall_out, stall_ks, stall_rd;
    integer packet_left = 0;
    integer beats_left = 0;
    integer copies = 0, flushes = 0, resets = 0;

    function automatic [31:0] rnd;
        input integer unused;
        rnd = $unsigned($random(seed));
    endfunction

    function automatic pick(input integer level);
        pick = (rnd(0) % 4) >= level;
    endfunction

    task new_profile;
        begin
            stall_in  = rnd(0) % 4;
            stall_out = rnd(0) % 4;
            stall_ks  = rnd(0) % 4;
            stall_rd  = rnd(0) % 4;
        end
    endtask

    task new_copy;
        begin
            if (packet_left == 0) begin
                packet_left = 1 + rnd(0) % 6;
                cp_first    = 1'b1;
                cp_slot     = rnd(0);
                case (rnd(0) % 8)
                    0:       cp_len = rnd(0) % 2 ? rnd(0) : 2030 + rnd(0) % 18;
                    1, 2:    cp_len = rnd(0) % 8;
                    3:       cp_len = 60 + rnd(0) % 9;
                    4:       cp_len = 1510 + rnd(0) % 9;
                    default: cp_len = 60 + rnd(0) % 1459;
                endcase
                cp_tagged = rnd(0);
            end else begin
                cp_first = (rnd(0) % 32 == 0);
            end
            packet_left = packet_left - 1;
            cp_last     = (packet_left == 0) || (rnd(0) % 32 == 0);
            cp_onu      = rnd(0);
            cp_gem_port = rnd(0);
            cp_vid      = rnd(0);
            cp_pcp      = rnd(0);
            cp_frame    = {rnd(0), rnd(0)};
            cp_seq      = rnd(0);
            cp_bytes    = rnd(0);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        new_profile;
        new_copy;
    end

    always @(negedge clk_core) begin
        cycle = cycle + 1;
        if (cycle % 5000 == 0)
            new_profile;

        // reset and flush
        if (rst_core)
            rst_core = (cycle < 4) || (rnd(0) % 4 != 0);
        else if (rnd(0) % 8000 == 0) begin
            rst_core = 1'b1;
            resets   = resets + 1;
        end
        flush = !rst_core && (rnd(0) % 2000 == 0);
        if (flush)
            flushes = flushes + 1;

        // copy requests
        if (took_cp) begin
            copies   = copies + 1;
            new_copy;
            cp_valid = pick(stall_in);
        end else if (!cp_valid)
            cp_valid = pick(stall_in);

        // read client, now and then a beat more or fewer than the length
        if (took_req) begin
            beats_left = (req_len + 7) / 8;
            case (rnd(0) % 16)
                0: beats_left = beats_left + 1;
                1: if (beats_left > 1) beats_left = 1 + rnd(0) % beats_left;
                default: ;
            endcase
        end
        if (took_rd)
            beats_left = beats_left - 1;
        rd_req_ready = pick(stall_rd);
        if (!rd_valid || took_rd) begin
            rd_valid = beats_left > 0 && pick(stall_rd);
            rd_data  = {rnd(0), rnd(0)};
            rd_eop   = (beats_left == 1);
        end
        rel_ready = pick(stall_rd);

        // cipher lane
        creq_ready      = pick(stall_ks);
        key_index_valid = pick(stall_ks);
        key_index       = rnd(0);
        ks_valid        = pick(stall_ks);
        ks_data         = {rnd(0), rnd(0), rnd(0), rnd(0)};
        ks_last         = (rnd(0) % 8 == 0);

        // link
        out_ready = pick(stall_out);

        if (cycle == cycles || errors >= 10) begin
            $display("framer-lockstep: seed %0d, %0d cycles, %0d copies taken, %0d sop, %0d eop, %0d releases, %0d flushes, %0d resets",
                     first_seed, cycle, copies, sops, eops, releases, flushes, resets);
            $display("framer-lockstep: %0d push with pop, %0d load with done, %0d last room taken, %0d one-beat copies",
                     push_pop, load_done, room_last, one_beat);
            if (errors == 0 && eops > 0 && releases > 0 && flushes > 0 && resets > 0 &&
                push_pop > 0 && load_done > 0 && room_last > 0 && one_beat > 0)
                $display("framer-lockstep: PASS");
            else
                $display("framer-lockstep: FAIL, %0d mismatching cycles", errors);
            $finish;
        end
    end

endmodule
