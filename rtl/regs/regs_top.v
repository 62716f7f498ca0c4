// ============================================================================
// regs_top.v : register port, register file and counters
// ============================================================================

module regs_top #(
    parameter FALLBACK = 0
) (
    input  wire          clk_core,
    input  wire          rst_core,

    // ------------------------------------------------------------------------
    // QSPI pins, qspi domain
    // ------------------------------------------------------------------------
    input  wire          qspi_sck,
    input  wire          qspi_cs_n,
    input  wire [3:0]    qspi_io_in,
    output wire [3:0]    qspi_io_out,
    output wire [3:0]    qspi_io_oe,

    // ------------------------------------------------------------------------
    // Global
    // ------------------------------------------------------------------------
    input  wire [5:0]    status_resets,
    input  wire [3:0]    status_locks,
    output reg           cpu_irq_n,

    // ------------------------------------------------------------------------
    // Uplink, two of each
    // ------------------------------------------------------------------------
    output wire [1:0]    uplink_enable,
    input  wire [1:0]    uplink_rx_clock,
    output reg  [1:0]    uplink_mb_write,
    output reg  [17:0]   uplink_mb_address,
    output reg  [31:0]   uplink_mb_data,
    output reg  [1:0]    uplink_mb_start,
    output reg  [10:0]   uplink_mb_length,
    input  wire [1:0]    uplink_mb_busy,
    input  wire [1:0]    uplink_mb_done,
    input  wire [1:0]    uplink_mb_refused,
    input  wire [1:0]    uplink_good_frame,
    input  wire [21:0]   uplink_good_bytes,
    input  wire [1:0]    uplink_fcs_error,
    input  wire [1:0]    uplink_length_error,
    input  wire [1:0]    uplink_overflow,

    // ------------------------------------------------------------------------
    // Classifier
    // ------------------------------------------------------------------------
    output reg           classifier_cmd_valid,
    input  wire          classifier_cmd_ready,
    output reg  [1:0]    classifier_cmd_op,
    output wire [11:0]   classifier_cmd_vid,
    output wire [31:0]   classifier_cmd_da,
    output wire [11:0]   classifier_cmd_group,
    input  wire          classifier_cmd_done,
    input  wire [3:0]    classifier_cmd_status,
    input  wire [11:0]   classifier_cmd_found_group,
    input  wire [12:0]   classifier_entries,
    input  wire [4:0]    classifier_overflow_used,
    input  wire [8:0]    classifier_insert_moves,
    input  wire          classifier_no_group,
    input  wire          classifier_no_member,

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------
    input  wire [11:0]   buffer_free_slots,
    input  wire [11:0]   buffer_low_water,
    output reg           buffer_low_water_clear,
    input  wire          buffer_slot_exhausted,
    input  wire          buffer_parity_error,
    input  wire          buffer_ref_error,
    input  wire [31:0]   buffer_stat_counts,

    // ------------------------------------------------------------------------
    // Copy lists
    // ------------------------------------------------------------------------
    output reg           lists_cmd_valid,
    input  wire          lists_cmd_ready,
    output reg  [1:0]    lists_cmd_op,
    output reg  [1:0]    lists_cmd_port,
    output reg  [7:0]    lists_cmd_onu,
    output reg  [11:0]   lists_cmd_group,
    input  wire          lists_cmd_done,
    input  wire [3:0]    lists_cmd_status,
    input  wire [7:0]    lists_cmd_members,
    output wire [31:0]   lists_fanout_limit,
    input  wire [51:0]   lists_pool_free,

    // ------------------------------------------------------------------------
    // Scheduler, per port where flattened
    // ------------------------------------------------------------------------
    output wire [63:0]   sched_frame_budget,
    output reg  [15:0]   sched_cutoff_lead,
    output reg  [15:0]   sched_skew_limit,
    input  wire [3:0]    sched_skew_event,
    input  wire          sched_skew_last,
    input  wire [11:0]   sched_sync_state,
    input  wire [63:0]   sched_period,
    input  wire [191:0]  sched_last_frame,
    input  wire [3:0]    sched_map_sent,
    input  wire [3:0]    sched_late_map,
    input  wire [3:0]    sched_sync_loss,
    input  wire [3:0]    sched_no_frame,
    input  wire [3:0]    sched_out_of_sync,
    input  wire          sched_epoch_mismatch,
    input  wire [3:0]    sched_list_overflow,
    input  wire [3:0]    sched_stall_flush,

    // ------------------------------------------------------------------------
    // Keys, per port where flattened
    // ------------------------------------------------------------------------
    output reg           keys_stage_write,
    output reg  [1:0]    keys_stage_word,
    output reg  [31:0]   keys_stage_data,
    output reg  [3:0]    keys_cmd_valid,
    input  wire [3:0]    keys_cmd_ready,
    output reg  [1:0]    keys_cmd_op,
    output reg  [7:0]    keys_cmd_onu,
    output wire [47:0]   keys_cmd_frame,
    input  wire [3:0]    keys_cmd_done,
    input  wire [7:0]    keys_cmd_status,
    input  wire [3:0]    keys_cmd_armed,
    input  wire [3:0]    keys_cmd_current,
    input  wire [35:0]   keys_armed_count,
    input  wire [3:0]    keys_check_error,
    input  wire [3:0]    framer_ks_error,

    // ------------------------------------------------------------------------
    // ONU tables, per port where flattened
    // ------------------------------------------------------------------------
    output reg  [3:0]    onu_host_valid,
    output reg           onu_host_write,
    output reg  [7:0]    onu_host_onu,
    output reg  [31:0]   onu_host_wdata,
    input  wire [3:0]    onu_host_done,
    input  wire [127:0]  onu_host_rdata,

    // ------------------------------------------------------------------------
    // Link, per port where flattened
    // ------------------------------------------------------------------------
    output wire [3:0]    link_enable,
    output reg  [3:0]    link_resync,
    input  wire [7:0]    link_state,
    input  wire [7:0]    link_phase,
    input  wire [39:0]   link_credits,
    input  wire [31:0]   link_session,
    input  wire [3:0]    link_acked,
    input  wire [3:0]    link_copy_sent,
    input  wire [43:0]   link_copy_bytes,
    input  wire [3:0]    link_flush_sent,
    input  wire [3:0]    link_code_error,
    input  wire [31:0]   link_mac_status,
    input  wire [3:0]    link_underrun,
    input  wire [3:0]    link_underrun_event,

    // ------------------------------------------------------------------------
    // Configuration flash
    // ------------------------------------------------------------------------
    output wire          flash_clk,
    output wire          flash_cs_n,
    input  wire [3:0]    flash_io_in,
    output wire [3:0]    flash_io_out,
    output wire [3:0]    flash_io_oe,

    // ------------------------------------------------------------------------
    // PHY management
    // ------------------------------------------------------------------------
    output wire [1:0]    phy_mdc,
    input  wire [1:0]    phy_mdio_in,
    output wire [1:0]    phy_mdio_out,
    output wire [1:0]    phy_mdio_oe
);

`include "regmap.vh"

    localparam [3:0] RESULT_OK   = 4'd0;
    localparam [3:0] RESULT_BUSY = 4'd1;
    localparam [2:0] IN_SYNC     = REG_SCHEDULER_SYNC_STATE_STATE_IN_SYNC;
    localparam [8:0] MAILBOX_WORDS = 9'd380;

    // ------------------------------------------------------------------------
    // QSPI slave
    // ------------------------------------------------------------------------

    wire        rb_valid;
    wire        rb_write;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    reg         rb_ready;
    reg  [31:0] rb_rdata;

    regs_qspi u_qspi (
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io_in  (qspi_io_in),
        .qspi_io_out (qspi_io_out),
        .qspi_io_oe  (qspi_io_oe),
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .rb_valid    (rb_valid),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ready    (rb_ready),
        .rb_rdata    (rb_rdata)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    reg        access;
    reg        answer;
    reg        counter_wait;
    reg        req_write;
    reg [15:0] req_addr;
    reg [31:0] req_wdata;

    wire       counter_window = (req_addr[15:12] == REG_COUNTERS_BASE[15:12]);
    wire       counter_in_ram = counter_window &&
                                req_addr[11:CNT_INDEX_BITS+1] == {(11-CNT_INDEX_BITS){1'b0}};

    wire        counter_done;
    wire [31:0] counter_data;
    wire        copy_read;

    // Address decode
    reg  [10:0] block_hit;
    reg  [1:0]  high_hit;
    reg  [15:0] low_hit;

    wire rb_take = rb_valid && !rb_ready && !access && !answer && !counter_wait;

    always @(*) begin : address_decode
        integer i;
        for (i = 0; i < 11; i = i + 1)
            block_hit[i] = rb_addr[15:8] == i[7:0];
        for (i = 0; i < 2; i = i + 1)
            high_hit[i] = rb_addr[7:4] == i[3:0];
        for (i = 0; i < 16; i = i + 1)
            low_hit[i] = rb_addr[3:0] == i[3:0];
    end

    // Every register of the map sits below offset 0x20 of its block. Each
    // word gets its own registered select, so the read data is a plain
    // AND-OR of select and value.
    wire [32*11-1:0] word_hit;
    reg  [32*11-1:0] word_select;

    genvar block, offset;
    generate
        for (block = 0; block < 11; block = block + 1) begin : g_block
            for (offset = 0; offset < 32; offset = offset + 1) begin : g_offset
                assign word_hit[32*block + offset] =
                    block_hit[block] && high_hit[offset / 16] && low_hit[offset % 16];
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (rb_take)
            word_select <= word_hit;
    end

`define REGS_AT(address) word_select[32 * (((address) >> 8) & 15) + ((address) & 31)]

    reg  [31:0] read_value;
    reg  [31:0] read_word;

    always @(posedge clk_core) begin
        rb_ready <= 1'b0;
        access   <= 1'b0;
        answer   <= 1'b0;
        if (rst_core) begin
            counter_wait <= 1'b0;
        end else begin
            if (rb_take) begin
                access    <= 1'b1;
                req_write <= rb_write;
                req_addr  <= rb_addr;
                req_wdata <= rb_wdata;
            end

            if (access) begin
                if ((counter_in_ram || copy_read) && !req_write)
                    counter_wait <= 1'b1;
                else
                    answer <= 1'b1;
                read_word <= req_write ? 32'd0 : read_value;
            end

            if (counter_wait && counter_done) begin
                counter_wait <= 1'b0;
                rb_ready     <= 1'b1;
                rb_rdata     <= counter_data;
            end

            if (answer) begin
                rb_ready <= 1'b1;
                rb_rdata <= read_word;
            end
        end
    end

    wire write_cycle = access && req_write;
    wire read_cycle  = access && !req_write;

    // ------------------------------------------------------------------------
    // Register copies
    // ------------------------------------------------------------------------

    // Configuration registers that only the CPU writes are read back from a
    // copy in the counter RAM, which saves their terms of the read mux. The
    // copy index is the block and the low three offset bits, so every word
    // listed must sit below offset 8 of its block. A copy is stale until its
    // word is written after a reset, and the reset value is read until then.
    localparam COPIES = 20;

    localparam [16*COPIES-1:0] COPY_ADDRESS = {
        REG_FLASH_ADDRESS,              REG_ONU_ADDRESS,
        REG_KEYS_ARM_FRAME_HIGH,        REG_KEYS_ARM_FRAME_LOW,
        REG_SCHEDULER_SKEW_LIMIT,       REG_SCHEDULER_CUTOFF_LEAD,
        REG_SCHEDULER_FRAME_BUDGET_3,   REG_SCHEDULER_FRAME_BUDGET_2,
        REG_SCHEDULER_FRAME_BUDGET_1,   REG_SCHEDULER_FRAME_BUDGET_0,
        REG_LISTS_FANOUT_LIMIT_3,       REG_LISTS_FANOUT_LIMIT_2,
        REG_LISTS_FANOUT_LIMIT_1,       REG_LISTS_FANOUT_LIMIT_0,
        REG_CLASSIFIER_GROUP,           REG_CLASSIFIER_KEY_DA,
        REG_CLASSIFIER_KEY_VID,         REG_GLOBAL_FAULT_ENABLE,
        REG_GLOBAL_IRQ_ENABLE,          REG_GLOBAL_SCRATCH
    };

    localparam [32*COPIES-1:0] COPY_RESET = {
        REG_FLASH_ADDRESS_RESET,        REG_ONU_ADDRESS_RESET,
        REG_KEYS_ARM_FRAME_HIGH_RESET,  REG_KEYS_ARM_FRAME_LOW_RESET,
        REG_SCHEDULER_SKEW_LIMIT_RESET, REG_SCHEDULER_CUTOFF_LEAD_RESET,
        {4{REG_SCHEDULER_FRAME_BUDGET_RESET}},
        {4{REG_LISTS_FANOUT_LIMIT_RESET}},
        REG_CLASSIFIER_GROUP_RESET,     REG_CLASSIFIER_KEY_DA_RESET,
        REG_CLASSIFIER_KEY_VID_RESET,   REG_GLOBAL_FAULT_ENABLE_RESET,
        REG_GLOBAL_IRQ_ENABLE_RESET,    REG_GLOBAL_SCRATCH_RESET
    };

    // Bits held by each register, as written to its copy
    localparam [32*COPIES-1:0] COPY_MASK = {
        32'h00FF_FFFF, 32'h0000_03FF,
        32'h0000_FFFF, 32'hFFFF_FFFF,
        32'h0000_FFFF, 32'h0000_FFFF,
        {4{32'h0000_FFFF}},
        {4{32'h0000_00FF}},
        32'h0000_0FFF, 32'hFFFF_FFFF,
        32'h0000_0FFF, 32'h003F_FFFF,
        32'h0000_7FFF, 32'hFFFF_FFFF
    };

    wire [COPIES-1:0] copy_hit;
    reg  [COPIES-1:0] copy_written;
    reg  [31:0]       copy_mask;
    reg  [31:0]       copy_reset;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            assign copy_hit[copy] = `REGS_AT(COPY_ADDRESS[16*copy +: 16]);
        end
    endgenerate

    always @(*) begin : copy_fields
        integer i;
        copy_mask  = 32'd0;
        copy_reset = 32'd0;
        for (i = 0; i < COPIES; i = i + 1) begin
            copy_mask  = copy_mask  | ({32{copy_hit[i]}} & COPY_MASK[32*i +: 32]);
            copy_reset = copy_reset | ({32{copy_hit[i] && !copy_written[i]}} & COPY_RESET[32*i +: 32]);
        end
    end

    assign copy_read = |(copy_hit & copy_written);

    always @(posedge clk_core) begin
        if (rst_core)
            copy_written <= {COPIES{1'b0}};
        else if (write_cycle)
            copy_written <= copy_written | copy_hit;
    end

    // ------------------------------------------------------------------------
    // Global
    // ------------------------------------------------------------------------

    wire [5:0] resets_sync;
    wire [3:0] locks_sync;

    cdc_sync #(.WIDTH(10)) u_status_sync (
        .clk (clk_core), .rst (1'b0),
        .d   ({status_locks, status_resets}),
        .q   ({locks_sync, resets_sync})
    );

    reg [14:0] irq_status;
    reg [14:0] irq_enable;
    reg [14:0] irq_set;
    reg [21:0] fault_status;
    reg [21:0] fault_enable;
    reg [21:0] fault_set;

    wire [31:0] global_status = {FALLBACK != 0, 19'd0, locks_sync, 2'd0, resets_sync};

    // High from configuration, because the reset below needs clk_core and
    // that only runs once PLL C has locked.
    initial cpu_irq_n = 1'b1;

    always @(posedge clk_core) begin
        if (rst_core) begin
            irq_status   <= 15'd0;
            irq_enable   <= 15'd0;
            fault_status <= 22'd0;
            fault_enable <= 22'd0;
            cpu_irq_n    <= 1'b1;
        end else begin
            if (write_cycle && `REGS_AT(REG_GLOBAL_IRQ_ENABLE))
                irq_enable <= req_wdata[14:0];
            irq_status <= (irq_status & ~((write_cycle && `REGS_AT(REG_GLOBAL_IRQ_STATUS)) ?
                                          req_wdata[14:0] : 15'd0)) | irq_set;
            if (write_cycle && `REGS_AT(REG_GLOBAL_FAULT_ENABLE))
                fault_enable <= req_wdata[21:0];
            fault_status <= (fault_status & ~((write_cycle && `REGS_AT(REG_GLOBAL_FAULT_STATUS)) ?
                                              req_wdata[21:0] : 22'd0)) | fault_set;
            cpu_irq_n  <= ~(|(irq_status & irq_enable) || |(fault_status & fault_enable));
        end
    end

    // ------------------------------------------------------------------------
    // Uplink
    // ------------------------------------------------------------------------

    reg [1:0] uplink_enable_reg;
    reg [8:0] mailbox_words [0:1];
    reg [1:0] mailbox_error;

    assign uplink_enable = uplink_enable_reg;

    always @(posedge clk_core) begin : uplink_regs
        integer i;
        uplink_mb_write  <= 2'b00;
        uplink_mb_start  <= 2'b00;
        if (rst_core) begin
            uplink_enable_reg <= {2{REG_UPLINK_CONTROL_RESET[0]}};
            mailbox_words[0]  <= 9'd0;
            mailbox_words[1]  <= 9'd0;
            mailbox_error     <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (write_cycle && `REGS_AT(REG_UPLINK_CONTROL + i[15:0]))
                    uplink_enable_reg[i] <= req_wdata[REG_UPLINK_CONTROL_ENABLE_LSB];

                if (write_cycle && `REGS_AT(REG_UPLINK_TX_DATA + i[15:0]) &&
                    !uplink_mb_busy[i] && mailbox_words[i] < MAILBOX_WORDS) begin
                    uplink_mb_write[i]          <= 1'b1;
                    uplink_mb_address[9*i +: 9] <= mailbox_words[i];
                    mailbox_words[i]            <= mailbox_words[i] + 9'd1;
                end

                if (write_cycle && `REGS_AT(REG_UPLINK_TX_COMMAND + i[15:0])) begin
                    if (req_wdata[REG_UPLINK_TX_COMMAND_CLEAR_LSB]) begin
                        mailbox_words[i] <= 9'd0;
                        mailbox_error[i] <= 1'b0;
                    end else if (req_wdata[REG_UPLINK_TX_COMMAND_START_LSB]) begin
                        uplink_mb_start[i] <= 1'b1;
                    end
                end

                if (uplink_mb_refused[i])
                    mailbox_error[i] <= 1'b1;
                if (uplink_mb_done[i]) begin
                    mailbox_words[i] <= 9'd0;
                    mailbox_error[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        uplink_mb_data   <= req_wdata;
        uplink_mb_length <= req_wdata[REG_UPLINK_TX_COMMAND_LENGTH_LSB +: 11];
    end

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    // Classifier
    reg [11:0] classifier_vid;
    reg [31:0] classifier_da;
    reg [11:0] classifier_group;
    reg        classifier_busy;
    reg        classifier_dropped;
    reg [3:0]  classifier_result;
    reg [11:0] classifier_found;

    assign classifier_cmd_vid   = classifier_vid;
    assign classifier_cmd_da    = classifier_da;
    assign classifier_cmd_group = classifier_group;

    wire classifier_command = write_cycle && `REGS_AT(REG_CLASSIFIER_COMMAND) &&
                              req_wdata[1:0] != 2'd0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            classifier_vid       <= REG_CLASSIFIER_KEY_VID_RESET[11:0];
            classifier_da        <= REG_CLASSIFIER_KEY_DA_RESET;
            classifier_group     <= REG_CLASSIFIER_GROUP_RESET[11:0];
            classifier_busy      <= 1'b0;
            classifier_dropped   <= 1'b0;
            classifier_result    <= RESULT_OK;
            classifier_found     <= 12'd0;
            classifier_cmd_valid <= 1'b0;
        end else begin
            if (write_cycle && `REGS_AT(REG_CLASSIFIER_KEY_VID))
                classifier_vid <= req_wdata[11:0];
            if (write_cycle && `REGS_AT(REG_CLASSIFIER_KEY_DA))
                classifier_da <= req_wdata;
            if (write_cycle && `REGS_AT(REG_CLASSIFIER_GROUP))
                classifier_group <= req_wdata[11:0];

            if (classifier_command) begin
                if (classifier_busy) begin
                    classifier_dropped <= 1'b1;
                end else begin
                    classifier_busy      <= 1'b1;
                    classifier_dropped   <= 1'b0;
                    classifier_result    <= RESULT_BUSY;
                    classifier_cmd_valid <= 1'b1;
                    classifier_cmd_op    <= req_wdata[1:0];
                end
            end
            if (classifier_cmd_valid && classifier_cmd_ready)
                classifier_cmd_valid <= 1'b0;
            if (classifier_busy && classifier_cmd_done) begin
                classifier_busy   <= 1'b0;
                classifier_result <= classifier_cmd_status;
                classifier_found  <= classifier_cmd_found_group;
            end
        end
    end

    // Copy lists
    reg [7:0]  fanout [0:3];
    reg        lists_busy;
    reg        lists_dropped;
    reg [3:0]  lists_result;
    reg [7:0]  lists_members;

    assign lists_fanout_limit = {fanout[3], fanout[2], fanout[1], fanout[0]};

    wire lists_command = write_cycle && `REGS_AT(REG_LISTS_COMMAND) &&
                         req_wdata[REG_LISTS_COMMAND_OP_LSB +: 2] != 2'd0;

    always @(posedge clk_core) begin : lists_regs
        integer i;
        if (rst_core) begin
            for (i = 0; i < 4; i = i + 1)
                fanout[i] <= REG_LISTS_FANOUT_LIMIT_RESET[7:0];
            lists_busy      <= 1'b0;
            lists_dropped   <= 1'b0;
            lists_result    <= RESULT_OK;
            lists_members   <= 8'd0;
            lists_cmd_valid <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                if (write_cycle && `REGS_AT(REG_LISTS_FANOUT_LIMIT + i[15:0]))
                    fanout[i] <= req_wdata[7:0];

            if (lists_command) begin
                if (lists_busy) begin
                    lists_dropped <= 1'b1;
                end else begin
                    lists_busy      <= 1'b1;
                    lists_dropped   <= 1'b0;
                    lists_result    <= RESULT_BUSY;
                    lists_cmd_valid <= 1'b1;
                    lists_cmd_op    <= req_wdata[REG_LISTS_COMMAND_OP_LSB +: 2];
                    lists_cmd_port  <= req_wdata[REG_LISTS_COMMAND_PORT_LSB +: 2];
                    lists_cmd_onu   <= req_wdata[REG_LISTS_COMMAND_ONU_LSB +: 8];
                    lists_cmd_group <= req_wdata[REG_LISTS_COMMAND_GROUP_LSB +: 12];
                end
            end
            if (lists_cmd_valid && lists_cmd_ready)
                lists_cmd_valid <= 1'b0;
            if (lists_busy && lists_cmd_done) begin
                lists_busy    <= 1'b0;
                lists_result  <= lists_cmd_status;
                lists_members <= lists_cmd_members;
            end
        end
    end

    // Keys
    reg [31:0] arm_frame_low;
    reg [15:0] arm_frame_high;
    reg [1:0]  keys_port;
    reg        keys_busy;
    reg        keys_dropped;
    reg [3:0]  keys_result;
    reg        keys_armed;
    reg        keys_current;
    reg [3:0]  arm_refused;

    assign keys_cmd_frame = {arm_frame_high, arm_frame_low};

    wire       keys_command = write_cycle && `REGS_AT(REG_KEYS_COMMAND) &&
                              req_wdata[REG_KEYS_COMMAND_OP_LSB +: 2] != 2'd0;
    wire       keys_done    = keys_busy && keys_cmd_done[keys_port];
    wire [1:0] keys_code    = keys_cmd_status[2*keys_port +: 2];

    // The lane codes OK, KEY_BUSY, ARM_LATE and ARM_BUSY as 0 to 3, and the
    // map leaves 1 for BUSY, so a refusal moves up by one.
    wire [3:0] keys_code_result = (keys_code == 2'd0) ? RESULT_OK : {2'b00, keys_code} + 4'd1;

    always @(posedge clk_core) begin
        keys_stage_write <= 1'b0;
        arm_refused      <= 4'd0;
        if (rst_core) begin
            arm_frame_low  <= REG_KEYS_ARM_FRAME_LOW_RESET;
            arm_frame_high <= REG_KEYS_ARM_FRAME_HIGH_RESET[15:0];
            keys_busy      <= 1'b0;
            keys_dropped   <= 1'b0;
            keys_result    <= RESULT_OK;
            keys_armed     <= 1'b0;
            keys_current   <= 1'b0;
            keys_cmd_valid <= 4'd0;
            keys_port      <= 2'd0;
        end else begin
            if (write_cycle && (`REGS_AT(REG_KEYS_STAGING_0) || `REGS_AT(REG_KEYS_STAGING_1) ||
                                `REGS_AT(REG_KEYS_STAGING_2) || `REGS_AT(REG_KEYS_STAGING_3))) begin
                keys_stage_write <= 1'b1;
                keys_stage_word  <= req_addr[1:0];
                keys_stage_data  <= req_wdata;
            end
            if (write_cycle && `REGS_AT(REG_KEYS_ARM_FRAME_LOW))
                arm_frame_low <= req_wdata;
            if (write_cycle && `REGS_AT(REG_KEYS_ARM_FRAME_HIGH))
                arm_frame_high <= req_wdata[15:0];

            // Each bit is cleared by its own port's ready, so no lane's ready
            // reaches the other three registers. Only one bit is ever set.
            keys_cmd_valid <= keys_cmd_valid & ~keys_cmd_ready;

            if (keys_command) begin
                if (keys_busy) begin
                    keys_dropped <= 1'b1;
                end else begin
                    keys_busy    <= 1'b1;
                    keys_dropped <= 1'b0;
                    keys_result  <= RESULT_BUSY;
                    keys_port    <= req_wdata[REG_KEYS_COMMAND_PORT_LSB +: 2];
                    keys_cmd_op  <= req_wdata[REG_KEYS_COMMAND_OP_LSB +: 2];
                    keys_cmd_onu <= req_wdata[REG_KEYS_COMMAND_ONU_LSB +: 8];
                    keys_cmd_valid[req_wdata[REG_KEYS_COMMAND_PORT_LSB +: 2]] <= 1'b1;
                end
            end
            if (keys_done) begin
                keys_busy    <= 1'b0;
                keys_result  <= keys_code_result;
                keys_armed   <= keys_cmd_armed[keys_port];
                keys_current <= keys_cmd_current[keys_port];
                if (keys_cmd_op == REG_KEYS_COMMAND_OP_ARM && keys_code[1])
                    arm_refused[keys_port] <= 1'b1;
            end
        end
    end

    // ONU tables
    reg [7:0]  onu_index;
    reg [1:0]  onu_port;
    reg [31:0] onu_data;

    wire onu_busy    = |onu_host_valid;
    wire onu_command = write_cycle && `REGS_AT(REG_ONU_COMMAND) && !onu_busy &&
                       (req_wdata[1:0] == REG_ONU_COMMAND_OP_READ ||
                        req_wdata[1:0] == REG_ONU_COMMAND_OP_WRITE);

    always @(posedge clk_core) begin : onu_regs
        integer i;
        if (rst_core) begin
            onu_index      <= REG_ONU_ADDRESS_RESET[7:0];
            onu_port       <= REG_ONU_ADDRESS_RESET[9:8];
            onu_data       <= REG_ONU_DATA_RESET;
            onu_host_valid <= 4'd0;
        end else begin
            if (write_cycle && `REGS_AT(REG_ONU_ADDRESS)) begin
                onu_index <= req_wdata[REG_ONU_ADDRESS_ONU_LSB +: 8];
                onu_port  <= req_wdata[REG_ONU_ADDRESS_PORT_LSB +: 2];
            end
            if (write_cycle && `REGS_AT(REG_ONU_DATA))
                onu_data <= req_wdata;

            if (onu_command) begin
                onu_host_valid[onu_port] <= 1'b1;
                onu_host_write <= (req_wdata[1:0] == REG_ONU_COMMAND_OP_WRITE);
                onu_host_onu   <= onu_index;
                onu_host_wdata <= onu_data;
            end

            for (i = 0; i < 4; i = i + 1) begin
                if (onu_host_valid[i] && onu_host_done[i]) begin
                    onu_host_valid[i] <= 1'b0;
                    if (!onu_host_write)
                        onu_data <= onu_host_rdata[32*i +: 32];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    reg [15:0] budget [0:3];
    reg [3:0]  skew_alarm;
    reg [15:0] last_frame_high [0:3];

    assign sched_frame_budget = {budget[3], budget[2], budget[1], budget[0]};

    always @(posedge clk_core) begin : sched_regs
        integer i;
        if (rst_core) begin
            for (i = 0; i < 4; i = i + 1) begin
                budget[i]          <= REG_SCHEDULER_FRAME_BUDGET_RESET[15:0];
                last_frame_high[i] <= 16'd0;
            end
            sched_cutoff_lead <= REG_SCHEDULER_CUTOFF_LEAD_RESET[15:0];
            sched_skew_limit  <= REG_SCHEDULER_SKEW_LIMIT_RESET[15:0];
            skew_alarm        <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (write_cycle && `REGS_AT(REG_SCHEDULER_FRAME_BUDGET + i[15:0]))
                    budget[i] <= req_wdata[15:0];
                if (read_cycle && `REGS_AT(REG_SCHEDULER_LAST_FRAME_LOW + i[15:0]))
                    last_frame_high[i] <= sched_last_frame[48*i + 32 +: 16];
            end
            if (write_cycle && `REGS_AT(REG_SCHEDULER_CUTOFF_LEAD))
                sched_cutoff_lead <= req_wdata[15:0];
            if (write_cycle && `REGS_AT(REG_SCHEDULER_SKEW_LIMIT))
                sched_skew_limit <= req_wdata[15:0];
            skew_alarm <= (skew_alarm & ~((write_cycle && `REGS_AT(REG_SCHEDULER_SKEW_ALARM)) ?
                                          req_wdata[3:0] : 4'd0)) | sched_skew_event;
        end
    end

    // ------------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------------

    reg [3:0]  link_enable_reg;
    reg [15:0] code_errors [0:3];

    assign link_enable = link_enable_reg;

    always @(posedge clk_core) begin : link_regs
        integer i;
        link_resync <= 4'd0;
        if (rst_core) begin
            link_enable_reg <= {4{REG_LINK_CONTROL_RESET[REG_LINK_CONTROL_ENABLE_LSB]}};
            for (i = 0; i < 4; i = i + 1)
                code_errors[i] <= 16'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (write_cycle && `REGS_AT(REG_LINK_CONTROL + i[15:0])) begin
                    link_enable_reg[i] <= req_wdata[REG_LINK_CONTROL_ENABLE_LSB];
                    link_resync[i]     <= req_wdata[REG_LINK_CONTROL_RESYNC_LSB];
                end
                if (read_cycle && `REGS_AT(REG_LINK_CODE_ERRORS + i[15:0]))
                    code_errors[i] <= {15'd0, link_code_error[i]};
                else if (link_code_error[i] && code_errors[i] != 16'hFFFF)
                    code_errors[i] <= code_errors[i] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (rst_core)
            buffer_low_water_clear <= 1'b0;
        else
            buffer_low_water_clear <= read_cycle && `REGS_AT(REG_BUFFER_LOW_WATER);
    end

    // ------------------------------------------------------------------------
    // Flash bridge and MDIO master
    // ------------------------------------------------------------------------

    wire [31:0] flash_data;
    wire        flash_busy;
    wire        flash_dropped;
    wire [3:0]  flash_result;
    wire        flash_done;

    regs_flash u_flash (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .command_write (write_cycle && `REGS_AT(REG_FLASH_COMMAND)),
        .address_write (write_cycle && `REGS_AT(REG_FLASH_ADDRESS)),
        .data_write    (write_cycle && `REGS_AT(REG_FLASH_DATA)),
        .wdata         (req_wdata),
        .data          (flash_data),
        .busy          (flash_busy),
        .dropped       (flash_dropped),
        .result        (flash_result),
        .done          (flash_done),
        .flash_clk     (flash_clk),
        .flash_cs_n    (flash_cs_n),
        .flash_io_in   (flash_io_in),
        .flash_io_out  (flash_io_out),
        .flash_io_oe   (flash_io_oe)
    );

    wire        mdio_busy;
    wire        mdio_dropped;
    wire [3:0]  mdio_result;
    wire [15:0] mdio_data;
    wire        mdio_done;

    regs_mdio u_mdio (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .command_write (write_cycle && `REGS_AT(REG_MDIO_COMMAND)),
        .wdata         (req_wdata),
        .busy          (mdio_busy),
        .dropped       (mdio_dropped),
        .result        (mdio_result),
        .read_data     (mdio_data),
        .done          (mdio_done),
        .phy_mdc       (phy_mdc),
        .phy_mdio_in   (phy_mdio_in),
        .phy_mdio_out  (phy_mdio_out),
        .phy_mdio_oe   (phy_mdio_oe)
    );

    // ------------------------------------------------------------------------
    // Interrupt sources
    // ------------------------------------------------------------------------

    reg        classifier_busy_last;
    reg        lists_busy_last;
    reg [3:0]  in_sync_last;
    reg [1:0]  rx_clock_last;
    reg [3:0]  in_sync;

    always @(*) begin : sync_flags
        integer i;
        for (i = 0; i < 4; i = i + 1)
            in_sync[i] = (sched_sync_state[3*i +: 3] == IN_SYNC);
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            classifier_busy_last <= 1'b0;
            lists_busy_last      <= 1'b0;
            in_sync_last         <= 4'd0;
            rx_clock_last        <= 2'b00;
            irq_set              <= 15'd0;
        end else begin
            classifier_busy_last <= classifier_busy;
            lists_busy_last      <= lists_busy;
            in_sync_last         <= in_sync;
            rx_clock_last        <= uplink_rx_clock;

            irq_set <= 15'd0;
            irq_set[REG_GLOBAL_IRQ_STATUS_CLASSIFIER_DONE_LSB] <= classifier_busy_last && !classifier_busy;
            irq_set[REG_GLOBAL_IRQ_STATUS_LISTS_DONE_LSB]      <= lists_busy_last && !lists_busy;
            irq_set[REG_GLOBAL_IRQ_STATUS_KEYS_DONE_LSB]       <= keys_done;
            irq_set[REG_GLOBAL_IRQ_STATUS_FLASH_DONE_LSB]      <= flash_done;
            irq_set[REG_GLOBAL_IRQ_STATUS_MDIO_DONE_LSB]       <= mdio_done;
            irq_set[REG_GLOBAL_IRQ_STATUS_MAILBOX_DONE_LSB]    <= |(uplink_mb_done | uplink_mb_refused);
            irq_set[REG_GLOBAL_IRQ_STATUS_SYNC_LOST_LSB +: 4]  <= in_sync_last & ~in_sync;
            irq_set[REG_GLOBAL_IRQ_STATUS_SKEW_ALARM_LSB]      <= |sched_skew_event;
            irq_set[REG_GLOBAL_IRQ_STATUS_RX_CLOCK_LOST_LSB]   <= |(rx_clock_last & ~uplink_rx_clock);
            irq_set[REG_GLOBAL_IRQ_STATUS_PARITY_ERROR_LSB]    <= buffer_parity_error;
        end
    end

    // List overflow and the framer's keystream error are held by their units,
    // so only their rise is taken. The other sources are single pulses.
    reg [3:0] list_overflow_last;

    always @(posedge clk_core) begin
        if (rst_core) begin
            list_overflow_last <= 4'd0;
            fault_set          <= 22'd0;
        end else begin
            list_overflow_last <= sched_list_overflow;

            fault_set <= 22'd0;
            fault_set[REG_GLOBAL_FAULT_STATUS_LIST_OVERFLOW_LSB +: 4] <= sched_list_overflow & ~list_overflow_last;
            fault_set[REG_GLOBAL_FAULT_STATUS_STALL_FLUSH_LSB +: 4]   <= sched_stall_flush;
            fault_set[REG_GLOBAL_FAULT_STATUS_KS_ERROR_LSB +: 4]      <= framer_ks_error;
            fault_set[REG_GLOBAL_FAULT_STATUS_KEY_CHECK_LSB +: 4]     <= keys_check_error;
            fault_set[REG_GLOBAL_FAULT_STATUS_UNDERRUN_LSB +: 4]      <= link_underrun_event;
            fault_set[REG_GLOBAL_FAULT_STATUS_EPOCH_MISMATCH_LSB]     <= sched_epoch_mismatch;
            fault_set[REG_GLOBAL_FAULT_STATUS_REF_ERROR_LSB]          <= buffer_ref_error;
        end
    end

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    reg [CNT_COUNT-1:0]    count_event;
    reg [CNT_COUNT*11-1:0] count_amount;
    reg [CNT_COUNT-1:0]    event_strobe;
    reg [CNT_COUNT*11-1:0] event_amount;

    always @(*) begin : event_map
        integer i;
        integer index;
        count_event  = {CNT_COUNT{1'b0}};
        count_amount = {(CNT_COUNT*11){1'b0}};

        for (i = 0; i < 2; i = i + 1) begin
            index = CNT_UPLINK_BASE + i * CNT_UPLINK_STRIDE;
            count_event[index + CNT_UPLINK_GOOD_FRAMES_OFFSET]    = uplink_good_frame[i];
            count_event[index + CNT_UPLINK_GOOD_BYTES_OFFSET]     = uplink_good_frame[i];
            count_amount[(index + CNT_UPLINK_GOOD_BYTES_OFFSET) * 11 +: 11] =
                uplink_good_frame[i] ? uplink_good_bytes[11*i +: 11] : 11'd0;
            count_event[index + CNT_UPLINK_FCS_ERRORS_OFFSET]     = uplink_fcs_error[i];
            count_event[index + CNT_UPLINK_LENGTH_ERRORS_OFFSET]  = uplink_length_error[i];
            count_event[index + CNT_UPLINK_FIFO_OVERFLOWS_OFFSET] = uplink_overflow[i];
        end

        count_event[CNT_INGRESS_NO_GROUP]       = classifier_no_group;
        count_event[CNT_INGRESS_NO_MEMBER]      = classifier_no_member;
        count_event[CNT_INGRESS_SLOT_EXHAUSTED] = buffer_slot_exhausted;

        for (i = 0; i < 4; i = i + 1) begin
            index = CNT_PORT_BASE + i * CNT_PORT_STRIDE;
            count_event[index + CNT_PORT_COPIES_SENT_OFFSET]  = link_copy_sent[i];
            count_event[index + CNT_PORT_BYTES_SENT_OFFSET]   = link_copy_sent[i];
            count_amount[(index + CNT_PORT_BYTES_SENT_OFFSET) * 11 +: 11] =
                link_copy_sent[i] ? link_copy_bytes[11*i +: 11] : 11'd0;
            count_event[index + CNT_PORT_MAPS_SENT_OFFSET]    = sched_map_sent[i];
            count_event[index + CNT_PORT_LATE_MAPS_OFFSET]    = sched_late_map[i];
            count_event[index + CNT_PORT_SYNC_LOSSES_OFFSET]  = sched_sync_loss[i];
            count_event[index + CNT_PORT_FLUSHES_OFFSET]      = link_flush_sent[i];
            count_event[index + CNT_PORT_CODE_ERRORS_OFFSET]  = link_code_error[i];
            count_event[index + CNT_PORT_NO_FRAME_OFFSET]     = sched_no_frame[i];
            count_event[index + CNT_PORT_OUT_OF_SYNC_OFFSET]  = sched_out_of_sync[i];
            count_event[index + CNT_PORT_ARM_REFUSALS_OFFSET] = arm_refused[i];
        end
    end

    // Events are registered once here, because their sources are spread
    // over the die.
    always @(posedge clk_core) begin
        if (rst_core)
            event_strobe <= {CNT_COUNT{1'b0}};
        else
            event_strobe <= count_event;
        event_amount <= count_amount;
    end

    regs_counters #(
        .COUNT    (CNT_COUNT),
        .INDEX_W  (CNT_INDEX_BITS),
        .AMOUNT_W (11),
        .RUNNING  (CNT_SRAM_WAIT_CYCLES_OFFSET + 1),
        .RUN_W    (8)
    ) u_counters (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .event_strobe  (event_strobe),
        .event_amount  (event_amount),
        .running_count (buffer_stat_counts),
        .copy_write    (write_cycle && |copy_hit),
        .copy_index    ({req_addr[11:8], req_addr[2:0]}),
        .copy_data     (req_wdata & copy_mask),
        .read_valid    (counter_wait),
        .read_copy     (copy_read),
        .read_index    (req_addr[CNT_INDEX_BITS:1]),
        .read_high     (req_addr[0]),
        .read_done     (counter_done),
        .read_data     (counter_data)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Each word is gated by its own select and the words are ORed, which
    // costs fewer LUTs than a mux tree on the offset.
    always @(*) begin : read_or
        integer i;
        read_value = copy_reset;

        // global
        read_value = read_value | ({32{`REGS_AT(REG_GLOBAL_ID)}}         & REG_GLOBAL_ID_RESET)
                                | ({32{`REGS_AT(REG_GLOBAL_VERSION)}}    & REG_GLOBAL_VERSION_RESET)
                                | ({32{`REGS_AT(REG_GLOBAL_STATUS)}}     & global_status)
                                | ({32{`REGS_AT(REG_GLOBAL_IRQ_STATUS)}} & {17'd0, irq_status})
                                | ({32{`REGS_AT(REG_GLOBAL_FAULT_STATUS)}} & {10'd0, fault_status});

        // uplink
        for (i = 0; i < 2; i = i + 1)
            read_value = read_value
                | ({32{`REGS_AT(REG_UPLINK_CONTROL + i[15:0])}}   & {31'd0, uplink_enable_reg[i]})
                | ({32{`REGS_AT(REG_UPLINK_STATUS + i[15:0])}}    & {31'd0, uplink_rx_clock[i]})
                | ({32{`REGS_AT(REG_UPLINK_TX_STATUS + i[15:0])}} & {7'd0, mailbox_words[i], 14'd0,
                                                               mailbox_error[i], uplink_mb_busy[i]});

        // classifier
        read_value = read_value
            | ({32{`REGS_AT(REG_CLASSIFIER_STATUS)}}       & {4'd0, classifier_found, 8'd0, classifier_result,
                                                        2'd0, classifier_dropped, classifier_busy})
            | ({32{`REGS_AT(REG_CLASSIFIER_OCCUPANCY)}}    & {11'd0, classifier_overflow_used, 3'd0, classifier_entries})
            | ({32{`REGS_AT(REG_CLASSIFIER_INSERT_MOVES)}} & {23'd0, classifier_insert_moves});

        // buffer
        read_value = read_value
            | ({32{`REGS_AT(REG_BUFFER_FREE_SLOTS)}} & {20'd0, buffer_free_slots})
            | ({32{`REGS_AT(REG_BUFFER_LOW_WATER)}}  & {20'd0, buffer_low_water});

        // copy lists
        read_value = read_value
            | ({32{`REGS_AT(REG_LISTS_STATUS)}} & {8'd0, lists_members, 8'd0, lists_result,
                                              2'd0, lists_dropped, lists_busy});
        for (i = 0; i < 4; i = i + 1)
            read_value = read_value
                | ({32{`REGS_AT(REG_LISTS_POOL_FREE + i[15:0])}}    & {19'd0, lists_pool_free[13*i +: 13]});

        // scheduler
        for (i = 0; i < 4; i = i + 1)
            read_value = read_value
                | ({32{`REGS_AT(REG_SCHEDULER_SYNC_STATE + i[15:0])}}      & {8'd0, sched_period[16*i +: 16], 5'd0,
                                                                         sched_sync_state[3*i +: 3]})
                | ({32{`REGS_AT(REG_SCHEDULER_LAST_FRAME_LOW + i[15:0])}}  & sched_last_frame[48*i +: 32])
                | ({32{`REGS_AT(REG_SCHEDULER_LAST_FRAME_HIGH + i[15:0])}} & {16'd0, last_frame_high[i]});
        read_value = read_value
            | ({32{`REGS_AT(REG_SCHEDULER_SKEW_ALARM)}}  & {23'd0, sched_skew_last, 4'd0, skew_alarm});

        // keys
        read_value = read_value
            | ({32{`REGS_AT(REG_KEYS_STATUS)}}         & {22'd0, keys_current, keys_armed, keys_result,
                                                    2'd0, keys_dropped, keys_busy});
        for (i = 0; i < 4; i = i + 1)
            read_value = read_value
                | ({32{`REGS_AT(REG_KEYS_ARMED_COUNT + i[15:0])}} & {23'd0, keys_armed_count[9*i +: 9]});

        // ONU tables
        read_value = read_value
            | ({32{`REGS_AT(REG_ONU_DATA)}}    & onu_data)
            | ({32{`REGS_AT(REG_ONU_STATUS)}}  & {31'd0, onu_busy});

        // link
        for (i = 0; i < 4; i = i + 1)
            read_value = read_value
                | ({32{`REGS_AT(REG_LINK_CONTROL + i[15:0])}}     & {31'd0, link_enable_reg[i]})
                | ({32{`REGS_AT(REG_LINK_STATUS + i[15:0])}}      & {15'd0, link_underrun[i], link_mac_status[8*i +: 8],
                                                               2'd0, link_phase[2*i +: 2], 2'd0,
                                                               link_state[2*i +: 2]})
                | ({32{`REGS_AT(REG_LINK_CREDITS + i[15:0])}}     & {22'd0, link_credits[10*i +: 10]})
                | ({32{`REGS_AT(REG_LINK_SESSION + i[15:0])}}     & {23'd0, link_acked[i], link_session[8*i +: 8]})
                | ({32{`REGS_AT(REG_LINK_CODE_ERRORS + i[15:0])}} & {16'd0, code_errors[i]});

        // flash and PHY management
        read_value = read_value
            | ({32{`REGS_AT(REG_FLASH_DATA)}}    & flash_data)
            | ({32{`REGS_AT(REG_FLASH_STATUS)}}  & {24'd0, flash_result, 2'd0, flash_dropped, flash_busy})
            | ({32{`REGS_AT(REG_MDIO_STATUS)}}   & {mdio_data, 8'd0, mdio_result, 2'd0, mdio_dropped, mdio_busy});
    end

`undef REGS_AT

endmodule
