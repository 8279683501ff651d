// Sample intake

module uwd_intake
    import uwd_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          rst_axi_n,

    input  logic                          smp_valid,
    output logic                          smp_ready,
    input  logic [SAMPLE_WIDTH-1:0]       smp_i,
    input  logic [SAMPLE_WIDTH-1:0]       smp_q,
    input  logic [CARRIER_BITS-1:0]       smp_carrier,
    input  logic                          sf_strobe,

    output logic                          strobe_seen,
    output logic [15:0]                   sym_count,

    output logic                          smp_acc_valid,
    output logic [CARRIER_BITS-1:0]       smp_acc_carrier,
    output logic [SAMPLE_WIDTH-1:0]       smp_acc_i,
    output logic [SAMPLE_WIDTH-1:0]       smp_acc_q,
    output logic [15:0]                   smp_acc_sym_count,
    output logic                          smp_acc_phase,
    output logic [15:0]                   smp_acc_word,
    output logic                          smp_acc_first_symbol,
    output logic                          smp_acc_line_full,
    output logic                          smp_acc_refilled,

    output logic                          hist_wr_valid,
    output logic [1:0]                    hist_wr_macro,
    output logic [HISTORY_ADDR_BITS-1:0]  hist_wr_addr,
    output logic [31:0]                   hist_wr_data,

    input  logic                          cmd_clear_tgl,
    input  logic                          cmd_clear_seq_tgl,
    output logic [15:0]                   seq_err_count,
    output logic                          seq_error,
    output logic                          evt_seq
);

    localparam int LAST_TAG = NUM_CARRIERS - 1;
    localparam int LAST_POSITION = SYMBOL_SPAN - 1;
    localparam int REFILL_DONE = REFILL_SAMPLES - 1;
    localparam int LINE_FULL = DELAY_STAGES - 1;
    localparam int LAST_INDEX = HISTORY_DEPTH - 1;

    logic                      in_valid;
    logic [CARRIER_BITS-1:0]   in_carrier;
    logic [SAMPLE_WIDTH-1:0]   in_i;
    logic [SAMPLE_WIDTH-1:0]   in_q;
    logic                      in_strobe;

    logic                      aligned;
    logic [CARRIER_BITS-1:0]   expected_tag;
    logic                      phase_q;
    logic [15:0]               word_q;
    logic [REFILL_BITS-1:0]    refill_count;
    logic [POSITION_BITS-1:0]  frame_position;
    logic [15:0]               sym_count_q;

    logic                      tag_match;
    logic                      realign;
    logic                      accept;
    logic                      sequence_fault;
    logic [REFILL_BITS-1:0]    current_refill;
    logic [POSITION_BITS-1:0]  current_frame_position;
    logic [15:0]               current_sym_count;
    logic                      last_tag;

    logic [15:0]               pair_buffer [NUM_CARRIERS];
    logic [HISTORY_INDEX_BITS-1:0] current_index;
    logic [HISTORY_ADDR_BITS-1:0]  slot_base;

    logic                          write1_valid;
    logic [1:0]                    write1_macro;
    logic [HISTORY_ADDR_BITS-1:0]  write1_addr;
    logic [31:0]                   write1_data;

    logic                      clear_seen;
    logic                      clear_seq_seen;
    logic                      clear_counters;
    logic                      clear_sequence;

    // Drive ready from a register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= 1'b1;
        end
    end

    // Register the stream inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_strobe <= 1'b0;
        end else begin
            in_valid <= smp_valid & smp_ready;
            in_strobe <= sf_strobe;
        end
    end

    always_ff @(posedge clk) begin
        in_carrier <= smp_carrier;
        in_i <= smp_i;
        in_q <= smp_q;
    end

    assign strobe_seen = in_strobe;
    assign sym_count = sym_count_q;

    // Check the carrier sequence
    assign tag_match = (in_carrier == expected_tag);
    assign realign = in_valid & ~aligned & (in_carrier == '0);
    assign sequence_fault = in_valid & aligned & ~tag_match;
    assign accept = in_valid & (aligned ? tag_match : (in_carrier == '0));
    assign last_tag = (in_carrier == CARRIER_BITS'(LAST_TAG));

    // Restart the refill on re-alignment
    assign current_refill = realign ? '0 : refill_count;

    // Restart the superframe count on the strobe
    assign current_frame_position = in_strobe ? '0 : frame_position;
    assign current_sym_count = in_strobe ? '0 : sym_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            expected_tag <= '0;
            phase_q <= 1'b0;
            word_q <= '0;
            refill_count <= '0;
        end else if (sequence_fault) begin
            // Keep the word index running across the re-alignment, and step past a word that the
            // broken odd round has written for some carriers, so that no word owed to a pending
            // detection is written again.
            aligned <= 1'b0;
            expected_tag <= '0;
            phase_q <= 1'b0;
            word_q <= word_q + {15'd0, phase_q};
        end else if (accept) begin
            aligned <= 1'b1;
            expected_tag <= last_tag ? '0 : in_carrier + 1'b1;
            phase_q <= phase_q ^ last_tag;
            word_q <= word_q + {15'd0, phase_q & last_tag};
            if (current_refill != REFILL_BITS'(REFILL_DONE)) begin
                refill_count <= current_refill + 1'b1;
            end else begin
                refill_count <= current_refill;
            end
        end
    end

    // Count superframe symbols
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_position <= '0;
            sym_count_q <= '0;
        end else if (accept) begin
            if (current_frame_position == POSITION_BITS'(LAST_POSITION)) begin
                frame_position <= '0;
                sym_count_q <= current_sym_count + 1'b1;
            end else begin
                frame_position <= current_frame_position + 1'b1;
                sym_count_q <= current_sym_count;
            end
        end else if (in_strobe) begin
            frame_position <= '0;
            sym_count_q <= '0;
        end
    end

    // Hand the accepted sample on
    assign smp_acc_valid = accept;
    assign smp_acc_carrier = in_carrier;
    assign smp_acc_i = in_i;
    assign smp_acc_q = in_q;
    assign smp_acc_sym_count = current_sym_count;
    assign smp_acc_phase = phase_q;
    assign smp_acc_word = word_q;
    assign smp_acc_first_symbol = (current_refill < REFILL_BITS'(SYMBOL_SPAN));
    assign smp_acc_line_full = (current_refill >= REFILL_BITS'(LINE_FULL));
    assign smp_acc_refilled = (current_refill == REFILL_BITS'(REFILL_DONE));

    // Hold each carrier's even sample until its pair arrives
    always_ff @(posedge clk) begin
        if (accept) begin
            pair_buffer[0] <= {in_q, in_i};
            for (int n = 1; n < NUM_CARRIERS; n++) begin
                pair_buffer[n] <= pair_buffer[n-1];
            end
        end
    end

    // Find the word index within the carrier's slot
    if (HISTORY_DEPTH == 256) begin : g_index_from_word
        assign current_index = word_q[7:0];
    end else begin : g_index_counter
        logic [HISTORY_INDEX_BITS-1:0] index_q;

        // Follow the word index modulo the depth, including its 16-bit wrap.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                index_q <= '0;
            end else if (phase_q && ((accept && last_tag) || sequence_fault)) begin
                if (word_q == 16'hFFFF || index_q == HISTORY_INDEX_BITS'(LAST_INDEX)) begin
                    index_q <= '0;
                end else begin
                    index_q <= index_q + 1'b1;
                end
            end
        end

        assign current_index = index_q;
    end

    assign slot_base = HISTORY_ADDR_BITS'(in_carrier[CARRIER_BITS-1:2]) * HISTORY_ADDR_BITS'(HISTORY_DEPTH);

    // Form the history write on the odd sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1_valid <= 1'b0;
            hist_wr_valid <= 1'b0;
        end else begin
            write1_valid <= accept & phase_q;
            hist_wr_valid <= write1_valid;
        end
    end

    // Carry the write east in two stages
    always_ff @(posedge clk) begin
        write1_macro <= in_carrier[1:0];
        write1_addr <= slot_base + HISTORY_ADDR_BITS'(current_index);
        write1_data <= {in_q, in_i, pair_buffer[NUM_CARRIERS-1]};
        hist_wr_macro <= write1_macro;
        hist_wr_addr <= write1_addr;
        hist_wr_data <= write1_data;
    end

    // Detect the clear commands. The edge detectors follow the AXI domain's reset, which also
    // returns the toggles to 0, so neither reset alone can create a command edge.
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            clear_seen <= 1'b0;
            clear_seq_seen <= 1'b0;
        end else begin
            clear_seen <= cmd_clear_tgl;
            clear_seq_seen <= cmd_clear_seq_tgl;
        end
    end

    assign clear_counters = clear_seen ^ cmd_clear_tgl;
    assign clear_sequence = clear_seq_seen ^ cmd_clear_seq_tgl;

    // Count sequence errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_err_count <= '0;
        end else if (clear_counters) begin
            seq_err_count <= '0;
        end else if (sequence_fault && seq_err_count != 16'hFFFF) begin
            seq_err_count <= seq_err_count + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_error <= 1'b0;
            evt_seq <= 1'b0;
        end else begin
            evt_seq <= sequence_fault;
            if (sequence_fault) begin
                seq_error <= 1'b1;
            end else if (clear_sequence) begin
                seq_error <= 1'b0;
            end
        end
    end

endmodule
