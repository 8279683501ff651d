// Formal views of the SRAM macros

// Each macro becomes a box whose read data is a free input shared by both copies, and whose
// inputs are compared. Address and data count only while the port is selected, so a changed
// address on an idle port is not a difference.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    uwd_formal_port_512 u_port (
        .active (!csb0),
        .write  (!csb0 && !web0),
        .addr   (csb0 ? '0 : addr0),
        .din    ((csb0 || web0) ? '0 : din0),
        .wmask  ((csb0 || web0) ? '0 : wmask0),
        .dout   (dout0)
    );

    assign dout1 = '0;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    uwd_formal_port_256 u_port (
        .active (!csb0),
        .write  (!csb0 && !web0),
        .addr   (csb0 ? '0 : addr0),
        .din    ((csb0 || web0) ? '0 : din0),
        .wmask  ((csb0 || web0) ? '0 : wmask0),
        .dout   (dout0)
    );

    assign dout1 = '0;

endmodule
