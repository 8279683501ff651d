// Burst estimator

module uwd_estimator
    import uwd_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_core_n,
    input  logic                        rst_axi_n,

    input  logic                        smp_acc_valid,
    input  logic [15:0]                 smp_acc_word,

    input  logic                        flag_valid,
    input  logic [3:0]                  flag_carrier,
    input  logic [CORR_WIDTH-1:0]       flag_c_i,
    input  logic [CORR_WIDTH-1:0]       flag_c_q,
    input  logic [15:0]                 flag_word,
    input  logic                        flag_phase,

    input  logic                        rec_valid,
    input  logic [3:0]                  rec_carrier,
    input  logic                        rec_cut,
    input  logic [METRIC_WIDTH-1:0]     rec_m0,
    input  logic [METRIC_WIDTH-1:0]     rec_m1,
    input  logic [METRIC_WIDTH-1:0]     rec_m2,
    input  logic [METRIC_WIDTH-1:0]     rec_m3,
    input  logic [15:0]                 rec_sym_m,
    input  logic [15:0]                 rec_sym_m1,
    input  logic [2:0]                  rec_seq,

    output logic [NUM_CARRIERS-1:0]     carrier_busy,

    input  logic [NUM_CARRIERS*64-1:0]  cfg_pattern,
    input  logic [NUM_CARRIERS*2-1:0]   cfg_u0q,

    output logic                        hist_rd_req,
    output logic [1:0]                  hist_rd_macro,
    output logic [HISTORY_ADDR_BITS-1:0] hist_rd_addr,
    input  logic                        hist_rd_grant,
    input  logic                        hist_rd_valid,
    input  logic [31:0]                 hist_rd_data,

    output logic                        desc_push_valid,
    output logic [63:0]                 desc_push_data,
    input  logic                        desc_push_ready
);

    localparam int DEPTH = 2 * NUM_CARRIERS;
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int RING_WORDS = 16;
    localparam int RING_BITS = $clog2(RING_WORDS);
    localparam int DIVIDE_STEPS = 5;
    localparam int INDEX_BITS = HISTORY_INDEX_BITS;
    localparam bit DEPTH_IS_POWER = (HISTORY_DEPTH & (HISTORY_DEPTH - 1)) == 0;

    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(HISTORY_DEPTH - 1);
    localparam logic [15:0] AGE_LIMIT = 16'(HISTORY_DEPTH - 40);

    localparam logic [5:0] TAG_THETA = 6'd40;
    localparam logic [5:0] TAG_FIRST_HALF = 6'd41;
    localparam logic [5:0] TAG_SECOND_HALF = 6'd42;
    localparam logic [5:0] TAG_WHOLE = 6'd43;
    localparam logic [5:0] LAST_SYMBOL = 6'(UW_SYMBOLS - 1);
    localparam logic [5:0] EARLY_READS = 6'(UW_SYMBOLS - 1);

    typedef enum logic [2:0] {
        JOB_IDLE,
        JOB_LOAD,
        JOB_BEGIN,
        JOB_START,
        JOB_RUN,
        JOB_HOLD
    } job_state_t;

    logic                       entry_valid     [DEPTH];
    logic                       entry_recorded  [DEPTH];
    logic                       entry_abort     [DEPTH];
    logic [3:0]                 entry_carrier   [DEPTH];
    logic [CORR_WIDTH-1:0]      entry_c_i       [DEPTH];
    logic [CORR_WIDTH-1:0]      entry_c_q       [DEPTH];
    logic [15:0]                entry_word      [DEPTH];
    logic                       entry_phase     [DEPTH];
    logic                       entry_fraction_ready [DEPTH];
    logic                       entry_late      [DEPTH];
    logic                       entry_cut       [DEPTH];
    logic [5:0]                 entry_frac      [DEPTH];
    logic [15:0]                entry_sym_peak  [DEPTH];
    logic [2:0]                 entry_seq       [DEPTH];

    logic [POINTER_BITS-1:0]    flag_pointer;
    logic [POINTER_BITS-1:0]    head_pointer;

    logic                       head_valid;
    logic                       head_recorded;
    logic                       head_abort;
    logic [3:0]                 head_carrier;
    logic [CORR_WIDTH-1:0]      head_c_i;
    logic [CORR_WIDTH-1:0]      head_c_q;
    logic [15:0]                head_word;
    logic                       head_phase;
    logic                       head_fraction_ready;
    logic                       head_late;
    logic                       head_cut;
    logic [5:0]                 head_frac;
    logic [15:0]                head_sym_peak;
    logic [2:0]                 head_seq;

    logic                       axi_alive;
    logic [15:0]                word_now;
    logic [1:0]                 outstanding [NUM_CARRIERS];

    logic                       record_valid_q;
    logic [3:0]                 record_carrier_q;
    logic                       record_cut_q;
    logic [DEPTH-1:0]           record_match;
    logic [POINTER_BITS-1:0]    record_entry;
    logic [METRIC_WIDTH-1:0]    record_m0_q;
    logic [METRIC_WIDTH-1:0]    record_m1_q;
    logic [METRIC_WIDTH-1:0]    record_m2_q;
    logic [METRIC_WIDTH-1:0]    record_m3_q;
    logic [15:0]                record_sym_m_q;
    logic [15:0]                record_sym_m1_q;
    logic [2:0]                 record_seq_q;
    logic                       record_late;
    logic [METRIC_WIDTH-1:0]    record_before;
    logic [METRIC_WIDTH-1:0]    record_peak;
    logic [METRIC_WIDTH-1:0]    record_after;

    logic                       divide_valid        [0:DIVIDE_STEPS+2];
    logic [POINTER_BITS-1:0]    divide_entry        [0:DIVIDE_STEPS+2];
    logic                       peak_late;
    logic                       peak_cut;
    logic [15:0]                peak_sym_count;
    logic [2:0]                 peak_seq;
    logic [METRIC_WIDTH-1:0]    peak_before;
    logic [METRIC_WIDTH-1:0]    peak_center;
    logic [METRIC_WIDTH-1:0]    peak_after;
    logic signed [23:0]         divide_numerator;
    logic signed [23:0]         divide_partial;
    logic [23:0]                divide_after;
    logic [23:0]                divide_denominator  [2:DIVIDE_STEPS+2];
    logic [23:0]                divide_remainder    [2:DIVIDE_STEPS+2];
    logic                       divide_negative     [2:DIVIDE_STEPS+2];
    logic [4:0]                 divide_quotient     [3:DIVIDE_STEPS+2];
    logic                       divide_zero         [3:DIVIDE_STEPS+2];
    logic                       divide_saturate     [3:DIVIDE_STEPS+2];
    logic [4:0]                 divide_magnitude;
    logic [5:0]                 fraction;

    job_state_t                 job_state;
    logic                       pop;
    logic                       skip;
    logic                       uw_lost;
    logic [15:0]                age_word;
    logic [15:0]                age;
    logic [63:0]                pattern_shift;
    logic [1:0]                 strip_quadrant;

    logic [1:0]                 read_macro;
    logic [HISTORY_ADDR_BITS-1:0] slot_base;
    logic [15:0]                read_word;
    logic [INDEX_BITS-1:0]      read_index;
    logic [HISTORY_ADDR_BITS-1:0] read_addr;
    logic                       read_ready;
    logic [5:0]                 read_count;
    logic [5:0]                 read_limit;
    logic [5:0]                 return_count;
    logic                       return_accept;
    logic                       read_wraps;
    logic                       base_ready;
    logic [INDEX_BITS-1:0]      base_index;
    logic [5:0]                 read_consumed;
    logic                       ring_space;
    logic [31:0]                uw_ring [RING_WORDS];

    logic                       peak_known;
    logic [5:0]                 sample_index;
    logic                       sample_half;
    logic [5:0]                 rotate_count;
    logic [15:0]                rotate_angle;
    logic                       rotate_go;
    logic [31:0]                sample_word;
    logic [15:0]                sample_pair;
    logic signed [8:0]          strip_i;
    logic signed [8:0]          strip_q;

    logic signed [23:0]         sum_first_x;
    logic signed [23:0]         sum_first_y;
    logic signed [23:0]         sum_second_x;
    logic signed [23:0]         sum_second_y;
    logic signed [23:0]         sum_whole_x;
    logic signed [23:0]         sum_whole_y;
    logic                       sums_done;
    logic [1:0]                 vector_count;
    logic                       vector_go;

    logic                       cordic_in_valid;
    logic                       cordic_in_rotate;
    logic [5:0]                 cordic_in_tag;
    logic signed [23:0]         cordic_in_x;
    logic signed [23:0]         cordic_in_y;
    logic [15:0]                cordic_in_angle;
    logic                       cordic_out_valid;
    logic                       cordic_out_rotate;
    logic [5:0]                 cordic_out_tag;
    logic signed [23:0]         cordic_out_x;
    logic signed [23:0]         cordic_out_y;
    logic [15:0]                cordic_out_angle;

    logic [15:0]                theta;
    logic                       theta_valid;
    logic [15:0]                alpha_first;
    logic [15:0]                alpha_second;
    logic [15:0]                alpha;
    logic                       alpha_valid;
    logic [2:0]                 final_step;
    logic                       finals_done;
    logic signed [15:0]         angle_difference;
    logic signed [31:0]         product_high;
    logic signed [31:0]         product_low;
    logic [15:0]                delta;
    logic [15:0]                freq_angle;
    logic [15:0]                phase_angle;

    logic [1:0]                 status;
    logic                       measured;

    // Sense the AXI domain reset
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_alive <= 1'b0;
        end else begin
            axi_alive <= 1'b1;
        end
    end

    // Follow the word index of the intake
    // Count ages in history words, because the word index runs on across re-alignments and so
    // counts the words that the intake has used, whatever the alignment did.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            word_now <= 16'd0;
        end else if (smp_acc_valid) begin
            word_now <= smp_acc_word;
        end
    end

    // Register the record
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            record_valid_q <= 1'b0;
        end else begin
            record_valid_q <= rec_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rec_valid) begin
            record_carrier_q <= rec_carrier;
            record_cut_q <= rec_cut;
            record_m0_q <= rec_m0;
            record_m1_q <= rec_m1;
            record_m2_q <= rec_m2;
            record_m3_q <= rec_m3;
            record_sym_m_q <= rec_sym_m;
            record_sym_m1_q <= rec_sym_m1;
            record_seq_q <= rec_seq;
        end
    end

    assign record_late = record_m2_q > record_m1_q;
    assign record_before = record_late ? record_m1_q : record_m0_q;
    assign record_peak = record_late ? record_m2_q : record_m1_q;
    assign record_after = record_late ? record_m3_q : record_m2_q;

    // Find the detection that owns the record
    // Hold-off keeps the next flag of a carrier 65 samples away, and a record closes within two
    // samples or at a re-alignment, so exactly one entry of the carrier waits for its record. The
    // index is therefore formed with an OR of the matches instead of a priority chain.
    always_comb begin
        record_entry = '0;
        for (int e = 0; e < DEPTH; e++) begin
            record_match[e] = entry_valid[e] && !entry_recorded[e] && (entry_carrier[e] == record_carrier_q);
            record_entry = record_entry | (record_match[e] ? POINTER_BITS'(e) : '0);
        end
    end

    // Divide for the timing fraction
    // Unroll the restoring division to one quotient bit per stage, because records of different
    // carriers can arrive on consecutive cycles.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int k = 0; k < DIVIDE_STEPS + 3; k++) begin
                divide_valid[k] <= 1'b0;
            end
        end else begin
            divide_valid[0] <= record_valid_q;
            for (int k = 1; k < DIVIDE_STEPS + 3; k++) begin
                divide_valid[k] <= divide_valid[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        divide_entry[0] <= record_entry;
        for (int k = 1; k < DIVIDE_STEPS + 3; k++) begin
            divide_entry[k] <= divide_entry[k-1];
        end
    end

    always_ff @(posedge clk) begin
        peak_late <= record_late && !record_cut_q;
        peak_cut <= record_cut_q;
        peak_sym_count <= (record_late && !record_cut_q) ? record_sym_m1_q : record_sym_m_q;
        peak_seq <= record_seq_q;
        peak_before <= record_before;
        peak_center <= record_peak;
        peak_after <= record_after;

        divide_numerator <= 24'(peak_after) - 24'(peak_before);
        divide_partial <= 24'({peak_center, 1'b0}) - 24'(peak_before);
        divide_after <= 24'(peak_after);

        divide_denominator[2] <= divide_partial - divide_after;
        divide_negative[2] <= divide_numerator[23];
        divide_remainder[2] <= divide_numerator[23] ? 24'(-divide_numerator) : 24'(divide_numerator);
    end

    for (genvar k = 2; k <= DIVIDE_STEPS + 1; k++) begin : g_divide
        logic [23:0] shifted;
        logic [24:0] trial;
        logic        fits;

        // Take the compare from the borrow of the trial subtraction
        assign shifted = {divide_remainder[k][22:0], 1'b0};
        assign trial = {1'b0, shifted} - {1'b0, divide_denominator[k]};
        assign fits = !trial[24];

        always_ff @(posedge clk) begin
            divide_denominator[k+1] <= divide_denominator[k];
            divide_negative[k+1] <= divide_negative[k];
            divide_remainder[k+1] <= fits ? trial[23:0] : shifted;
        end

        if (k == 2) begin : g_first
            always_ff @(posedge clk) begin
                divide_zero[k+1] <= divide_denominator[k][23] || (divide_denominator[k] == 24'd0);
                divide_saturate[k+1] <= divide_remainder[k] >= divide_denominator[k];
                divide_quotient[k+1] <= {4'd0, fits};
            end
        end else begin : g_next
            always_ff @(posedge clk) begin
                divide_zero[k+1] <= divide_zero[k];
                divide_saturate[k+1] <= divide_saturate[k];
                divide_quotient[k+1] <= {divide_quotient[k][3:0], fits};
            end
        end
    end

    assign divide_magnitude = divide_zero[DIVIDE_STEPS+2] ? 5'd0
                              : (divide_saturate[DIVIDE_STEPS+2] ? 5'd31 : divide_quotient[DIVIDE_STEPS+2]);
    assign fraction = divide_negative[DIVIDE_STEPS+2] ? -6'(divide_magnitude) : 6'(divide_magnitude);

    // Advance the table pointers
    assign pop = desc_push_valid && desc_push_ready;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            flag_pointer <= '0;
            head_pointer <= '0;
        end else begin
            if (flag_valid) begin
                flag_pointer <= (flag_pointer == LAST_ENTRY) ? '0 : flag_pointer + 1'b1;
            end

            if (pop) begin
                head_pointer <= (head_pointer == LAST_ENTRY) ? '0 : head_pointer + 1'b1;
            end
        end
    end

    // Update entry state
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int e = 0; e < DEPTH; e++) begin
                entry_valid[e] <= 1'b0;
                entry_recorded[e] <= 1'b0;
                entry_fraction_ready[e] <= 1'b0;
                entry_abort[e] <= 1'b0;
            end
        end else begin
            for (int e = 0; e < DEPTH; e++) begin
                if (flag_valid && (flag_pointer == POINTER_BITS'(e))) begin
                    entry_valid[e] <= 1'b1;
                    entry_recorded[e] <= 1'b0;
                    entry_fraction_ready[e] <= 1'b0;
                    entry_abort[e] <= !axi_alive;
                end else begin
                    if (pop && (head_pointer == POINTER_BITS'(e))) begin
                        entry_valid[e] <= 1'b0;
                    end

                    if (divide_valid[0] && (divide_entry[0] == POINTER_BITS'(e))) begin
                        entry_recorded[e] <= 1'b1;
                    end

                    if (divide_valid[DIVIDE_STEPS+2] && (divide_entry[DIVIDE_STEPS+2] == POINTER_BITS'(e))) begin
                        entry_fraction_ready[e] <= 1'b1;
                    end

                    if (!axi_alive && entry_valid[e]) begin
                        entry_abort[e] <= 1'b1;
                    end
                end
            end
        end
    end

    // Store flag and record fields
    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            if (flag_valid && (flag_pointer == POINTER_BITS'(e))) begin
                entry_carrier[e] <= flag_carrier;
                entry_c_i[e] <= flag_c_i;
                entry_c_q[e] <= flag_c_q;
                entry_word[e] <= flag_word;
                entry_phase[e] <= flag_phase;
            end

            if (divide_valid[0] && (divide_entry[0] == POINTER_BITS'(e))) begin
                entry_late[e] <= peak_late;
                entry_cut[e] <= peak_cut;
                entry_sym_peak[e] <= peak_sym_count;
                entry_seq[e] <= peak_seq;
            end

            if (divide_valid[DIVIDE_STEPS+2] && (divide_entry[DIVIDE_STEPS+2] == POINTER_BITS'(e))) begin
                entry_frac[e] <= fraction;
            end
        end
    end

    // Read the head entry
    assign head_valid = entry_valid[head_pointer];
    assign head_recorded = entry_recorded[head_pointer];
    assign head_abort = entry_abort[head_pointer];
    assign head_carrier = entry_carrier[head_pointer];
    assign head_c_i = entry_c_i[head_pointer];
    assign head_c_q = entry_c_q[head_pointer];
    assign head_word = entry_word[head_pointer];
    assign head_phase = entry_phase[head_pointer];
    assign head_fraction_ready = entry_fraction_ready[head_pointer];
    assign head_late = entry_late[head_pointer];
    assign head_cut = entry_cut[head_pointer] && head_recorded;
    assign head_frac = entry_frac[head_pointer];
    assign head_sym_peak = entry_sym_peak[head_pointer];
    assign head_seq = entry_seq[head_pointer];

    // Count outstanding detections per carrier
    for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_outstanding
        logic raise;
        logic lower;

        assign raise = flag_valid && (flag_carrier == 4'(c));
        assign lower = pop && (head_carrier == 4'(c));

        always_ff @(posedge clk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                outstanding[c] <= 2'd0;
            end else if (raise && !lower) begin
                outstanding[c] <= outstanding[c] + 2'd1;
            end else if (lower && !raise) begin
                outstanding[c] <= outstanding[c] - 2'd1;
            end
        end

        assign carrier_busy[c] = (outstanding[c] == 2'(MAX_OUTSTANDING));
    end

    // Step the job through its phases
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            job_state <= JOB_IDLE;
        end else begin
            case (job_state)
                JOB_IDLE: begin
                    if (head_valid) begin
                        job_state <= JOB_LOAD;
                    end
                end
                JOB_LOAD: begin
                    job_state <= JOB_BEGIN;
                end
                JOB_BEGIN: begin
                    job_state <= JOB_START;
                end
                JOB_START: begin
                    job_state <= JOB_RUN;
                end
                JOB_RUN: begin
                    if (head_fraction_ready && (skip || finals_done)) begin
                        job_state <= JOB_HOLD;
                    end
                end
                JOB_HOLD: begin
                    if (desc_push_ready) begin
                        job_state <= JOB_IDLE;
                    end
                end
                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
        end
    end

    // Latch the job context
    // Register the head's word index before the age subtraction, because the head mux and a
    // 16-bit subtraction do not fit one cycle together at 24 entries.
    // A record cut by a re-alignment can still come in while the job runs. The job then finishes
    // as usual and only the status changes.
    always_ff @(posedge clk) begin
        age_word <= head_word;
        age <= word_now - age_word;

        if (job_state == JOB_BEGIN) begin
            uw_lost <= (age > AGE_LIMIT) || head_cut;
            skip <= head_abort || (age > AGE_LIMIT) || head_cut;
        end else if ((job_state == JOB_RUN) && head_cut) begin
            uw_lost <= 1'b1;
        end

        if (job_state == JOB_LOAD) begin
            pattern_shift <= cfg_pattern[head_carrier*64 +: 64];
            read_macro <= head_carrier[1:0];
            slot_base <= HISTORY_ADDR_BITS'(head_carrier[3:2]) * HISTORY_ADDR_BITS'(HISTORY_DEPTH);
        end else if (rotate_go) begin
            pattern_shift <= {2'b00, pattern_shift[63:2]};
        end
    end

    // Find the history index of the first word
    if (DEPTH_IS_POWER) begin : g_base_direct
        assign base_ready = (job_state == JOB_START);
        assign base_index = read_word[INDEX_BITS-1:0];
    end else begin : g_base_divide
        logic [3:0]             modulo_count;
        logic [15:0]            modulo_value;
        logic [INDEX_BITS-1:0]  modulo_remainder;
        logic [INDEX_BITS:0]    modulo_trial_first;
        logic [INDEX_BITS:0]    modulo_trial_second;
        logic [INDEX_BITS-1:0]  modulo_after_first;
        logic [INDEX_BITS-1:0]  modulo_after_second;

        // Reduce two bits of the word index per cycle
        assign modulo_trial_first = {modulo_remainder, modulo_value[15]};
        assign modulo_after_first = (modulo_trial_first >= (INDEX_BITS+1)'(HISTORY_DEPTH))
                                    ? INDEX_BITS'(modulo_trial_first - (INDEX_BITS+1)'(HISTORY_DEPTH))
                                    : INDEX_BITS'(modulo_trial_first);
        assign modulo_trial_second = {modulo_after_first, modulo_value[14]};
        assign modulo_after_second = (modulo_trial_second >= (INDEX_BITS+1)'(HISTORY_DEPTH))
                                     ? INDEX_BITS'(modulo_trial_second - (INDEX_BITS+1)'(HISTORY_DEPTH))
                                     : INDEX_BITS'(modulo_trial_second);

        always_ff @(posedge clk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                modulo_count <= 4'd0;
            end else if (job_state == JOB_START) begin
                modulo_count <= 4'd8;
            end else if (modulo_count != 4'd0) begin
                modulo_count <= modulo_count - 4'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (job_state == JOB_START) begin
                modulo_value <= read_word;
                modulo_remainder <= '0;
            end else if (modulo_count != 4'd0) begin
                modulo_value <= {modulo_value[13:0], 2'b00};
                modulo_remainder <= modulo_after_second;
            end
        end

        assign base_ready = (modulo_count == 4'd1);
        assign base_index = modulo_after_second;
    end

    // Issue history reads
    // Hold the last one or two words until the record is in, because the intake may not have
    // written them at the flag.
    assign read_consumed = peak_known ? sample_index : 6'd0;
    assign ring_space = {1'b0, read_count} < ({1'b0, read_consumed} + 7'(RING_WORDS));
    assign hist_rd_req = (job_state == JOB_RUN) && read_ready && (read_count < read_limit) && ring_space;
    assign hist_rd_macro = read_macro;
    assign hist_rd_addr = read_addr;
    assign read_wraps = (read_word == 16'hFFFF) || (read_index == LAST_INDEX);
    assign return_accept = hist_rd_valid && (job_state == JOB_RUN) && (return_count != read_count);

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_ready <= 1'b0;
            read_count <= 6'd0;
            read_limit <= 6'd0;
            return_count <= 6'd0;
        end else if (job_state == JOB_LOAD) begin
            read_ready <= 1'b0;
            read_count <= 6'd0;
            read_limit <= EARLY_READS;
            return_count <= 6'd0;
        end else begin
            if (base_ready && !skip) begin
                read_ready <= 1'b1;
            end

            if (hist_rd_grant) begin
                read_count <= read_count + 6'd1;
            end

            if ((job_state == JOB_RUN) && head_recorded && !peak_known) begin
                read_limit <= EARLY_READS + 6'd1 + {5'd0, head_late & head_phase};
            end

            if (return_accept) begin
                return_count <= return_count + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_state == JOB_LOAD) begin
            read_word <= head_word - 16'(UW_SYMBOLS - 1);
        end else if (base_ready) begin
            read_index <= base_index;
            read_addr <= slot_base + HISTORY_ADDR_BITS'(base_index);
        end else if (hist_rd_grant) begin
            read_word <= read_word + 16'd1;
            read_index <= read_wraps ? '0 : read_index + 1'b1;
            read_addr <= read_wraps ? slot_base : read_addr + 1'b1;
        end

        for (int w = 0; w < RING_WORDS; w++) begin
            if (return_accept && (return_count[RING_BITS-1:0] == RING_BITS'(w))) begin
                uw_ring[w] <= hist_rd_data;
            end
        end
    end

    // Fix the peak once the record is in
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            peak_known <= 1'b0;
        end else if (job_state == JOB_LOAD) begin
            peak_known <= 1'b0;
        end else if ((job_state == JOB_RUN) && head_recorded) begin
            peak_known <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if ((job_state == JOB_RUN) && head_recorded && !peak_known) begin
            sample_index <= {5'd0, head_late & head_phase};
            sample_half <= head_phase ^ head_late;
        end else if (rotate_go) begin
            sample_index <= sample_index + 6'd1;
        end
    end

    // Strip the unique word symbol
    assign sample_word = uw_ring[sample_index[RING_BITS-1:0]];
    assign sample_pair = sample_half ? sample_word[31:16] : sample_word[15:0];

    always_comb begin
        case (strip_quadrant)
            2'd0: begin
                strip_i = 9'(signed'(sample_pair[7:0]));
                strip_q = 9'(signed'(sample_pair[15:8]));
            end
            2'd1: begin
                strip_i = 9'(signed'(sample_pair[15:8]));
                strip_q = -9'(signed'(sample_pair[7:0]));
            end
            2'd2: begin
                strip_i = -9'(signed'(sample_pair[7:0]));
                strip_q = -9'(signed'(sample_pair[15:8]));
            end
            default: begin
                strip_i = -9'(signed'(sample_pair[15:8]));
                strip_q = 9'(signed'(sample_pair[7:0]));
            end
        endcase
    end

    // Stream de-rotations behind the reads
    assign rotate_go = (job_state == JOB_RUN) && theta_valid && peak_known
                       && (rotate_count <= LAST_SYMBOL) && (sample_index < return_count);

    always_ff @(posedge clk) begin
        if (job_state == JOB_LOAD) begin
            rotate_count <= 6'd0;
            rotate_angle <= 16'd0;
            strip_quadrant <= cfg_u0q[head_carrier*2 +: 2];
        end else if (rotate_go) begin
            rotate_count <= rotate_count + 6'd1;
            rotate_angle <= rotate_angle - theta;
            strip_quadrant <= strip_quadrant + pattern_shift[1:0];
        end
    end

    // Vector the three sums after the last rotation
    assign vector_go = (job_state == JOB_RUN) && sums_done && (vector_count != 2'd3);

    always_ff @(posedge clk) begin
        if (job_state == JOB_LOAD) begin
            vector_count <= 2'd0;
        end else if (vector_go) begin
            vector_count <= vector_count + 2'd1;
        end
    end

    // Drive the CORDIC
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cordic_in_valid <= 1'b0;
        end else begin
            cordic_in_valid <= ((job_state == JOB_START) && !skip) || rotate_go || vector_go;
        end
    end

    always_ff @(posedge clk) begin
        if (job_state == JOB_START) begin
            cordic_in_rotate <= 1'b0;
            cordic_in_tag <= TAG_THETA;
            cordic_in_x <= 24'(signed'(head_c_i));
            cordic_in_y <= 24'(signed'(head_c_q));
            cordic_in_angle <= 16'd0;
        end else if (rotate_go) begin
            cordic_in_rotate <= 1'b1;
            cordic_in_tag <= rotate_count;
            cordic_in_x <= 24'(strip_i);
            cordic_in_y <= 24'(strip_q);
            cordic_in_angle <= rotate_angle;
        end else if (vector_go) begin
            cordic_in_rotate <= 1'b0;
            cordic_in_tag <= TAG_FIRST_HALF + 6'(vector_count);
            case (vector_count)
                2'd0: begin
                    cordic_in_x <= sum_first_x;
                    cordic_in_y <= sum_first_y;
                end
                2'd1: begin
                    cordic_in_x <= sum_second_x;
                    cordic_in_y <= sum_second_y;
                end
                default: begin
                    cordic_in_x <= sum_whole_x;
                    cordic_in_y <= sum_whole_y;
                end
            endcase
            cordic_in_angle <= 16'd0;
        end
    end

    uwd_cordic #(
        .TAG_WIDTH (6)
    ) u_cordic (
        .clk        (clk),
        .rst_core_n (rst_core_n),
        .in_valid   (cordic_in_valid),
        .in_rotate  (cordic_in_rotate),
        .in_tag     (cordic_in_tag),
        .in_x       (cordic_in_x),
        .in_y       (cordic_in_y),
        .in_angle   (cordic_in_angle),
        .out_valid  (cordic_out_valid),
        .out_rotate (cordic_out_rotate),
        .out_tag    (cordic_out_tag),
        .out_x      (cordic_out_x),
        .out_y      (cordic_out_y),
        .out_angle  (cordic_out_angle)
    );

    // Accumulate the de-rotated symbols
    always_ff @(posedge clk) begin
        if (job_state == JOB_LOAD) begin
            sum_first_x <= 24'sd0;
            sum_first_y <= 24'sd0;
            sum_second_x <= 24'sd0;
            sum_second_y <= 24'sd0;
            sum_whole_x <= 24'sd0;
            sum_whole_y <= 24'sd0;
        end else if (cordic_out_valid && cordic_out_rotate) begin
            sum_whole_x <= sum_whole_x + cordic_out_x;
            sum_whole_y <= sum_whole_y + cordic_out_y;
            if (cordic_out_tag < 6'd16) begin
                sum_first_x <= sum_first_x + cordic_out_x;
                sum_first_y <= sum_first_y + cordic_out_y;
            end
            if (cordic_out_tag > 6'd16) begin
                sum_second_x <= sum_second_x + cordic_out_x;
                sum_second_y <= sum_second_y + cordic_out_y;
            end
        end
    end

    // Collect the angles
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            theta_valid <= 1'b0;
            sums_done <= 1'b0;
            alpha_valid <= 1'b0;
        end else if (job_state == JOB_LOAD) begin
            theta_valid <= 1'b0;
            sums_done <= 1'b0;
            alpha_valid <= 1'b0;
        end else if (cordic_out_valid) begin
            if (cordic_out_rotate && (cordic_out_tag == LAST_SYMBOL)) begin
                sums_done <= 1'b1;
            end
            if (!cordic_out_rotate && (cordic_out_tag == TAG_THETA)) begin
                theta_valid <= 1'b1;
            end
            if (!cordic_out_rotate && (cordic_out_tag == TAG_WHOLE)) begin
                alpha_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cordic_out_valid && !cordic_out_rotate) begin
            case (cordic_out_tag)
                TAG_THETA: theta <= cordic_out_angle;
                TAG_FIRST_HALF: alpha_first <= cordic_out_angle;
                TAG_SECOND_HALF: alpha_second <= cordic_out_angle;
                default: alpha <= cordic_out_angle;
            endcase
        end
    end

    // Refine frequency and phase
    // Build the product with 3855 as 4096 - 256 + 16 - 1 from shifts, in two steps.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            final_step <= 3'd0;
            finals_done <= 1'b0;
        end else if (job_state == JOB_LOAD) begin
            final_step <= 3'd0;
            finals_done <= 1'b0;
        end else if (alpha_valid && !finals_done) begin
            final_step <= final_step + 3'd1;
            finals_done <= (final_step == 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        case (final_step)
            3'd0: begin
                angle_difference <= signed'(alpha_second - alpha_first);
            end
            3'd1: begin
                product_high <= (32'(angle_difference) <<< 12) - (32'(angle_difference) <<< 8);
                product_low <= (32'(angle_difference) <<< 4) - 32'(angle_difference);
            end
            3'd2: begin
                delta <= 16'((product_high + product_low) >>> 16);
            end
            3'd3: begin
                freq_angle <= theta + delta;
                phase_angle <= alpha + {theta[11:0], 4'd0};
            end
            default: begin
            end
        endcase
    end

    // Assemble the descriptor
    // Form the status at the push, because an AXI reset can still abort the entry while it waits
    // for room in the queue, up to the cycle of the push itself.
    assign status = (head_abort || !axi_alive) ? 2'd1 : (uw_lost ? 2'd2 : 2'd0);
    assign measured = (status == 2'd0);
    assign desc_push_valid = (job_state == JOB_HOLD);
    assign desc_push_data = {
        head_carrier,
        status,
        head_sym_peak,
        head_phase ^ head_late,
        measured ? head_frac : 6'd0,
        measured ? freq_angle : 16'd0,
        measured ? phase_angle : 16'd0,
        head_seq
    };

endmodule
