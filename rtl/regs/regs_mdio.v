// ============================================================================
// regs_mdio.v : clause 22 MDIO master for the two PHYs
// ============================================================================

module regs_mdio (
    input  wire        clk_core,
    input  wire        rst_core,

    // register side
    input  wire        command_write,
    input  wire [31:0] wdata,
    output reg         busy,
    output reg         dropped,
    output reg  [3:0]  result,
    output reg  [15:0] read_data,
    output reg         done,

    // management pins, one bus per PHY
    output reg  [1:0]  phy_mdc,
    input  wire [1:0]  phy_mdio_in,
    output reg  [1:0]  phy_mdio_out,
    output reg  [1:0]  phy_mdio_oe
);

`include "regmap.vh"

    localparam [1:0] OP_WRITE = REG_MDIO_COMMAND_OP_WRITE;
    localparam [1:0] OP_READ  = REG_MDIO_COMMAND_OP_READ;

    localparam [3:0] RESULT_OK          = REG_MDIO_STATUS_RESULT_OK;
    localparam [3:0] RESULT_BUSY        = REG_MDIO_STATUS_RESULT_BUSY;
    localparam [3:0] RESULT_NO_RESPONSE = REG_MDIO_STATUS_RESULT_NO_RESPONSE;

    // MDC is clk_core / 40 (2.25 MHz), under the 2.5 MHz limit of clause 22.
    localparam [5:0] HALF_PERIOD = 6'd20;
    localparam [5:0] LAST_CYCLE  = 6'd39;

    // A read releases the bus from the first turnaround bit (bit 46).
    localparam [6:0] READ_DRIVEN = 7'd46;
    localparam [6:0] TA_SECOND   = 7'd47;

    wire [1:0]  command_op  = wdata[REG_MDIO_COMMAND_OP_LSB +: 2];
    wire        command_bus = wdata[REG_MDIO_COMMAND_BUS_LSB];
    wire [4:0]  command_phy = wdata[REG_MDIO_COMMAND_PHY_LSB +: 5];
    wire [4:0]  command_reg = wdata[REG_MDIO_COMMAND_REG_LSB +: 5];
    wire [15:0] command_dat = wdata[REG_MDIO_COMMAND_DATA_LSB +: 16];
    wire        command_ok  = (command_op == OP_WRITE) || (command_op == OP_READ);

    // ------------------------------------------------------------------------
    // Input synchronizer
    // ------------------------------------------------------------------------

    wire [1:0] mdio_sync;

    cdc_sync #(.WIDTH(2)) u_mdio_sync (
        .clk (clk_core), .rst (1'b0), .d (phy_mdio_in), .q (mdio_sync)
    );

    // ------------------------------------------------------------------------
    // Frame engine
    // ------------------------------------------------------------------------

    reg [31:0] frame;
    reg        bus;
    reg        reading;
    reg [6:0]  bit_index;
    reg [5:0]  cycle;
    reg        response_bit;

    wire       sampled  = bus ? mdio_sync[1] : mdio_sync[0];
    wire       drive    = !reading || bit_index < READ_DRIVEN;
    wire       bit_last = (bit_index == 7'd63) && (cycle == LAST_CYCLE);

    // The 32 preamble ones come from the bit index, not the shift register
    wire       preamble = !bit_index[6] && !bit_index[5];

    always @(posedge clk_core) begin
        done <= 1'b0;
        if (rst_core) begin
            busy         <= 1'b0;
            dropped      <= 1'b0;
            result       <= RESULT_OK;
            read_data    <= 16'd0;
            phy_mdc      <= 2'b00;
            phy_mdio_out <= 2'b00;
            phy_mdio_oe  <= 2'b00;
            cycle        <= 6'd0;
            bit_index    <= 7'd0;
        end else begin
            if (command_write && command_ok) begin
                if (busy) begin
                    dropped <= 1'b1;
                end else begin
                    dropped   <= 1'b0;
                    busy      <= 1'b1;
                    result    <= RESULT_BUSY;
                    bus       <= command_bus;
                    reading   <= (command_op == OP_READ);
                    frame     <= {2'b01, command_op == OP_READ ? 2'b10 : 2'b01,
                                  command_phy, command_reg, 2'b10, command_dat};
                    bit_index <= 7'd0;
                    cycle     <= 6'd0;
                end
            end

            if (busy) begin
                cycle <= (cycle == LAST_CYCLE) ? 6'd0 : cycle + 6'd1;

                // clock and data of the selected bus
                if (cycle == 6'd0) begin
                    phy_mdc               <= 2'b00;
                    phy_mdio_out[bus]     <= preamble || frame[31];
                    phy_mdio_oe[bus]      <= drive;
                end
                if (cycle == HALF_PERIOD)
                    phy_mdc[bus] <= 1'b1;

                // the synchronized input shows the pin one cycle before MDC rises
                if (cycle == HALF_PERIOD && reading) begin
                    if (bit_index == TA_SECOND)
                        response_bit <= sampled;
                    read_data <= {read_data[14:0], sampled};
                end

                if (cycle == LAST_CYCLE) begin
                    if (!preamble)
                        frame <= {frame[30:0], 1'b1};
                    bit_index <= bit_index + 7'd1;
                end

                if (bit_last) begin
                    busy         <= 1'b0;
                    done         <= 1'b1;
                    phy_mdc      <= 2'b00;
                    phy_mdio_oe  <= 2'b00;
                    result       <= (reading && response_bit) ? RESULT_NO_RESPONSE : RESULT_OK;
                end
            end
        end
    end

endmodule
