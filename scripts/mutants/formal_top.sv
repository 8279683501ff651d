// Formal harness for mutant proofs

module uwd_formal_top (
    input  logic        clk,
    input  logic [3:0]  rst_request,
    input  logic [3:0]  axi_rst_request,
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic [3:0]  smp_carrier,
    input  logic        sf_strobe,
    output logic        det_valid,
    output logic [3:0]  det_carrier,
    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [63:0] desc_data,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        irq,
    output logic [7:0]  scan_out
);

    logic       powered;
    logic [1:0] core_low;
    logic [1:0] axi_low;
    logic       rst_n;
    logic       axi_rst_n;
    logic       axi_phase;
    logic       axi_clk;

    // Shape the resets
    // A reset is requested only when all four request bits are high, so random simulation inside the
    // prover leaves reset often enough to pair the registers of both copies. Every sequence is still
    // reachable. Each pulse lasts at least three cycles, as the interface requires, and one starts at
    // power-up.
    assign rst_n = powered && !(&rst_request) && (core_low == 2'd0 || core_low == 2'd3);
    assign axi_rst_n = powered && !(&axi_rst_request) && (axi_low == 2'd0 || axi_low == 2'd3);

    always_ff @(posedge clk) begin
        powered <= 1'b1;

        if (rst_n) begin
            core_low <= 2'd0;
        end else if (core_low != 2'd3) begin
            core_low <= core_low + 2'd1;
        end

        if (axi_rst_n) begin
            axi_low <= 2'd0;
        end else if (axi_low != 2'd3) begin
            axi_low <= axi_low + 2'd1;
        end

        axi_phase <= !axi_phase;
    end

    // Derive the AXI clock
    // A clock gate on every other core edge gives the synchronous 2:1 clock, and the prover turns
    // its flops into enabled core-clock flops.
    sky130_fd_sc_hd__sdlclkp_1 u_axi_clock (
        .GCLK (axi_clk),
        .SCE  (1'b0),
        .GATE (axi_phase),
        .CLK  (clk)
    );

    kutno_uwd dut (
        .clk            (clk),
        .axi_clk        (axi_clk),
        .rst_n          (rst_n),
        .axi_rst_n      (axi_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_carrier    (smp_carrier),
        .sf_strobe      (sf_strobe),
        .det_valid      (det_valid),
        .det_carrier    (det_carrier),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

endmodule
