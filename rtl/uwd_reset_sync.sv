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
    logic reset_q;

    // Synchronize both edges
    // Assertion and release both follow a clock edge, so the stages take no asynchronous clear.
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Delay the reset one cycle behind the early warning
    // The synchronizer's last stage feeds both, so its first stage drives nothing but the second.
    always_ff @(posedge clk) begin
        reset_q <= stage2;
    end

    // Bypass in test mode
    assign rst_sync_n = test_mode ? rst_in_n : reset_q;
    assign rst_early_n = test_mode ? rst_in_n : (stage2 & reset_q);

endmodule
