// Detection threshold

module uwd_threshold
    import uwd_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               rst_axi_n,
    input  logic                               scan_en,

    input  logic                               correlation_valid,
    input  sample_info_t                       correlation_info,
    input  logic signed [CORR_WIDTH-1:0]       correlation_i,
    input  logic signed [CORR_WIDTH-1:0]       correlation_q,
    input  logic [POWER_WIDTH-1:0]             correlation_power,
    input  logic [CARRIER_BITS-1:0]            upcoming_carrier,

    input  logic                               cfg_det_enable,
    input  logic                               cfg_window_bypass,
    input  logic [NUM_CARRIERS*8-1:0]          cfg_threshold,
    input  logic [NUM_CARRIERS*16-1:0]         cfg_floor,
    input  logic [NUM_CARRIERS-1:0]            cfg_carrier_enable,

    output logic [CARRIER_BITS-1:0]            win_query_carrier,
    output logic [15:0]                        win_query_symbol,
    input  logic                               win_open,

    input  logic [NUM_CARRIERS-1:0]            carrier_busy,

    output logic                               flag_valid,
    output logic [CARRIER_BITS-1:0]            flag_carrier,
    output logic [CORR_WIDTH-1:0]              flag_c_i,
    output logic [CORR_WIDTH-1:0]              flag_c_q,
    output logic [15:0]                        flag_word,
    output logic                               flag_phase,

    output logic                               rec_valid,
    output logic [CARRIER_BITS-1:0]            rec_carrier,
    output logic                               rec_cut,
    output logic [METRIC_WIDTH-1:0]            rec_m0,
    output logic [METRIC_WIDTH-1:0]            rec_m1,
    output logic [METRIC_WIDTH-1:0]            rec_m2,
    output logic [METRIC_WIDTH-1:0]            rec_m3,
    output logic [15:0]                        rec_sym_m,
    output logic [15:0]                        rec_sym_m1,
    output logic [2:0]                         rec_seq,

    input  logic                               cmd_clear_tgl,
    output logic [15:0]                        det_count,
    output logic [15:0]                        det_overrun,
    output logic                               evt_overrun
);

    localparam int METRIC_LINE_LENGTH = 3 * NUM_CARRIERS;

    typedef enum logic [1:0] {
        RECORD_IDLE,
        RECORD_NEXT,
        RECORD_LAST
    } record_state_t;

    logic [7:0]                      carrier_threshold;
    logic [15:0]                     carrier_floor;

    logic signed [5:0]               high_i;
    logic signed [5:0]               high_q;
    logic signed [5:0]               low_i;
    logic signed [5:0]               low_q;

    logic                            valid7;
    sample_info_t                    info7;
    logic [CORR_WIDTH-1:0]           c_i7;
    logic [CORR_WIDTH-1:0]           c_q7;
    logic [10:0]                     high7;
    logic signed [11:0]              cross7;
    logic [10:0]                     low7;
    logic [15:0]                     power_high7;
    logic [15:0]                     power_low7;
    logic                            floor_ok7;

    logic                            valid8;
    sample_info_t                    info8;
    logic [CORR_WIDTH-1:0]           c_i8;
    logic [CORR_WIDTH-1:0]           c_q8;
    logic [METRIC_WIDTH-1:0]         metric8;
    logic [23:0]                     scaled_power8;
    logic                            floor_ok8;
    logic                            enable8;
    logic                            quiet8;
    logic                            last8;
    logic                            open8;
    logic [CARRIER_INDEX_BITS-1:0]   index7;

    logic [METRIC_WIDTH-1:0]         metric_sum;
    logic [CARRIER_BITS-1:0]         carrier8;
    logic [CARRIER_INDEX_BITS-1:0]   index8;
    logic                            crossing;
    logic                            armed;
    logic                            raise;
    logic                            overrun;
    logic                            cut;
    logic                            emit;

    logic [6:0]                      holdoff [NUM_CARRIERS];
    logic [2:0]                      flag_seq [NUM_CARRIERS];
    record_state_t                   record_state [NUM_CARRIERS];
    logic [15:0]                     saved_sym_m [NUM_CARRIERS];
    logic [15:0]                     saved_sym_m1 [NUM_CARRIERS];
    logic [2:0]                      saved_seq [NUM_CARRIERS];

    logic                            metric_clk;
    logic [METRIC_WIDTH-1:0]         metric_line [METRIC_LINE_LENGTH];

    logic                            clear_seen;
    logic                            clear_counters;

    // Select the carrier's limits one stage ahead
    always_ff @(posedge clk) begin
        carrier_threshold <= cfg_threshold[upcoming_carrier*8 +: 8];
        carrier_floor <= cfg_floor[upcoming_carrier*16 +: 16];
    end

    // Split each sum at bit 5, so the squares stay narrow and the wide add lands in the next stage.
    assign high_i = correlation_i[CORR_WIDTH-1:5];
    assign high_q = correlation_q[CORR_WIDTH-1:5];
    assign low_i = $signed({1'b0, correlation_i[4:0]});
    assign low_q = $signed({1'b0, correlation_q[4:0]});

    // Square the parts and scale the power in halves
    always_ff @(posedge clk) begin
        info7 <= correlation_info;
        c_i7 <= correlation_i;
        c_q7 <= correlation_q;
        high7 <= 11'(high_i * high_i) + 11'(high_q * high_q);
        cross7 <= 12'(high_i * low_i) + 12'(high_q * low_q);
        low7 <= 11'(low_i * low_i) + 11'(low_q * low_q);
        power_high7 <= carrier_threshold * correlation_power[15:8];
        power_low7 <= carrier_threshold * correlation_power[7:0];
        floor_ok7 <= (correlation_power >= carrier_floor);
    end

    // Ask the plan gate about the window
    assign win_query_carrier = info7.carrier;
    assign win_query_symbol = info7.sym_count;

    // Combine the squares and the power halves
    assign metric_sum = {high7, 10'd0} + {{3{cross7[11]}}, cross7, 6'd0} + {10'd0, low7};

    always_ff @(posedge clk) begin
        info8 <= info7;
        c_i8 <= c_i7;
        c_q8 <= c_q7;
        metric8 <= metric_sum;
        scaled_power8 <= {power_high7, 8'd0} + {8'd0, power_low7};
        floor_ok8 <= floor_ok7;
        enable8 <= cfg_carrier_enable[index7];
    end

    // Read the carrier's hold-off and record state a stage early. Its previous sample left the
    // gate at least N cycles before, so neither can change in between.
    always_ff @(posedge clk) begin
        quiet8 <= (holdoff[index7] == '0);
        last8 <= (record_state[index7] == RECORD_LAST);
        open8 <= (record_state[index7] != RECORD_IDLE);
    end

    assign index7 = info7.carrier[CARRIER_INDEX_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid7 <= 1'b0;
            valid8 <= 1'b0;
        end else begin
            valid7 <= correlation_valid;
            valid8 <= valid7;
        end
    end

    // Compare and gate
    assign carrier8 = info8.carrier;
    assign index8 = carrier8[CARRIER_INDEX_BITS-1:0];
    assign crossing = valid8 & info8.refilled & floor_ok8 & ({metric8, 3'd0} > scaled_power8);
    assign armed = crossing & cfg_det_enable & enable8 & (win_open | cfg_window_bypass) & quiet8;
    assign raise = armed & ~carrier_busy[index8];
    assign overrun = armed & carrier_busy[index8];
    assign cut = open8 & ~info8.refilled;
    assign emit = valid8 & (last8 | cut);

    // Raise the flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= 1'b0;
        end else begin
            flag_valid <= raise;
        end
    end

    always_ff @(posedge clk) begin
        flag_carrier <= carrier8;
        flag_c_i <= c_i8;
        flag_c_q <= c_q8;
        flag_word <= info8.word;
        flag_phase <= info8.phase;
    end

    // Track hold-off, sequence numbers and open records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < NUM_CARRIERS; c++) begin
                holdoff[c] <= '0;
                flag_seq[c] <= '0;
                record_state[c] <= RECORD_IDLE;
            end
        end else if (valid8) begin
            for (int c = 0; c < NUM_CARRIERS; c++) begin
                if (carrier8 == CARRIER_BITS'(c)) begin
                    if (!info8.refilled) begin
                        holdoff[c] <= '0;
                    end else if (raise) begin
                        holdoff[c] <= 7'(HOLDOFF_SAMPLES);
                    end else if (holdoff[c] != '0) begin
                        holdoff[c] <= holdoff[c] - 1'b1;
                    end

                    if (raise) begin
                        flag_seq[c] <= flag_seq[c] + 1'b1;
                    end

                    if (raise) begin
                        record_state[c] <= RECORD_NEXT;
                    end else if (record_state[c] == RECORD_NEXT && info8.refilled) begin
                        record_state[c] <= RECORD_LAST;
                    end else begin
                        record_state[c] <= RECORD_IDLE;
                    end
                end
            end
        end
    end

    // Keep the flagged sample's context until its record completes
    always_ff @(posedge clk) begin
        for (int c = 0; c < NUM_CARRIERS; c++) begin
            if (raise && carrier8 == CARRIER_BITS'(c)) begin
                saved_sym_m[c] <= info8.sym_count;
                saved_seq[c] <= flag_seq[c];
            end
            if (valid8 && carrier8 == CARRIER_BITS'(c) && record_state[c] == RECORD_NEXT) begin
                saved_sym_m1[c] <= info8.sym_count;
            end
        end
    end

    // Keep the last three metrics of every carrier
    uwd_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (valid8),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
        metric_line[0] <= metric8;
        for (int n = 1; n < METRIC_LINE_LENGTH; n++) begin
            metric_line[n] <= metric_line[n-1];
        end
    end

    // Complete the record on the second sample after the flag
    // Cut an open record at the carrier's first sample after a re-alignment, which has refilled
    // low, because the samples from there on belong to no burst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        rec_m0 <= metric_line[3*NUM_CARRIERS-1];
        rec_m1 <= metric_line[2*NUM_CARRIERS-1];
        rec_m2 <= metric_line[NUM_CARRIERS-1];
        rec_m3 <= metric8;
        rec_carrier <= carrier8;
        rec_cut <= cut;
        rec_sym_m <= saved_sym_m[index8];
        rec_sym_m1 <= saved_sym_m1[index8];
        rec_seq <= saved_seq[index8];
    end

    // Detect the clear command. The edge detector follows the AXI domain's reset, which also
    // returns the toggle to 0, so neither reset alone can create a command edge.
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= cmd_clear_tgl;
        end
    end

    assign clear_counters = clear_seen ^ cmd_clear_tgl;

    // Count flags and overruns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_count <= '0;
            det_overrun <= '0;
            evt_overrun <= 1'b0;
        end else begin
            evt_overrun <= overrun;
            if (clear_counters) begin
                det_count <= '0;
                det_overrun <= '0;
            end else begin
                if (raise) begin
                    det_count <= det_count + 1'b1;
                end
                if (overrun && det_overrun != 16'hFFFF) begin
                    det_overrun <= det_overrun + 1'b1;
                end
            end
        end
    end

endmodule
