// 512x32 SRAM wrapper

module uwd_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        rvalid
);

    logic        csb_q;
    logic        web_q;
    logic [8:0]  addr_q;
    logic [31:0] wdata_q;
    logic        read_issued;
    logic        read_active;
    logic [31:0] macro_dout;
    logic [31:0] dout1_unused;

    // Register the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csb_q <= 1'b1;
            web_q <= 1'b1;
        end else begin
            csb_q <= ~req;
            web_q <= ~we;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= addr;
        wdata_q <= wdata;
    end

    // Track reads through the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_active <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_issued <= req & ~we;
            read_active <= read_issued;
            rvalid <= read_active;
        end
    end

    // Capture the word driven after the falling edge
    always_ff @(posedge clk) begin
        if (read_active) begin
            rdata <= macro_dout;
        end
    end

    // Tie off port 1
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb_q),
        .web0   (web_q),
        .wmask0 (4'hF),
        .addr0  (addr_q),
        .din0   (wdata_q),
        .dout0  (macro_dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  ('0),
        .dout1  (dout1_unused)
    );

endmodule
