// Differential correlator

module uwd_correlator
    import uwd_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,

    input  logic                               product_valid,
    input  sample_info_t                       product_info,
    input  logic                               product_first_symbol,
    input  logic                               product_line_full,
    input  logic [NUM_TAPS*TAP_WIDTH-1:0]      taps,

    input  logic [NUM_CARRIERS*64-1:0]         cfg_pattern,

    output logic                               correlation_valid,
    output sample_info_t                       correlation_info,
    output logic signed [CORR_WIDTH-1:0]       correlation_i,
    output logic signed [CORR_WIDTH-1:0]       correlation_q,
    output logic [POWER_WIDTH-1:0]             correlation_power,
    output logic [CARRIER_BITS-1:0]            upcoming_carrier
);

    localparam int GROUPS1 = NUM_TAPS / 4;
    localparam int GROUPS2 = GROUPS1 / 4;
    localparam int TAP_POWER_WIDTH = 11;

    logic                                valid2;
    logic                                valid3;
    logic                                valid4;
    logic                                valid5;
    sample_info_t                        info2;
    sample_info_t                        info3;
    sample_info_t                        info4;
    sample_info_t                        info5;
    logic [63:0]                         pattern2;
    logic                                first_symbol2;
    logic                                line_full2;

    logic signed [PRODUCT_WIDTH-1:0]     rotated_i [NUM_TAPS];
    logic signed [PRODUCT_WIDTH-1:0]     rotated_q [NUM_TAPS];

    logic signed [PRODUCT_WIDTH+1:0]     sum1_i [GROUPS1];
    logic signed [PRODUCT_WIDTH+1:0]     sum1_q [GROUPS1];

    logic signed [PRODUCT_WIDTH+3:0]     sum2_i [GROUPS2];
    logic signed [PRODUCT_WIDTH+3:0]     sum2_q [GROUPS2];

    logic [POSITION_BITS-1:0]            position2;
    logic [POSITION_BITS-1:0]            position3;
    logic [TAP_POWER_WIDTH-1:0]          entering_power3;
    logic [TAP_POWER_WIDTH-1:0]          leaving_power3;
    logic [POWER_WIDTH-1:0]              carried_power3;
    logic [POWER_WIDTH-1:0]              window_power;
    logic [POWER_WIDTH-1:0]              power4;
    logic [POWER_WIDTH-1:0]              power5;
    logic [POWER_WIDTH-1:0]              partial_power [SYMBOL_SPAN];

    // Select the pattern one stage ahead
    always_ff @(posedge clk) begin
        pattern2 <= cfg_pattern[product_info.carrier*64 +: 64];
        info2 <= product_info;
        first_symbol2 <= product_first_symbol;
        line_full2 <= product_line_full;
        info3 <= info2;
        info4 <= info3;
        info5 <= info4;
        correlation_info <= info5;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            correlation_valid <= 1'b0;
        end else begin
            valid2 <= product_valid;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            correlation_valid <= valid5;
        end
    end

    // Tell the threshold which carrier comes next
    assign upcoming_carrier = info5.carrier;

    // Strip the pattern from each tap
    for (genvar a = 0; a < NUM_TAPS; a++) begin : g_rotate
        logic signed [PRODUCT_WIDTH-1:0] tap_i;
        logic signed [PRODUCT_WIDTH-1:0] tap_q;
        logic [1:0]                      step;

        assign tap_i = taps[a*TAP_WIDTH +: PRODUCT_WIDTH];
        assign tap_q = taps[a*TAP_WIDTH+PRODUCT_WIDTH +: PRODUCT_WIDTH];
        assign step = pattern2[2*(NUM_TAPS-1-a) +: 2];

        always_ff @(posedge clk) begin
            case (step)
                2'd0: begin
                    rotated_i[a] <= tap_i;
                    rotated_q[a] <= tap_q;
                end
                2'd1: begin
                    rotated_i[a] <= tap_q;
                    rotated_q[a] <= -tap_i;
                end
                2'd2: begin
                    rotated_i[a] <= -tap_i;
                    rotated_q[a] <= -tap_q;
                end
                default: begin
                    rotated_i[a] <= -tap_q;
                    rotated_q[a] <= tap_i;
                end
            endcase
        end
    end

    // Add groups of four taps
    for (genvar g = 0; g < GROUPS1; g++) begin : g_sum1
        always_ff @(posedge clk) begin
            sum1_i[g] <= (PRODUCT_WIDTH+2)'(rotated_i[4*g]) + (PRODUCT_WIDTH+2)'(rotated_i[4*g+1])
                       + (PRODUCT_WIDTH+2)'(rotated_i[4*g+2]) + (PRODUCT_WIDTH+2)'(rotated_i[4*g+3]);
            sum1_q[g] <= (PRODUCT_WIDTH+2)'(rotated_q[4*g]) + (PRODUCT_WIDTH+2)'(rotated_q[4*g+1])
                       + (PRODUCT_WIDTH+2)'(rotated_q[4*g+2]) + (PRODUCT_WIDTH+2)'(rotated_q[4*g+3]);
        end
    end

    // Add groups of four partial sums
    for (genvar g = 0; g < GROUPS2; g++) begin : g_sum2
        always_ff @(posedge clk) begin
            sum2_i[g] <= (PRODUCT_WIDTH+4)'(sum1_i[4*g]) + (PRODUCT_WIDTH+4)'(sum1_i[4*g+1])
                       + (PRODUCT_WIDTH+4)'(sum1_i[4*g+2]) + (PRODUCT_WIDTH+4)'(sum1_i[4*g+3]);
            sum2_q[g] <= (PRODUCT_WIDTH+4)'(sum1_q[4*g]) + (PRODUCT_WIDTH+4)'(sum1_q[4*g+1])
                       + (PRODUCT_WIDTH+4)'(sum1_q[4*g+2]) + (PRODUCT_WIDTH+4)'(sum1_q[4*g+3]);
        end
    end

    // Keep a running window power per stream position, which costs far less than squaring all
    // 32 taps every cycle. Each sample adds its newest tap and drops tap 31 from the sum handed
    // to the next symbol. An upset in a sum lasts until the next re-alignment restarts them.
    assign position2 = info2.phase ? POSITION_BITS'(NUM_CARRIERS) + POSITION_BITS'(info2.carrier)
                                   : POSITION_BITS'(info2.carrier);

    // Update the sum of this position
    always_ff @(posedge clk) begin
        entering_power3 <= tap_power(taps[0 +: TAP_WIDTH]);
        leaving_power3 <= line_full2 ? tap_power(taps[(NUM_TAPS-1)*TAP_WIDTH +: TAP_WIDTH]) : '0;
        carried_power3 <= first_symbol2 ? '0 : partial_power[position2];
        position3 <= position2;
    end

    assign window_power = carried_power3 + POWER_WIDTH'(entering_power3);

    always_ff @(posedge clk) begin
        if (valid3) begin
            partial_power[position3] <= window_power - POWER_WIDTH'(leaving_power3);
        end
        power4 <= window_power;
        power5 <= power4;
    end

    // Add the last pair
    always_ff @(posedge clk) begin
        correlation_i <= CORR_WIDTH'(sum2_i[0]) + CORR_WIDTH'(sum2_i[1]);
        correlation_q <= CORR_WIDTH'(sum2_q[0]) + CORR_WIDTH'(sum2_q[1]);
        correlation_power <= power5;
    end

    function automatic logic [TAP_POWER_WIDTH-1:0] tap_power(input logic [TAP_WIDTH-1:0] tap);
        logic [PRODUCT_WIDTH-2:0] magnitude_i;
        logic [PRODUCT_WIDTH-2:0] magnitude_q;
        magnitude_i = magnitude(tap[PRODUCT_WIDTH-1:0]);
        magnitude_q = magnitude(tap[TAP_WIDTH-1:PRODUCT_WIDTH]);
        return TAP_POWER_WIDTH'(magnitude_i * magnitude_i) + TAP_POWER_WIDTH'(magnitude_q * magnitude_q);
    endfunction

    function automatic logic [PRODUCT_WIDTH-2:0] magnitude(input logic [PRODUCT_WIDTH-1:0] value);
        if (value[PRODUCT_WIDTH-1]) begin
            return (PRODUCT_WIDTH-1)'(-value);
        end else begin
            return value[PRODUCT_WIDTH-2:0];
        end
    endfunction

endmodule
