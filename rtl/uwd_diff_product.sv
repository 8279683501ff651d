// Differential product

module uwd_diff_product
    import uwd_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,

    input  logic                               smp_acc_valid,
    input  logic [SAMPLE_WIDTH-1:0]            smp_acc_i,
    input  logic [SAMPLE_WIDTH-1:0]            smp_acc_q,
    input  sample_info_t                       smp_acc_info,
    input  logic                               smp_acc_first_symbol,
    input  logic                               smp_acc_line_full,

    input  logic [NUM_CARRIERS*4-1:0]          cfg_shift,

    output logic                               product_valid,
    output sample_info_t                       product_info,
    output logic                               product_first_symbol,
    output logic                               product_line_full,
    output logic [TAP_WIDTH-1:0]               product_data
);

    localparam int SUM_WIDTH = 18;
    localparam logic signed [SUM_WIDTH:0] GUARDED_UPPER = (SUM_WIDTH+1)'(2 * PRODUCT_LIMIT + 1);
    localparam logic signed [SUM_WIDTH:0] GUARDED_LOWER = -(SUM_WIDTH+1)'(2 * PRODUCT_LIMIT + 1);

    logic                              raw_clk;
    logic [2*SAMPLE_WIDTH-1:0]         raw_delay [SYMBOL_SPAN];
    logic signed [SAMPLE_WIDTH-1:0]    now_i;
    logic signed [SAMPLE_WIDTH-1:0]    now_q;
    logic signed [SAMPLE_WIDTH-1:0]    old_i;
    logic signed [SAMPLE_WIDTH-1:0]    old_q;

    logic signed [SUM_WIDTH-1:0]       real_sum;
    logic signed [SUM_WIDTH-1:0]       imag_sum;
    logic [3:0]                        shift_q;
    logic [PRODUCT_WIDTH-1:0]          scaled_i;
    logic [PRODUCT_WIDTH-1:0]          scaled_q;

    // Delay the raw samples by one symbol
    uwd_clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (smp_acc_valid),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
        raw_delay[0] <= {smp_acc_q, smp_acc_i};
        for (int n = 1; n < SYMBOL_SPAN; n++) begin
            raw_delay[n] <= raw_delay[n-1];
        end
    end

    // Pair the sample with the one a symbol earlier
    assign now_i = smp_acc_i;
    assign now_q = smp_acc_q;
    assign old_i = raw_delay[SYMBOL_SPAN-1][SAMPLE_WIDTH-1:0];
    assign old_q = raw_delay[SYMBOL_SPAN-1][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

    // Multiply by the conjugate of the previous symbol
    always_ff @(posedge clk) begin
        real_sum <= SUM_WIDTH'(now_i * old_i) + SUM_WIDTH'(now_q * old_q);
        imag_sum <= SUM_WIDTH'(now_q * old_i) - SUM_WIDTH'(now_i * old_q);
        shift_q <= cfg_shift[smp_acc_info.carrier*4 +: 4];
        product_info <= smp_acc_info;
        product_first_symbol <= smp_acc_first_symbol;
        product_line_full <= smp_acc_line_full;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= smp_acc_valid;
        end
    end

    // Scale and saturate into the delay line's first stage
    assign scaled_i = scale(real_sum, shift_q);
    assign scaled_q = scale(imag_sum, shift_q);

    // Pass zero during the first symbol after alignment. Those products never reach a valid
    // output, and raw samples from before a reset would otherwise carry unknown values into
    // the running power sums in simulation.
    assign product_data = product_first_symbol ? '0 : {scaled_q, scaled_i};

    // Shift with one guard bit and round afterwards instead of adding the bias first. The
    // rounding carry then only crosses the bits that survive saturation.
    function automatic logic [PRODUCT_WIDTH-1:0] scale(input logic signed [SUM_WIDTH-1:0] value,
                                                       input logic [3:0] shift);
        logic signed [SUM_WIDTH:0] guarded;
        guarded = $signed({value, 1'b0}) >>> shift;
        if (guarded >= GUARDED_UPPER) begin
            return PRODUCT_WIDTH'(PRODUCT_LIMIT);
        end else if (guarded < GUARDED_LOWER) begin
            return PRODUCT_WIDTH'(-PRODUCT_LIMIT);
        end else begin
            return guarded[PRODUCT_WIDTH:1] + PRODUCT_WIDTH'(guarded[0]);
        end
    endfunction

endmodule
