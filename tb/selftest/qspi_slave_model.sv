// ============================================================================
// qspi_slave_model.sv : behavioural register slave for self-checks
// ============================================================================
`timescale 1ps/1ps

module qspi_slave_model #(
    parameter int DUMMY_CLOCKS = 12
) (
    input  wire       sck,
    input  wire       cs_n,
    inout  wire [3:0] io
);

    logic [31:0] regs [65536];
    logic [3:0]  io_out;
    bit          io_oe = 0;
    int          clocks;
    logic [7:0]  opcode;
    logic [15:0] addr;
    logic [31:0] data;
    int          writes = 0;

    assign io = io_oe ? io_out : 4'hz;

    initial foreach (regs[i]) regs[i] = 0;

    always @(negedge cs_n) begin
        clocks = 0;
        io_oe  = 0;
    end

    always @(posedge cs_n) io_oe = 0;

    // Read data leaves on the rising edge before the one that samples it,
    // the first nibble on the last dummy clock.
    always @(posedge sck) if (!cs_n) begin
        int nibble;
        clocks++;
        if (clocks <= 2)       opcode = {opcode[3:0], io};
        else if (clocks <= 6)  addr   = {addr[11:0], io};
        else if (opcode == 8'h02 && clocks <= 14) data = {data[27:0], io};

        nibble = clocks - 6 - DUMMY_CLOCKS;
        if (opcode == 8'h0B && nibble >= 0 && nibble < 8) begin
            io_oe  = 1;
            io_out = regs[addr][31 - 4*nibble -: 4];
        end
    end

    // As in the image, a write lands at the falling edge of its last data
    // clock, so a master that raises cs_n with sck still high loses it.
    always @(negedge sck) if (!cs_n && opcode == 8'h02 && clocks == 14) begin
        regs[addr] = data;
        writes++;
    end

endmodule
