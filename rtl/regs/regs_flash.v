// ============================================================================
// regs_flash.v : SPI master for the configuration flash
// ============================================================================

module regs_flash (
    input  wire        clk_core,
    input  wire        rst_core,

    // register side
    input  wire        command_write,
    input  wire        address_write,
    input  wire        data_write,
    input  wire [31:0] wdata,
    output reg  [31:0] data,
    output reg         busy,
    output reg         dropped,
    output reg  [3:0]  result,
    output reg         done,

    // flash pins, flash_clk goes to USRMCLK
    output reg         flash_clk,
    output reg         flash_cs_n,
    input  wire [3:0]  flash_io_in,
    output wire [3:0]  flash_io_out,
    output wire [3:0]  flash_io_oe
);

`include "regmap.vh"

    // The CPU reads ADDRESS back from its copy in the counter RAM.
    reg [23:0] address;

    localparam [2:0] OP_READ    = REG_FLASH_COMMAND_OP_READ;
    localparam [2:0] OP_PROGRAM = REG_FLASH_COMMAND_OP_PROGRAM;
    localparam [2:0] OP_ERASE   = REG_FLASH_COMMAND_OP_ERASE;
    localparam [2:0] OP_READ_ID = REG_FLASH_COMMAND_OP_READ_ID;

    localparam [3:0] RESULT_OK           = REG_FLASH_STATUS_RESULT_OK;
    localparam [3:0] RESULT_BUSY         = REG_FLASH_STATUS_RESULT_BUSY;
    localparam [3:0] RESULT_PROTECTED    = REG_FLASH_STATUS_RESULT_PROTECTED;
    localparam [3:0] RESULT_BAD_ARGUMENT = REG_FLASH_STATUS_RESULT_BAD_ARGUMENT;

    // Flash instruction bytes
    localparam [7:0] FLASH_READ        = 8'h03;
    localparam [7:0] FLASH_PROGRAM     = 8'h02;
    localparam [7:0] FLASH_ERASE       = 8'hD8;
    localparam [7:0] FLASH_READ_STATUS = 8'h05;
    localparam [7:0] FLASH_WRITE_EN    = 8'h06;
    localparam [7:0] FLASH_READ_ID     = 8'h9F;

    localparam [1:0] STEP_WRITE_EN = 2'd0;
    localparam [1:0] STEP_MAIN     = 2'd1;
    localparam [1:0] STEP_POLL     = 2'd2;

    // Chip select stays high for 16 core cycles (178 ns) between commands.
    localparam [3:0] GAP_CYCLES = 4'd15;

    // Only the primary slot below this address may change. The fallback
    // image, its spare copy and the boot jump at the top of the flash all
    // lie above it.
    localparam [23:0] FALLBACK_BASE = 24'h400000;

    // ------------------------------------------------------------------------
    // Command checks
    // ------------------------------------------------------------------------

    wire [2:0] command_op  = wdata[2:0];
    wire       writes      = (command_op == OP_PROGRAM) || (command_op == OP_ERASE);
    wire       word_access = (command_op == OP_READ) || (command_op == OP_PROGRAM);
    wire       bad_op      = (command_op > OP_READ_ID);
    wire       unaligned   = word_access && (address[1:0] != 2'b00);
    wire       above_slot  = writes && (address >= FALLBACK_BASE);
    wire       accepted    = command_write && command_op != 3'd0 && !busy &&
                             !bad_op && !unaligned && !above_slot;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    reg [2:0]  op;
    reg [1:0]  step;
    reg        launch;
    reg        in_transfer;
    reg [3:0]  gap;

    reg [8:0]  tx_instruction;
    reg [55:0] tx_payload;
    reg        tx_sends_payload;
    reg [31:0] rx_shift;
    reg [6:0]  bits_left;
    reg [1:0]  quarter;

    wire transfer_end = in_transfer && quarter == 2'd3 && bits_left == 7'd1;

    always @(posedge clk_core) begin
        done   <= 1'b0;
        launch <= 1'b0;
        if (rst_core) begin
            address <= 24'd0;
            data    <= 32'd0;
            busy    <= 1'b0;
            dropped <= 1'b0;
            result  <= RESULT_OK;
            gap     <= 4'd0;
        end else begin
            if (address_write)
                address <= wdata[23:0];
            if (data_write)
                data <= wdata;

            // command register
            if (command_write && command_op != 3'd0) begin
                if (busy) begin
                    dropped <= 1'b1;
                end else if (bad_op || unaligned) begin
                    dropped <= 1'b0;
                    result  <= RESULT_BAD_ARGUMENT;
                    done    <= 1'b1;
                end else if (above_slot) begin
                    dropped <= 1'b0;
                    result  <= RESULT_PROTECTED;
                    done    <= 1'b1;
                end else begin
                    dropped    <= 1'b0;
                    busy       <= 1'b1;
                    result     <= RESULT_BUSY;
                    op         <= command_op;
                    step       <= writes ? STEP_WRITE_EN : STEP_MAIN;
                    launch     <= 1'b1;
                end
            end

            // step ends
            if (transfer_end) begin
                case (step)
                    STEP_WRITE_EN: begin
                        step <= STEP_MAIN;
                        gap  <= GAP_CYCLES;
                    end
                    STEP_MAIN: begin
                        if (op == OP_READ || op == OP_READ_ID) begin
                            busy   <= 1'b0;
                            result <= RESULT_OK;
                            done   <= 1'b1;
                            data   <= (op == OP_READ) ? rx_shift : {rx_shift[23:0], 8'h00};
                        end else begin
                            step <= STEP_POLL;
                            gap  <= GAP_CYCLES;
                        end
                    end
                    default: begin
                        if (rx_shift[0]) begin
                            gap <= GAP_CYCLES;
                        end else begin
                            busy   <= 1'b0;
                            result <= RESULT_OK;
                            done   <= 1'b1;
                        end
                    end
                endcase
            end

            if (gap != 4'd0) begin
                gap <= gap - 4'd1;
                if (gap == 4'd1)
                    launch <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transfer contents
    // ------------------------------------------------------------------------

    reg [7:0] instruction;
    reg [6:0] bits_load;

    always @(*) begin
        instruction = FLASH_READ_STATUS;
        bits_load   = 7'd16;
        case (step)
            STEP_WRITE_EN: begin
                instruction = FLASH_WRITE_EN;
                bits_load   = 7'd8;
            end
            STEP_MAIN: begin
                case (op)
                    OP_READ: begin
                        instruction = FLASH_READ;
                        bits_load   = 7'd64;
                    end
                    OP_PROGRAM: begin
                        instruction = FLASH_PROGRAM;
                        bits_load   = 7'd64;
                    end
                    OP_ERASE: begin
                        instruction = FLASH_ERASE;
                        bits_load   = 7'd32;
                    end
                    default: begin
                        instruction = FLASH_READ_ID;
                        bits_load   = 7'd32;
                    end
                endcase
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Bit engine, SPI mode 0 at clk_core / 4
    // ------------------------------------------------------------------------

    // The flash drives its output after the falling edge. It is sampled one
    // core cycle after the rising edge, midway through its valid window.
    wire [31:0] rx_shift_next = {rx_shift[30:0], flash_io_in[1]};

    // Deselected from configuration, before clk_core runs to apply the reset
    initial flash_cs_n = 1'b1;

    // The instruction carries a marker bit below it, so the instruction
    // phase lasts while any bit under the top one is set.
    wire instruction_phase = |tx_instruction[7:0];
    wire bit_end           = in_transfer && quarter == 2'd3;

    always @(posedge clk_core) begin
        if (rst_core) begin
            in_transfer <= 1'b0;
            flash_cs_n  <= 1'b1;
            flash_clk   <= 1'b0;
            quarter     <= 2'd0;
            bits_left   <= 7'd0;
        end else if (launch) begin
            in_transfer <= 1'b1;
            flash_cs_n  <= 1'b0;
            quarter     <= 2'd0;
            bits_left   <= bits_load;
        end else if (in_transfer) begin
            quarter <= quarter + 2'd1;
            case (quarter)
                2'd1: flash_clk <= 1'b1;
                2'd2: rx_shift  <= rx_shift_next;
                default: ;
            endcase
            if (quarter == 2'd3) begin
                flash_clk <= 1'b0;
                bits_left <= bits_left - 7'd1;
                if (bits_left == 7'd1) begin
                    in_transfer <= 1'b0;
                    flash_cs_n  <= 1'b1;
                end
            end
        end
    end

    // Instruction and payload shift registers
    always @(posedge clk_core) begin
        if (rst_core) begin
            tx_instruction   <= 9'd0;
            tx_sends_payload <= 1'b0;
        end else if (launch) begin
            tx_instruction   <= {instruction, 1'b1};
            tx_sends_payload <= step == STEP_MAIN && op != OP_READ_ID;
        end else if (bit_end && instruction_phase) begin
            tx_instruction <= {tx_instruction[7:0], 1'b0};
        end
    end

    // Only a program sends data, so the data half is cleared for the others.
    always @(posedge clk_core) begin
        if (accepted)
            tx_payload[55:32] <= address;
        else if (bit_end && !instruction_phase && tx_sends_payload)
            tx_payload[55:32] <= tx_payload[54:31];

        if (rst_core || (accepted && command_op != OP_PROGRAM))
            tx_payload[31:0] <= 32'd0;
        else if (accepted)
            tx_payload[31:0] <= data;
        else if (bit_end && !instruction_phase && tx_sends_payload)
            tx_payload[31:0] <= {tx_payload[30:0], 1'b0};
    end

    wire tx_bit = instruction_phase ? tx_instruction[8] : tx_sends_payload && tx_payload[55];

    // io2 and io3 are write protect and hold, kept high
    assign flash_io_out = {2'b11, 1'b0, tx_bit};
    assign flash_io_oe  = 4'b1101;

    wire unused = &{1'b0, flash_io_in[3:2], flash_io_in[0]};

endmodule
