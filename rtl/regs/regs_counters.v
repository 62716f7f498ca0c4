// ============================================================================
// regs_counters.v : 64-bit event counters and register copies in block RAM
// ============================================================================

module regs_counters #(
    parameter COUNT    = 90,
    parameter INDEX_W  = 7,
    parameter AMOUNT_W = 11,
    parameter RUNNING  = 4,
    parameter RUN_W    = 8
) (
    input  wire                      clk_core,
    input  wire                      rst_core,

    // events, amounts are zero without their event
    input  wire [COUNT-1:0]          event_strobe,
    input  wire [COUNT*AMOUNT_W-1:0] event_amount,

    // free-running counts of the SRAM group, which the counters follow
    input  wire [RUNNING*RUN_W-1:0]  running_count,

    // register copies, index and data held for two cycles after the write
    input  wire                      copy_write,
    input  wire [INDEX_W-1:0]        copy_index,
    input  wire [31:0]               copy_data,

    // register bus reads of a counter or a copy, held until read_done
    input  wire                      read_valid,
    input  wire                      read_copy,
    input  wire [INDEX_W-1:0]        read_index,
    input  wire                      read_high,
    output reg                       read_done,
    output reg  [31:0]               read_data
);

`include "regmap.vh"

    // ------------------------------------------------------------------------
    // Counter indices
    // ------------------------------------------------------------------------

    function is_counter;
        input integer index;
        begin
            if (index >= COUNT)
                is_counter = 1'b0;
            else if (index >= CNT_PORT_BASE)
                is_counter = (index - CNT_PORT_BASE) % CNT_PORT_STRIDE <= CNT_PORT_ARM_REFUSALS_OFFSET;
            else if (index >= CNT_SRAM_BASE)
                is_counter = index - CNT_SRAM_BASE < RUNNING;
            else if (index >= CNT_INGRESS_BASE)
                is_counter = index - CNT_INGRESS_BASE <= CNT_INGRESS_SLOT_EXHAUSTED_OFFSET;
            else
                is_counter = (index - CNT_UPLINK_BASE) % CNT_UPLINK_STRIDE <= CNT_UPLINK_FIFO_OVERFLOWS_OFFSET;
        end
    endfunction

    function is_wide;
        input integer index;
        begin
            is_wide = (index >= CNT_UPLINK_BASE && index < CNT_INGRESS_BASE &&
                       (index - CNT_UPLINK_BASE) % CNT_UPLINK_STRIDE == CNT_UPLINK_GOOD_BYTES_OFFSET) ||
                      (index >= CNT_PORT_BASE &&
                       (index - CNT_PORT_BASE) % CNT_PORT_STRIDE == CNT_PORT_BYTES_SENT_OFFSET);
        end
    endfunction

    function is_running;
        input integer index;
        begin
            is_running = index >= CNT_SRAM_BASE && index - CNT_SRAM_BASE < RUNNING;
        end
    endfunction

    // scan position of a counter, and the number of counters
    function integer position_of;
        input integer index;
        integer i;
        begin
            position_of = 0;
            for (i = 0; i < index; i = i + 1)
                if (is_counter(i))
                    position_of = position_of + 1;
        end
    endfunction

    localparam USED = position_of(COUNT);

    function [(1<<INDEX_W)-1:0] counter_mask;
        input integer unused;
        integer i;
        begin
            counter_mask = {(1<<INDEX_W){1'b0}};
            for (i = 0; i < COUNT; i = i + 1)
                counter_mask[i] = is_counter(i);
        end
    endfunction

    // positions whose counter index has the given bit set
    function [USED-1:0] index_bit_mask;
        input integer index_bit;
        integer i;
        begin
            index_bit_mask = {USED{1'b0}};
            for (i = 0; i < COUNT; i = i + 1)
                if (is_counter(i) && ((i >> index_bit) & 1) == 1)
                    index_bit_mask[position_of(i)] = 1'b1;
        end
    endfunction

    localparam [(1<<INDEX_W)-1:0] COUNTER_MASK = counter_mask(0);

    // ------------------------------------------------------------------------
    // Pending widths
    // ------------------------------------------------------------------------

    function integer bits_for;
        input integer value;
        integer i;
        begin
            bits_for = 1;
            for (i = 1; i < 31; i = i + 1)
                if ((1 << i) <= value)
                    bits_for = i + 1;
        end
    endfunction

    // A counter is taken every 2 x USED cycles (114), and a take includes
    // the event of its own cycle, so a pending sum reaches 114 events (7
    // bits) or 114 x 2,047 bytes (18 bits). A running count of the sram
    // domain moves at most once per sram cycle, 190 times in 114 core
    // cycles and 192 with the sampling jitter, so RUN_W must stay at 8 bits
    // or more while USED stays below 76.
    localparam TAKE_CYCLES = 2 * USED;
    localparam NARROW_W    = bits_for(TAKE_CYCLES);
    localparam WIDE_W      = bits_for(TAKE_CYCLES * ((1 << AMOUNT_W) - 1));

    // ------------------------------------------------------------------------
    // Scan token
    // ------------------------------------------------------------------------

    reg                scan_phase;
    reg  [USED-1:0]    token;
    reg                first_pass;
    wire [INDEX_W-1:0] scan_index;

    wire scan_slot = !scan_phase;

    always @(posedge clk_core) begin
        if (rst_core) begin
            scan_phase <= 1'b0;
            token      <= {{(USED-1){1'b0}}, 1'b1};
            first_pass <= 1'b1;
        end else begin
            scan_phase <= ~scan_phase;
            if (scan_slot) begin
                token <= {token[USED-2:0], token[USED-1]};
                if (token[USED-1])
                    first_pass <= 1'b0;
            end
        end
    end

    genvar b;
    generate
        for (b = 0; b < INDEX_W; b = b + 1) begin : g_index
            localparam [USED-1:0] BIT_MASK = index_bit_mask(b);
            assign scan_index[b] = |(token & BIT_MASK);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pending registers
    // ------------------------------------------------------------------------

    // Each counter offers its pending sum only while it holds the token,
    // so the take is an OR over all counters.
    wire [USED*WIDE_W-1:0] offer_flat;

    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : g_pending
            if (is_counter(g)) begin : g_used
                localparam POSITION = position_of(g);
                wire take = scan_slot && token[POSITION];

                if (is_running(g)) begin : g_running
                    // change of the running count since the last take
                    wire [RUN_W-1:0] now = running_count[(g - CNT_SRAM_BASE)*RUN_W +: RUN_W];
                    reg  [RUN_W-1:0] last;
                    wire [RUN_W-1:0] change = now - last;
                    always @(posedge clk_core) begin
                        if (rst_core || take)
                            last <= now;
                    end
                    assign offer_flat[POSITION*WIDE_W +: WIDE_W] =
                        {{(WIDE_W-RUN_W){1'b0}}, token[POSITION] ? change : {RUN_W{1'b0}}};
                    wire unused_event = &{1'b0, event_strobe[g], event_amount[g*AMOUNT_W +: AMOUNT_W]};
                end else if (is_wide(g)) begin : g_wide
                    reg  [WIDE_W-1:0] pending;
                    wire [WIDE_W-1:0] sum = pending +
                        {{(WIDE_W-AMOUNT_W){1'b0}}, event_amount[g*AMOUNT_W +: AMOUNT_W]};
                    always @(posedge clk_core) begin
                        if (rst_core || take)
                            pending <= {WIDE_W{1'b0}};
                        else
                            pending <= sum;
                    end
                    assign offer_flat[POSITION*WIDE_W +: WIDE_W] = token[POSITION] ? sum : {WIDE_W{1'b0}};
                    wire unused_strobe = &{1'b0, event_strobe[g]};
                end else begin : g_narrow
                    reg  [NARROW_W-1:0] pending;
                    wire [NARROW_W-1:0] sum = pending + {{(NARROW_W-1){1'b0}}, event_strobe[g]};
                    always @(posedge clk_core) begin
                        if (rst_core || take)
                            pending <= {NARROW_W{1'b0}};
                        else
                            pending <= sum;
                    end
                    assign offer_flat[POSITION*WIDE_W +: WIDE_W] =
                        {{(WIDE_W-NARROW_W){1'b0}}, token[POSITION] ? sum : {NARROW_W{1'b0}}};
                    wire unused_amount = &{1'b0, event_amount[g*AMOUNT_W +: AMOUNT_W]};
                end
            end else begin : g_none
                wire unused_event = &{1'b0, event_strobe[g], event_amount[g*AMOUNT_W +: AMOUNT_W]};
            end
        end
    endgenerate

    reg [WIDE_W-1:0] offer;

    always @(*) begin : offer_or
        integer p;
        offer = {WIDE_W{1'b0}};
        for (p = 0; p < USED; p = p + 1)
            offer = offer | offer_flat[p*WIDE_W +: WIDE_W];
    end

    // ------------------------------------------------------------------------
    // Counter RAM
    // ------------------------------------------------------------------------

    // The upper half of the RAM holds a copy of each configuration register,
    // so the register file reads them back from here instead of through its
    // own read mux. Scan writes land on scan slots, and copy writes and bus
    // reads fall between them. The scan never reads the counter it is
    // writing and a copy is read back only by a later bus access, so no port
    // ever meets another on one address and collisions need no bypass logic.
    (* no_rw_check *)
    reg [63:0] counter_ram [0:(2<<INDEX_W)-1];

    reg                cpu_read;
    reg                ram_write;
    reg  [INDEX_W-1:0] ram_write_index;
    reg  [63:0]        sum;
    reg  [63:0]        ram_read_raw;
    reg  [63:0]        ram_rd_data;
    reg                scan_first;
    reg                copy_pending;

    wire               ram_rd_en   = scan_slot || cpu_read;
    wire [INDEX_W:0]   ram_rd_addr = scan_slot ? {1'b0, scan_index} :
                                     read_copy ? {1'b1, copy_index} : {1'b0, read_index};
    wire [INDEX_W:0]   ram_wr_addr = ram_write ? {1'b0, ram_write_index} : {1'b1, copy_index};
    wire [31:0]        ram_wr_low  = ram_write ? sum[31:0] : copy_data;

    always @(posedge clk_core) begin
        if (ram_write || copy_pending)
            counter_ram[ram_wr_addr] <= {sum[63:32], ram_wr_low};
    end

    always @(posedge clk_core) begin
        if (rst_core)
            copy_pending <= 1'b0;
        else if (copy_write)
            copy_pending <= 1'b1;
        else if (!ram_write)
            copy_pending <= 1'b0;
    end

    // The first pass reads zero in place of the RAM word, cleared in the
    // output register rather than gated after it.
    always @(posedge clk_core) begin
        if (ram_rd_en)
            ram_read_raw <= counter_ram[ram_rd_addr];
        if (scan_first)
            ram_rd_data <= 64'd0;
        else
            ram_rd_data <= ram_read_raw;
    end

    // ------------------------------------------------------------------------
    // Read, add and write back
    // ------------------------------------------------------------------------

    reg  [WIDE_W-1:0]  take_amount;
    reg  [INDEX_W-1:0] take_index;
    reg  [2:0]         scan_valid;
    reg  [INDEX_W-1:0] stage_index [1:2];
    reg  [WIDE_W-1:0]  stage_amount;
    reg  [32:0]        sum_low;
    reg  [31:0]        word_high;

    always @(posedge clk_core) begin
        take_amount <= offer;
        take_index  <= scan_index;

        stage_index[1]  <= take_index;
        stage_amount    <= take_amount;
        stage_index[2]  <= stage_index[1];
        ram_write_index <= stage_index[2];

        sum_low   <= {1'b0, ram_rd_data[31:0]} + {{(33-WIDE_W){1'b0}}, stage_amount};
        word_high <= ram_rd_data[63:32];
        sum       <= {word_high + {31'd0, sum_low[32]}, sum_low[31:0]};
    end

    // The first pass after a reset writes the pending amounts over whatever
    // the RAM held, which is how the counters are cleared.
    always @(posedge clk_core) begin
        if (rst_core) begin
            scan_valid <= 3'd0;
            scan_first <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            scan_valid <= {scan_valid[1:0], scan_slot};
            scan_first <= scan_slot && first_pass;
            ram_write  <= scan_valid[2];
        end
    end

    // ------------------------------------------------------------------------
    // Register bus reads
    // ------------------------------------------------------------------------

    reg  [2:0]  cpu_valid;
    reg  [31:0] latched_high;
    wire        index_valid = COUNTER_MASK[read_index];

    always @(posedge clk_core) begin
        read_done <= 1'b0;
        cpu_read  <= 1'b0;
        if (rst_core) begin
            cpu_valid    <= 3'd0;
            latched_high <= 32'd0;
        end else begin
            cpu_valid <= {cpu_valid[1:0], cpu_read};

            if (read_valid && !read_done && cpu_valid == 3'd0 && !cpu_read) begin
                if (read_high && !read_copy) begin
                    read_done <= 1'b1;
                    read_data <= latched_high;
                end else if (!read_copy && (!index_valid || first_pass)) begin
                    read_done    <= 1'b1;
                    read_data    <= 32'd0;
                    latched_high <= 32'd0;
                end else if (scan_slot) begin
                    cpu_read <= 1'b1;
                end
            end

            if (cpu_valid[1]) begin
                read_done <= 1'b1;
                read_data <= ram_rd_data[31:0];
                if (!read_copy)
                    latched_high <= ram_rd_data[63:32];
            end
        end
    end

endmodule
