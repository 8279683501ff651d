// Simulation model of the 256x32 OpenRAM macro

// Port 0 reads of the output queue macro, for the testbench
package sram_activity;
    int queue_reads = 0;
endpackage

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:255];

    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [7:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [7:0]  addr1_q;

    integer b;
    bit     queue_macro;

    // Find the output queue instance by its name
    // Netlists flatten and escape the instance names, so only the part "outq" is looked for.
    initial begin
        string path;
        path = $sformatf("%m");
        queue_macro = 1'b0;
        for (int k = 0; k + 4 <= path.len(); k++) begin
            if (path.substr(k, k + 3) == "outq") begin
                queue_macro = 1'b1;
            end
        end
    end

    // Sample the pins at the rising edge
    always @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        wmask0_q <= wmask0;
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    // Write and read in the low phase
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (wmask0_q[b]) begin
                    mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= mem[addr0_q];
            if (queue_macro) begin
                sram_activity::queue_reads++;
            end
        end
    end

    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule
