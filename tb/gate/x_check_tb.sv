// Reset bench from an unknown start

`timescale 1ns / 1ps

module x_check_tb;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    // Hold every request low and every data input unknown
    // Unknown data shows any path from a data input to a control output while nothing is requested.
    logic [7:0]  smp_i = 'x;
    logic [7:0]  smp_q = 'x;
    logic [3:0]  smp_carrier = 'x;
    logic [11:0] s_axil_awaddr = 'x;
    logic [31:0] s_axil_wdata = 'x;
    logic [3:0]  s_axil_wstrb = 'x;
    logic [11:0] s_axil_araddr = 'x;
    logic [7:0]  scan_in = 'x;

    wire        smp_ready;
    wire        det_valid;
    wire [3:0]  det_carrier;
    wire        desc_valid;
    wire [63:0] desc_data;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire        s_axil_bvalid;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_arready;
    wire        s_axil_rvalid;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        irq;
    wire [7:0]  scan_out;

    kutno_uwd dut (
        .clk            (clk),
        .axi_clk        (axi_clk),
        .rst_n          (rst_n),
        .axi_rst_n      (axi_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .smp_valid      (1'b0),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_carrier    (smp_carrier),
        .sf_strobe      (1'b0),
        .det_valid      (det_valid),
        .det_carrier    (det_carrier),
        .desc_valid     (desc_valid),
        .desc_ready     (1'b0),
        .desc_data      (desc_data),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run clk at 80 MHz and axi_clk at half rate on alternate rising edges
    always begin
        #6.25;
        clk = ~clk;
        if (clk) begin
            axi_clk = ~axi_clk;
        end
    end

    // Follow each reset pin through three edges as the synchronizer does
    logic [3:0] core_pin = 'x;
    logic [2:0] axi_pin = 'x;
    logic checking = 1'b0;

    always @(posedge clk) begin
        core_pin <= {core_pin[2:0], rst_n};
    end

    always @(posedge axi_clk) begin
        axi_pin <= {axi_pin[1:0], axi_rst_n};
    end

    wire core_in_reset = core_pin[2] === 1'b0;
    wire axi_in_reset = axi_pin[2] === 1'b0;
    wire core_ready = core_pin[2] === 1'b1 && core_pin[3] === 1'b1;

    // Start checking once both resets have acted
    always @* begin
        if (core_in_reset && axi_in_reset && !checking) begin
            checking = 1'b1;
            $display("both resets have acted at %0.2f ns", $realtime);
            $fflush();
        end
    end

    // Watch every output in the middle of each clk cycle
    output_watch #("smp_ready", 1) watch_smp_ready (clk, checking, core_in_reset, core_ready, smp_ready);
    output_watch #("det_valid", 1) watch_det_valid (clk, checking, core_in_reset, 1'b0, det_valid);
    output_watch #("det_carrier", 4) watch_det_carrier (clk, checking, 1'b0, 1'b0, det_carrier);
    output_watch #("desc_valid", 1) watch_desc_valid (clk, checking, core_in_reset, 1'b0, desc_valid);
    output_watch #("desc_data", 64) watch_desc_data (clk, checking, 1'b0, 1'b0, desc_data);
    output_watch #("s_axil_awready", 1) watch_awready (clk, checking, axi_in_reset, 1'b0, s_axil_awready);
    output_watch #("s_axil_wready", 1) watch_wready (clk, checking, axi_in_reset, 1'b0, s_axil_wready);
    output_watch #("s_axil_bvalid", 1) watch_bvalid (clk, checking, axi_in_reset, 1'b0, s_axil_bvalid);
    output_watch #("s_axil_bresp", 2) watch_bresp (clk, checking, 1'b0, 1'b0, s_axil_bresp);
    output_watch #("s_axil_arready", 1) watch_arready (clk, checking, axi_in_reset, 1'b0, s_axil_arready);
    output_watch #("s_axil_rvalid", 1) watch_rvalid (clk, checking, axi_in_reset, 1'b0, s_axil_rvalid);
    output_watch #("s_axil_rdata", 32) watch_rdata (clk, checking, 1'b0, 1'b0, s_axil_rdata);
    output_watch #("s_axil_rresp", 2) watch_rresp (clk, checking, 1'b0, 1'b0, s_axil_rresp);
    output_watch #("irq", 1) watch_irq (clk, checking, axi_in_reset, 1'b0, irq);
    output_watch #("scan_out", 8) watch_scan_out (clk, checking, 1'b0, 1'b0, scan_out);

    initial begin
        $display("phase both resets from an unknown start");
        $fflush();
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("phase both resets released at %0.2f ns", $realtime);
        $fflush();
        repeat (64) @(posedge clk);

        // Reset the core alone
        @(negedge clk);
        rst_n = 1'b0;
        $display("phase core reset alone at %0.2f ns", $realtime);
        $fflush();
        repeat (12) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (64) @(posedge clk);

        // Reset the AXI domain alone
        @(negedge clk);
        axi_rst_n = 1'b0;
        $display("phase AXI reset alone at %0.2f ns", $realtime);
        $fflush();
        repeat (16) @(posedge clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
        repeat (64) @(posedge clk);

        @(negedge clk);
        if (!checking) begin
            $display("BENCH FAIL the resets never acted");
        end
        $display("x check done at %0.2f ns", $realtime);
        $finish;
    end

endmodule

// Output watcher

module output_watch #(
    parameter NAME = "",
    parameter WIDTH = 1
) (
    input logic             clk,
    input logic             checking,
    input logic             must_be_low,
    input logic             must_be_high,
    input logic [WIDTH-1:0] value
);

    int samples = 0;
    int unknown = 0;
    int not_low = 0;
    int not_high = 0;
    real first_unknown = -1.0;

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            if ((^value) === 1'bx) begin
                unknown++;
                if (first_unknown < 0.0) begin
                    first_unknown = $realtime;
                end
            end
            if (must_be_low && value !== '0) begin
                not_low++;
            end
            if (must_be_high && value !== '1) begin
                not_high++;
            end
        end
    end

    final begin
        $display("output %s samples %0d unknown %0d first_unknown_ns %0.2f not_low %0d not_high %0d",
                 NAME, samples, unknown, first_unknown, not_low, not_high);
    end

endmodule
