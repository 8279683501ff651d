// Burst-plan gate

module uwd_plan_gate
    import uwd_pkg::*;
(
    input  logic                clk,
    input  logic                rst_core_n,
    input  logic                rst_core_early_n,
    input  logic                rst_axi_n,

    input  logic                strobe_evt,
    input  logic [15:0]         sym_count,

    input  logic [3:0]          win_query_carrier,
    input  logic [15:0]         win_query_symbol,
    output logic                win_open,

    input  logic [31:0]         cfg_inject_mask,
    input  logic                cmd_commit_tgl,
    input  logic                cmd_clear_tgl,
    input  logic                cmd_inject_tgl,

    input  logic                plan_req,
    input  logic                plan_we,
    input  logic [7:0]          plan_addr,
    input  logic [25:0]         plan_wdata,
    output logic                plan_ack,
    output logic [31:0]         plan_rdata,
    output logic                plan_err,

    output logic [15:0]         sec_count,
    output logic [15:0]         ded_count,
    output logic [9:0]          ded_first,
    output logic                active_bank,
    output logic                commit_pending,
    output logic [1:0]          bank_loaded,
    output logic                inject_armed,
    output logic                evt_swap,
    output logic                evt_sec,
    output logic                evt_ded,

    output logic                plan0_req,
    output logic                plan0_we,
    output logic [7:0]          plan0_addr,
    output logic [31:0]         plan0_wdata,
    input  logic [31:0]         plan0_rdata,
    input  logic                plan0_rvalid,

    output logic                plan1_req,
    output logic                plan1_we,
    output logic [7:0]          plan1_addr,
    output logic [31:0]         plan1_wdata,
    input  logic [31:0]         plan1_rdata,
    input  logic                plan1_rvalid
);

    localparam int CARRIERS = NUM_CARRIERS;
    localparam int FIFO_DEPTH = 4;
    localparam int QUERY_STAGE = 7;

    // Command edges
    logic commit_seen;
    logic clear_seen;
    logic inject_seen;
    logic commit_event;
    logic clear_event;
    logic inject_event;

    // Bank control
    logic inactive_bank;
    logic swap;

    // Window access from the registers
    logic axi_start;
    logic axi_accept_write;
    logic axi_accept_read;
    logic axi_refuse;
    logic axi_read_busy;
    logic axi_read_dropped;
    logic [31:0] axi_codeword;
    logic window_write;
    logic window_read;
    logic [7:0] window_addr;
    logic [31:0] window_word;

    // Port arbitration per bank
    logic [1:0] grant_axi_write;
    logic [1:0] grant_writeback;
    logic [1:0] grant_traversal;
    logic [1:0] grant_axi_read;
    logic [1:0] grant_scrub;
    logic [1:0] port_req;
    logic [1:0] port_we;
    logic [1:0][7:0] port_addr;
    logic [1:0][31:0] port_wdata;
    logic [1:0][31:0] port_rdata;
    logic [1:0] port_rvalid;

    // Reads in flight by stage
    logic [1:0][2:0] read_valid;
    logic [1:0][2:0] read_axi;
    logic [1:0][2:0] read_check;
    logic [1:0][2:0] read_deliver;
    logic [1:0][2:0][7:0] read_addr;
    logic [1:0] issue_valid;
    logic [1:0] read_return;
    logic [1:0] axi_return;

    // Decoded read results
    logic [1:0][25:0] decoded_data;
    logic [1:0] decoded_single;
    logic [1:0] decoded_double;
    logic [1:0][4:0] decoded_bit;
    logic [1:0] result_valid;
    logic [1:0] result_check;
    logic [1:0] result_deliver;
    logic [1:0][7:0] result_addr;
    logic [1:0][31:0] result_word;
    logic [1:0] result_single;
    logic [1:0] result_double;
    logic [1:0][4:0] result_bit;
    logic [1:0] result_seen;
    logic [1:0][31:0] result_fixed;
    logic [1:0] result_live;

    // Error accounting
    logic [1:0] writeback_pending;
    logic [1:0][7:0] writeback_addr;
    logic [1:0][31:0] writeback_word;
    logic [1:0] sec_hit;
    logic [1:0] ded_hit;
    logic [1:0] sec_found;
    logic [1:0] ded_found;
    logic [1:0][7:0] ded_found_addr;
    logic [1:0][PLAN_WORDS-1:0] ded_seen;
    logic [16:0] sec_sum;
    logic [16:0] ded_sum;
    logic [1:0][7:0] scrub_addr;

    // Traversal
    logic [8:0] traversal_addr;
    logic traversal_done;
    logic traversal_want;
    logic [2:0] traversal_credit;
    logic [1:0] deliver;
    logic traversal_valid;
    logic [25:0] traversal_data;
    logic traversal_double;
    logic delivered;
    logic traversal_drop;
    logic traversal_push;
    logic traversal_stop;
    logic [3:0] push_carrier;
    logic [14:0] push_start;
    logic [6:0] push_length;
    logic [15:0] push_end;

    // Descriptor queue ahead of the window slots
    logic [FIFO_DEPTH-1:0][3:0] fifo_carrier;
    logic [FIFO_DEPTH-1:0][14:0] fifo_start;
    logic [FIFO_DEPTH-1:0][15:0] fifo_end;
    logic [2:0] fifo_count;
    logic [2:0] push_index;
    logic [3:0] head_carrier;
    logic head_free_0;
    logic head_free_1;
    logic head_tested;
    logic [CARRIERS-1:0][1:0] load_select;
    logic [14:0] load_start;
    logic [15:0] load_end;
    logic fifo_pop;

    // Window slots, two per carrier
    logic [2:0] expire_count;
    logic slot_expire;
    logic slot_hold;
    logic [CARRIERS-1:0][1:0] slot_valid;
    logic [CARRIERS-1:0][1:0][14:0] slot_start;
    logic [CARRIERS-1:0][1:0][15:0] slot_end;
    logic [3:0] query_index;
    logic query_hit;

    // Detect command toggles
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            commit_seen <= 1'b0;
            clear_seen <= 1'b0;
            inject_seen <= 1'b0;
        end else begin
            commit_seen <= cmd_commit_tgl;
            clear_seen <= cmd_clear_tgl;
            inject_seen <= cmd_inject_tgl;
        end
    end

    assign commit_event = cmd_commit_tgl ^ commit_seen;
    assign clear_event = cmd_clear_tgl ^ clear_seen;
    assign inject_event = cmd_inject_tgl ^ inject_seen;

    // Swap banks at the strobe after a commit
    assign inactive_bank = ~active_bank;
    assign swap = strobe_evt && commit_pending;

    // Keep bank state through a core reset
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            active_bank <= 1'b0;
            commit_pending <= 1'b0;
            bank_loaded <= 2'b00;
            inject_armed <= 1'b0;
        end else begin
            if (swap) begin
                active_bank <= ~active_bank;
            end

            // A second commit while one is pending is ignored, so one strobe swaps once.
            if (commit_event && !commit_pending) begin
                commit_pending <= 1'b1;
                bank_loaded[inactive_bank] <= 1'b1;
            end else if (swap) begin
                commit_pending <= 1'b0;
            end

            if (inject_event) begin
                inject_armed <= 1'b1;
            end else if (|grant_axi_write) begin
                inject_armed <= 1'b0;
            end
        end
    end

    // Accept a window request
    // The request comes from an axi_clk register and is registered here before it reaches the
    // bank ports, so the encoder and the port arbitration sit in separate cycles.
    assign axi_start = plan_req && !plan_ack && !window_write && !window_read && !axi_read_busy
                       && rst_core_early_n;
    assign axi_accept_write = axi_start && plan_we && !commit_pending;
    assign axi_refuse = axi_start && plan_we && commit_pending;
    assign axi_accept_read = axi_start && !plan_we;

    // Encode the window write
    uwd_hsiao_enc u_encode (
        .data     (plan_wdata),
        .codeword (axi_codeword)
    );

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            window_write <= 1'b0;
            window_read <= 1'b0;
        end else begin
            window_write <= axi_accept_write;
            if (axi_accept_read) begin
                window_read <= 1'b1;
            end else if (|grant_axi_read) begin
                window_read <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (axi_start) begin
            window_addr <= plan_addr;
            window_word <= inject_armed ? (axi_codeword ^ cfg_inject_mask) : axi_codeword;
        end
    end

    // Arbitrate each bank port
    // Every request, the write enables included, is held off while rst_core_early_n is low,
    // so no write reaches a macro in the cycle in which the core reset takes effect.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            grant_axi_write[b] = rst_core_early_n && window_write && (inactive_bank == 1'(b));
            grant_writeback[b] = rst_core_early_n && writeback_pending[b] && !grant_axi_write[b];
            grant_traversal[b] = traversal_want && (active_bank == 1'(b)) && !grant_axi_write[b]
                                 && !grant_writeback[b];
            grant_axi_read[b] = rst_core_early_n && window_read && (inactive_bank == 1'(b))
                                && !grant_axi_write[b] && !grant_writeback[b] && !grant_traversal[b];
            grant_scrub[b] = rst_core_early_n && bank_loaded[b] && !grant_axi_write[b]
                             && !grant_writeback[b] && !grant_traversal[b] && !grant_axi_read[b];

            port_we[b] = (grant_axi_write[b] || grant_writeback[b]) && rst_core_early_n;
            port_req[b] = port_we[b] || grant_traversal[b] || grant_axi_read[b] || grant_scrub[b];
            issue_valid[b] = grant_traversal[b] || grant_axi_read[b] || grant_scrub[b];

            if (grant_axi_write[b] || grant_axi_read[b]) begin
                port_addr[b] = window_addr;
            end else if (grant_writeback[b]) begin
                port_addr[b] = writeback_addr[b];
            end else if (grant_traversal[b]) begin
                port_addr[b] = traversal_addr[7:0];
            end else begin
                port_addr[b] = scrub_addr[b];
            end

            port_wdata[b] = grant_axi_write[b] ? window_word : writeback_word[b];
        end
    end

    // Drive the bank wrappers
    assign plan0_req = port_req[0];
    assign plan0_we = port_we[0];
    assign plan0_addr = port_addr[0];
    assign plan0_wdata = port_wdata[0];
    assign plan1_req = port_req[1];
    assign plan1_we = port_we[1];
    assign plan1_addr = port_addr[1];
    assign plan1_wdata = port_wdata[1];
    assign port_rdata[0] = plan0_rdata;
    assign port_rdata[1] = plan1_rdata;
    assign port_rvalid[0] = plan0_rvalid;
    assign port_rvalid[1] = plan1_rvalid;

    // Track reads in flight
    // A read loses its check bit when its word is written (window write or write-back) or
    // the banks swap, because its data is then stale and must not be counted or written back.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_valid <= '0;
            read_axi <= '0;
            read_check <= '0;
            read_deliver <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                read_valid[b][0] <= issue_valid[b];
                read_axi[b][0] <= grant_axi_read[b];
                read_check[b][0] <= (grant_traversal[b] || grant_scrub[b]) && !swap;
                read_deliver[b][0] <= grant_traversal[b] && !strobe_evt;
                for (int s = 1; s < 3; s++) begin
                    read_valid[b][s] <= read_valid[b][s-1];
                    read_axi[b][s] <= read_axi[b][s-1];
                    read_check[b][s] <= read_check[b][s-1] && !stale(b, read_addr[b][s-1]);
                    read_deliver[b][s] <= read_deliver[b][s-1] && !strobe_evt;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            read_addr[b][0] <= port_addr[b];
            read_addr[b][1] <= read_addr[b][0];
            read_addr[b][2] <= read_addr[b][1];
        end
    end

    function automatic logic stale(input int bank, input logic [7:0] addr);
        stale = swap
                || (grant_axi_write[bank] && (window_addr == addr))
                || (grant_writeback[bank] && (writeback_addr[bank] == addr));
    endfunction

    // Decode returning words
    uwd_hsiao_dec u_decode0 (
        .codeword     (plan0_rdata),
        .data         (decoded_data[0]),
        .single_error (decoded_single[0]),
        .double_error (decoded_double[0]),
        .error_bit    (decoded_bit[0])
    );

    uwd_hsiao_dec u_decode1 (
        .codeword     (plan1_rdata),
        .data         (decoded_data[1]),
        .single_error (decoded_single[1]),
        .double_error (decoded_double[1]),
        .error_bit    (decoded_bit[1])
    );

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            read_return[b] = read_valid[b][2] && port_rvalid[b];
            axi_return[b] = read_return[b] && read_axi[b][2];
        end
    end

    // Register read results
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            result_valid <= '0;
            result_check <= '0;
            result_deliver <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                result_valid[b] <= read_return[b] && !read_axi[b][2];
                result_check[b] <= read_check[b][2] && !stale(b, read_addr[b][2]);
                result_deliver[b] <= read_deliver[b][2] && !strobe_evt;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            result_addr[b] <= read_addr[b][2];
            result_word[b] <= {port_rdata[b][31:26], decoded_data[b]};
            result_single[b] <= decoded_single[b];
            result_double[b] <= decoded_double[b];
            result_bit[b] <= decoded_bit[b];
        end
    end

    // Look up the double-error mark a cycle early
    // The bitmap is read a cycle ahead and written a cycle behind the judging stage, to keep the
    // 256-way mux and decoder out of it. Marks from the two results ahead are forwarded, and a
    // clear in this cycle wins.
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            result_seen[b] <= !clear_event
                              && (ded_seen[b][read_addr[b][2]]
                                  || (ded_hit[b] && (result_addr[b] == read_addr[b][2]))
                                  || (ded_found[b] && (ded_found_addr[b] == read_addr[b][2])));
        end
    end

    // Judge each result
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            result_fixed[b] = result_word[b];
            if (result_single[b] && (result_bit[b] >= 5'd26)) begin
                result_fixed[b][result_bit[b]] = ~result_word[b][result_bit[b]];
            end
            result_live[b] = result_valid[b] && result_check[b] && !stale(b, result_addr[b]);
            sec_hit[b] = result_live[b] && result_single[b]
                         && (!writeback_pending[b] || grant_writeback[b]);
            ded_hit[b] = result_live[b] && result_double[b] && !result_seen[b];
            deliver[b] = result_valid[b] && result_deliver[b] && !strobe_evt;
        end
    end

    // Hold one write-back per bank
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            writeback_pending <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (swap) begin
                    writeback_pending[b] <= 1'b0;
                end else if (sec_hit[b]) begin
                    writeback_pending[b] <= 1'b1;
                end else if (grant_writeback[b]) begin
                    writeback_pending[b] <= 1'b0;
                end else if (grant_axi_write[b] && (window_addr == writeback_addr[b])) begin
                    writeback_pending[b] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (sec_hit[b]) begin
                writeback_addr[b] <= result_addr[b];
                writeback_word[b] <= result_fixed[b];
            end
        end
    end

    // Advance scrub pointers
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            scrub_addr <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (grant_scrub[b]) begin
                    scrub_addr[b] <= scrub_addr[b] + 8'd1;
                end
            end
        end
    end

    // Mark words with a counted double error
    // The mark lands a cycle after the count, so a window write in that cycle, which came after
    // the read, clears it again.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ded_seen <= '0;
        end else if (clear_event) begin
            ded_seen <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (ded_found[b]) begin
                    ded_seen[b][ded_found_addr[b]] <= 1'b1;
                end
                if (grant_axi_write[b]) begin
                    ded_seen[b][window_addr] <= 1'b0;
                end
            end
        end
    end

    // Register found errors
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sec_found <= '0;
            ded_found <= '0;
        end else begin
            sec_found <= sec_hit;
            ded_found <= ded_hit;
        end
    end

    always_ff @(posedge clk) begin
        ded_found_addr <= result_addr;
    end

    // Count errors
    assign sec_sum = {1'b0, sec_count} + 17'(sec_found[0]) + 17'(sec_found[1]);
    assign ded_sum = {1'b0, ded_count} + 17'(ded_found[0]) + 17'(ded_found[1]);

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sec_count <= '0;
            ded_count <= '0;
            ded_first <= '0;
        end else if (clear_event) begin
            sec_count <= '0;
            ded_count <= '0;
            ded_first <= '0;
        end else begin
            sec_count <= sec_sum[16] ? 16'hFFFF : sec_sum[15:0];
            ded_count <= ded_sum[16] ? 16'hFFFF : ded_sum[15:0];
            if (!ded_first[9] && ded_found[0]) begin
                ded_first <= {1'b1, 1'b0, ded_found_addr[0]};
            end else if (!ded_first[9] && ded_found[1]) begin
                ded_first <= {1'b1, 1'b1, ded_found_addr[1]};
            end
        end
    end

    // Raise status events
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            evt_swap <= 1'b0;
            evt_sec <= 1'b0;
            evt_ded <= 1'b0;
        end else begin
            evt_swap <= swap;
            evt_sec <= |sec_found;
            evt_ded <= |ded_found;
        end
    end

    // Answer window requests
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            plan_ack <= 1'b0;
            plan_err <= 1'b0;
            axi_read_busy <= 1'b0;
            axi_read_dropped <= 1'b0;
        end else begin
            if (plan_ack && !plan_req) begin
                plan_ack <= 1'b0;
            end else if (|grant_axi_write || axi_refuse) begin
                plan_ack <= 1'b1;
                plan_err <= axi_refuse;
            end else if (|axi_return && plan_req && !axi_read_dropped) begin
                plan_ack <= 1'b1;
                plan_err <= 1'b0;
            end

            if (|grant_axi_read) begin
                axi_read_busy <= 1'b1;
            end else if (|axi_return) begin
                axi_read_busy <= 1'b0;
            end

            // A read whose request fell while it was in flight (AXI reset) returns no acknowledge,
            // so its data cannot answer the next request.
            if (|axi_return) begin
                axi_read_dropped <= 1'b0;
            end else if ((window_read || axi_read_busy) && !plan_req) begin
                axi_read_dropped <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (axi_return[0]) begin
            plan_rdata <= plan0_rdata;
        end else if (axi_return[1]) begin
            plan_rdata <= plan1_rdata;
        end
    end

    // Pick the traversal result
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            traversal_valid <= 1'b0;
        end else begin
            traversal_valid <= |deliver;
        end
    end

    always_ff @(posedge clk) begin
        traversal_data <= deliver[1] ? result_fixed[1][25:0] : result_fixed[0][25:0];
        traversal_double <= deliver[1] ? result_double[1] : result_double[0];
    end

    assign delivered = traversal_valid && !strobe_evt;

    // Skip double errors and foreign carriers, stop at an invalid descriptor
    assign traversal_stop = delivered && !traversal_done && !traversal_double && !traversal_data[25];
    assign traversal_drop = delivered && (traversal_done || traversal_double || !traversal_data[25]
                                          || (traversal_data[24:21] >= 4'(CARRIERS)));
    assign traversal_push = delivered && !traversal_drop;

    // Form the window bounds
    assign push_carrier = traversal_data[24:21];
    assign push_start = traversal_data[20:6];
    assign push_length = (traversal_data[5:0] == 6'd0) ? 7'd64 : {1'b0, traversal_data[5:0]};
    assign push_end = {1'b0, push_start} + 16'(push_length);

    // Issue traversal reads
    // Reads are limited to the queue depth, so every result in flight has a place to land.
    assign traversal_want = !traversal_done && !traversal_addr[8] && bank_loaded[active_bank]
                            && (traversal_credit < 3'(FIFO_DEPTH));

    // Restart the traversal at each strobe
    // After a core reset the traversal waits for the first strobe, because sym_count is not
    // aligned to a superframe before it.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            traversal_addr <= '0;
            traversal_done <= 1'b1;
            traversal_credit <= '0;
        end else if (strobe_evt) begin
            traversal_addr <= '0;
            traversal_done <= 1'b0;
            traversal_credit <= '0;
        end else begin
            if (|grant_traversal) begin
                traversal_addr <= traversal_addr + 9'd1;
            end
            if (traversal_stop) begin
                traversal_done <= 1'b1;
            end
            traversal_credit <= traversal_credit + 3'(|grant_traversal) - 3'(traversal_drop)
                                - 3'(fifo_pop);
        end
    end

    // Queue descriptors, head in entry 0
    assign push_index = fifo_pop ? (fifo_count - 3'd1) : fifo_count;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fifo_count <= '0;
        end else if (strobe_evt) begin
            fifo_count <= '0;
        end else begin
            fifo_count <= fifo_count + 3'(traversal_push) - 3'(fifo_pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            if (traversal_push && (push_index == 3'(i))) begin
                fifo_carrier[i] <= push_carrier;
                fifo_start[i] <= push_start;
                fifo_end[i] <= push_end;
            end else if (fifo_pop && (i < FIFO_DEPTH - 1)) begin
                fifo_carrier[i] <= fifo_carrier[i + 1];
                fifo_start[i] <= fifo_start[i + 1];
                fifo_end[i] <= fifo_end[i + 1];
            end
        end
    end

    // Find a free slot for the head
    // A slot is free one symbol after its window closes, to cover samples still in the pipeline.
    // The test is registered with the slot it picks, and the pop follows a cycle later. Slots
    // change only by a pop or by the clear after a strobe. A pop makes the head test again, and
    // no head is tested from the strobe until the clear, so the registered choice is never stale.
    assign head_carrier = fifo_carrier[0];
    assign head_free_0 = !slot_valid[head_carrier][0] || (sym_count > slot_end[head_carrier][0]);
    assign head_free_1 = !slot_valid[head_carrier][1] || (sym_count > slot_end[head_carrier][1]);

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_tested <= 1'b0;
        end else begin
            head_tested <= (fifo_count != 3'd0) && !fifo_pop && !slot_hold;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CARRIERS; c++) begin
            load_select[c][0] <= (head_carrier == 4'(c)) && head_free_0;
            load_select[c][1] <= (head_carrier == 4'(c)) && !head_free_0 && head_free_1;
        end
        load_start <= fifo_start[0];
        load_end <= fifo_end[0];
    end

    assign fifo_pop = head_tested && (|load_select) && !strobe_evt;

    // Expire the old superframe's slots
    // A sample reaches the window query QUERY_STAGE cycles after the intake accepts it, on a path
    // without enables, so the last sample before a strobe is queried in cycle QUERY_STAGE - 1 after
    // it. The slots are cleared at the end of that cycle, and no head is tested until then, so every
    // query sees only the windows of its own sample's superframe.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            expire_count <= '0;
        end else if (strobe_evt) begin
            expire_count <= 3'(QUERY_STAGE - 1);
        end else if (expire_count != 3'd0) begin
            expire_count <= expire_count - 3'd1;
        end
    end

    assign slot_expire = (expire_count == 3'd1);
    assign slot_hold = strobe_evt || (expire_count != 3'd0);

    // Load window slots
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slot_valid <= '0;
        end else if (slot_expire) begin
            slot_valid <= '0;
        end else if (fifo_pop) begin
            slot_valid <= slot_valid | load_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CARRIERS; c++) begin
            for (int k = 0; k < 2; k++) begin
                if (fifo_pop && load_select[c][k]) begin
                    slot_start[c][k] <= load_start;
                    slot_end[c][k] <= load_end;
                end
            end
        end
    end

    // Answer the window query
    assign query_index = (win_query_carrier < 4'(CARRIERS)) ? win_query_carrier : 4'd0;

    always_comb begin
        query_hit = 1'b0;
        for (int k = 0; k < 2; k++) begin
            if (slot_valid[query_index][k]
                && ({1'b0, slot_start[query_index][k]} <= win_query_symbol)
                && (win_query_symbol < slot_end[query_index][k])) begin
                query_hit = 1'b1;
            end
        end
        if (win_query_carrier >= 4'(CARRIERS)) begin
            query_hit = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            win_open <= 1'b0;
        end else begin
            win_open <= query_hit;
        end
    end

endmodule
