// Correlator delay line

module uwd_delay_line
    import uwd_pkg::*;
(
    input  logic                          clk,
    input  logic                          scan_en,
    input  logic                          shift_enable,
    input  logic [TAP_WIDTH-1:0]          stage_in,
    output logic [NUM_TAPS*TAP_WIDTH-1:0] taps
);

    logic                 line_clk;
    logic [TAP_WIDTH-1:0] stage [DELAY_STAGES];

    // Stall the line on bubbles
    uwd_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (shift_enable),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    // Shift one product per accepted sample
    always_ff @(posedge line_clk) begin
        stage[0] <= stage_in;
        for (int n = 1; n < DELAY_STAGES; n++) begin
            stage[n] <= stage[n-1];
        end
    end

    // Tap once per symbol of the current carrier
    for (genvar a = 0; a < NUM_TAPS; a++) begin : g_tap
        assign taps[a*TAP_WIDTH +: TAP_WIDTH] = stage[a*SYMBOL_SPAN];
    end

endmodule
