// ============================================================================
// regs_qspi.v : QSPI slave and request crossing to the core
// ============================================================================

// The request toggle, the held request, the refused flag and the response
// toggle carry state from one transaction to the next, so chip select does
// not clear them. They start from their configuration value instead, and the
// core lines its acknowledge up with the request when it leaves reset.
module regs_qspi (
    // ------------------------------------------------------------------------
    // Serial side, qspi domain
    // ------------------------------------------------------------------------
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output reg  [3:0]  qspi_io_oe,

    // ------------------------------------------------------------------------
    // Register bus master, core domain
    // ------------------------------------------------------------------------
    input  wire        clk_core,
    input  wire        rst_core,
    output reg         rb_valid,
    output reg         rb_write,
    output reg  [15:0] rb_addr,
    output reg  [31:0] rb_wdata,
    input  wire        rb_ready,
    input  wire [31:0] rb_rdata
);

`include "regmap.vh"

    // ------------------------------------------------------------------------
    // Phase edges
    // ------------------------------------------------------------------------

    // Rising edges are numbered from 1, and the falling edge of clock k
    // follows rising edge k. The read data is loaded at the last dummy edge,
    // which also launches its first nibble.
    localparam [4:0] EDGE_OPCODE  = 5'd2;
    localparam [4:0] EDGE_ADDRESS = 5'd6;
    localparam [4:0] EDGE_WDATA   = 5'd14;
    localparam [4:0] EDGE_LOAD    = EDGE_ADDRESS + QSPI_DUMMY_CLOCKS[4:0];
    localparam [4:0] EDGE_LAST    = EDGE_LOAD + 5'd8;

    // ------------------------------------------------------------------------
    // Crossing state
    // ------------------------------------------------------------------------

    reg        request_toggle;
    reg        pending_write;
    reg        refused;
    reg        held_write;
    reg [15:0] held_addr;
    reg [31:0] held_wdata;

    reg        response_toggle;
    reg        response_ok;
    reg [31:0] response_data;


    wire       core_in_reset;
    wire       response_at_sck;

    cdc_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk (qspi_sck), .rst (1'b0), .d (rst_core), .q (core_in_reset)
    );

    cdc_sync #(.WIDTH(1)) u_response_sync (
        .clk (qspi_sck), .rst (1'b0), .d (response_toggle), .q (response_at_sck)
    );

    wire response_back = (response_at_sck == request_toggle);
    wire send_ok       = response_back && !core_in_reset;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The data lines are sampled in the I/O cells, so the input setup at the
    // pins does not depend on placement. Any other load on qspi_io_in keeps
    // the register in the fabric. Everything that reads it runs on the
    // falling edge, which in mode 0 always comes before chip select rises
    // and so also takes the last write nibble.
    (* syn_useioff *)
    reg [3:0] io_sampled;

    always @(posedge qspi_sck)
        io_sampled <= qspi_io_in;

    // ------------------------------------------------------------------------
    // Shift and decode, cleared by chip select
    // ------------------------------------------------------------------------

    reg [4:0]  edge_count;
    reg [27:0] shift_in;
    reg [15:0] address;
    reg        op_read;
    reg        op_write;
    reg        read_sent;
    reg        read_status;
    reg [31:0] read_word;

    // Configuration values. Chip select is already high when the device
    // configures, so its first rising edge may never come.
    initial begin
        request_toggle  = 1'b0;
        pending_write   = 1'b0;
        refused         = 1'b0;
        response_toggle = 1'b0;
        response_ok     = 1'b0;
        io_sampled      = 4'h0;
        edge_count      = 5'd0;
        shift_in        = 28'd0;
        address         = 16'd0;
        op_read         = 1'b0;
        op_write        = 1'b0;
        read_sent       = 1'b0;
        read_status     = 1'b0;
        read_word       = 32'd0;
        qspi_io_oe      = 4'h0;
    end

    // Between rising edge k and the next one, edge_count holds k.
    always @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n)
            edge_count <= 5'd0;
        else if (edge_count != 5'd31)
            edge_count <= edge_count + 5'd1;
    end

    wire [7:0]  opcode_now    = {shift_in[3:0], io_sampled};
    wire [15:0] address_now   = {shift_in[11:0], io_sampled};
    wire [31:0] wdata_now     = {shift_in[27:0], io_sampled};
    wire        status_now    = (address_now == REG_GLOBAL_QSPI_STATUS);
    wire        address_edge  = op_read && edge_count == EDGE_ADDRESS;
    wire        send_read     = address_edge && !status_now && send_ok;
    wire        wdata_edge    = op_write && edge_count == EDGE_WDATA &&
                                address != REG_GLOBAL_QSPI_STATUS;
    wire        status_load   = op_read && read_status && edge_count == EDGE_LOAD;

    always @(negedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            shift_in    <= 28'd0;
            address     <= 16'd0;
            op_read     <= 1'b0;
            op_write    <= 1'b0;
            read_sent   <= 1'b0;
            read_status <= 1'b0;
        end else begin
            shift_in <= wdata_now[27:0];

            if (edge_count == EDGE_OPCODE) begin
                op_read  <= (opcode_now == QSPI_OP_READ);
                op_write <= (opcode_now == QSPI_OP_WRITE);
            end

            if (edge_count == EDGE_ADDRESS)
                address <= address_now;

            if (address_edge) begin
                read_status <= status_now;
                read_sent   <= send_read;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request and refusal, kept across transactions
    // ------------------------------------------------------------------------

    // A write response that comes back refused raises the flag later, for a
    // write that reached the core just as it entered reset.
    wire write_answered = pending_write && response_back;
    wire refuse_now     = (wdata_edge && !send_ok) ||
                          (write_answered && !response_ok);

    // A write is taken at the falling edge of its last data clock. Chip
    // select clears the decode in front of these registers, so it must not
    // rise until they have held their inputs past that edge.
    always @(negedge qspi_sck) begin
        if (write_answered)
            pending_write <= 1'b0;

        if (send_read) begin
            request_toggle <= ~request_toggle;
            held_write     <= 1'b0;
            held_addr      <= address_now;
        end else if (wdata_edge && send_ok) begin
            request_toggle <= ~request_toggle;
            pending_write  <= 1'b1;
            held_write     <= 1'b1;
            held_addr      <= address;
            held_wdata     <= wdata_now;
        end

        if (refuse_now)
            refused <= 1'b1;
        else if (status_load)
            refused <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Read data out
    // ------------------------------------------------------------------------

    wire [4:0]  edge_now    = edge_count + 5'd1;
    wire [31:0] status_word = {30'd0, core_in_reset, refused};

    // Each nibble is launched by the rising edge before the one at which the
    // CPU samples it. The clock insertion and pad delays of this path exceed
    // half an SCK period, so a launch from the falling edge misses the CPU's
    // setup at 50 MHz.
    assign qspi_io_out = read_word[31:28];

    always @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            read_word  <= 32'd0;
            qspi_io_oe <= 4'h0;
        end else if (op_read && edge_now == EDGE_LOAD) begin
            qspi_io_oe <= 4'hF;
            if (read_status)
                read_word <= status_word;
            else if (read_sent && response_back)
                read_word <= response_data;
            else
                read_word <= CORE_RESET_READ;
        end else if (op_read && edge_now > EDGE_LOAD && edge_now <= EDGE_LAST) begin
            read_word <= {read_word[27:0], 4'h0};
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    wire request_at_core;
    reg  request_taken;
    reg  leaving_reset;

    cdc_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk_core), .rst (1'b0), .d (request_toggle), .q (request_at_core)
    );

    // The held request fields are stable from the request toggle until the
    // response toggle, so the core samples them without a synchronizer.
    always @(posedge clk_core) begin
        if (rst_core) begin
            leaving_reset <= 1'b1;
            rb_valid      <= 1'b0;
        end else if (leaving_reset) begin
            leaving_reset <= 1'b0;
            request_taken <= request_at_core;
            if (request_at_core != response_toggle) begin
                response_toggle <= request_at_core;
                response_data   <= CORE_RESET_READ;
                response_ok     <= 1'b0;
            end
        end else begin
            if (!rb_valid && request_at_core != request_taken) begin
                request_taken <= request_at_core;
                rb_valid      <= 1'b1;
                rb_write      <= held_write;
                rb_addr       <= held_addr;
                rb_wdata      <= held_wdata;
            end

            if (rb_valid && rb_ready) begin
                rb_valid        <= 1'b0;
                response_toggle <= request_taken;
                response_data   <= rb_rdata;
                response_ok     <= 1'b1;
            end
        end
    end

endmodule
