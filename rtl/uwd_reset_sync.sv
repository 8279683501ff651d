// Reset synchronizer

module uwd_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_sync_n,
    output logic rst_early_n
);

    logic stage1;
    logic stage2;

    // Both assertion and release follow a clock edge, so the stages take no asynchronous clear.
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Bypass in test mode
    assign rst_sync_n = test_mode ? rst_in_n : stage2;
    assign rst_early_n = test_mode ? rst_in_n : (stage1 & stage2);

endmodule
