// SRAM port boxes

module uwd_formal_port_512 (input active, input write, input [8:0] addr, input [31:0] din, input [3:0] wmask, output [31:0] dout);
endmodule

module uwd_formal_port_256 (input active, input write, input [7:0] addr, input [31:0] din, input [3:0] wmask, output [31:0] dout);
endmodule
