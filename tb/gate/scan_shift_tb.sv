// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 65536;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
    int cycles;
    int snapshots;
    string stimulus_file;

    // Hold shift mode with both resets released
    kutno_uwd dut (
        .clk            (clk),
        .axi_clk        (axi_clk),
        .rst_n          (1'b1),
        .axi_rst_n      (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .smp_valid      (1'b0),
        .smp_ready      (),
        .smp_i          (8'd0),
        .smp_q          (8'd0),
        .smp_carrier    (4'd0),
        .sf_strobe      (1'b0),
        .det_valid      (),
        .det_carrier    (),
        .desc_valid     (),
        .desc_ready     (1'b0),
        .desc_data      (),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_awaddr  (12'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_araddr  (12'd0),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .irq            (),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run both clocks in phase at 20 MHz
    always begin
        #25.0;
        clk = ~clk;
        axi_clk = ~axi_clk;
    end

    // Read every listed cell of the chains
    `include "chain_snapshot.svh"

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshots=%d", snapshots) ||
                !$value$plusargs("stimulus=%s", stimulus_file)) begin
            $display("BENCH FAIL missing +cycles, +snapshots or +stimulus");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("BENCH FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);

        // Shift, sampling scan_out in the low phase after each edge
        for (int n = 0; n < cycles; n++) begin
            scan_in = stimulus[n];
            @(posedge clk);
            @(negedge clk);
            observed[n] = scan_out;
            if ((n + 1) % 256 == 0 || n + 1 == cycles) begin
                $display("shift cycle %0d of %0d", n + 1, cycles);
                $fflush();
            end

            // Read the chains while the lockup latches are open
            if (n >= cycles - snapshots) begin
                #5.0;
                chain_snapshot(n + 1);
            end
        end

        // Print what each scan_out showed
        for (int k = 0; k < CHAINS; k++) begin
            $write("observed %0d ", k);
            for (int n = 0; n < cycles; n++) begin
                $write("%b", observed[n][k]);
            end
            $write("\n");
        end
        $display("shift done");
        $finish;
    end

endmodule
