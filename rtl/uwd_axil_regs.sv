// AXI4-Lite register file

module uwd_axil_regs
    import uwd_pkg::*;
(
    input  logic                        axi_clk,
    input  logic                        clk,
    input  logic                        rst_axi_n,
    input  logic                        rst_core_n,

    input  logic                        s_axil_awvalid,
    output logic                        s_axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]                 s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                        s_axil_wvalid,
    output logic                        s_axil_wready,
    input  logic [31:0]                 s_axil_wdata,
    input  logic [3:0]                  s_axil_wstrb,
    output logic                        s_axil_bvalid,
    input  logic                        s_axil_bready,
    output logic [1:0]                  s_axil_bresp,
    input  logic                        s_axil_arvalid,
    output logic                        s_axil_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]                 s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                        s_axil_rvalid,
    input  logic                        s_axil_rready,
    output logic [31:0]                 s_axil_rdata,
    output logic [1:0]                  s_axil_rresp,
    output logic                        irq,

    output logic                        cfg_det_enable,
    output logic                        cfg_window_bypass,
    output logic [NUM_CARRIERS*64-1:0]  cfg_pattern,
    output logic [NUM_CARRIERS*2-1:0]   cfg_u0q,
    output logic [NUM_CARRIERS*8-1:0]   cfg_threshold,
    output logic [NUM_CARRIERS*4-1:0]   cfg_shift,
    output logic [NUM_CARRIERS-1:0]     cfg_carrier_enable,
    output logic [NUM_CARRIERS*16-1:0]  cfg_floor,
    output logic [31:0]                 cfg_inject_mask,
    output logic                        cmd_commit_tgl,
    output logic                        cmd_clear_tgl,
    output logic                        cmd_clear_seq_tgl,
    output logic                        cmd_inject_tgl,

    output logic                        plan_req,
    output logic                        plan_we,
    output logic [7:0]                  plan_addr,
    output logic [25:0]                 plan_wdata,
    input  logic                        plan_ack,
    input  logic [31:0]                 plan_rdata,
    input  logic                        plan_err,

    output logic                        outq_req,
    output logic [7:0]                  outq_addr,
    input  logic                        outq_ack,
    input  logic [31:0]                 outq_rdata,

    input  logic                        active_bank,
    input  logic                        commit_pending,
    input  logic [1:0]                  bank_loaded,
    input  logic                        inject_armed,
    input  logic                        seq_error,
    input  logic [15:0]                 sec_count,
    input  logic [15:0]                 ded_count,
    input  logic [9:0]                  ded_first,
    input  logic [15:0]                 seq_err_count,
    input  logic [15:0]                 det_count,
    input  logic [15:0]                 det_overrun,
    input  logic [15:0]                 queue_full_count,
    input  logic [7:0]                  queue_level,

    input  logic                        evt_swap,
    input  logic                        evt_sec,
    input  logic                        evt_ded,
    input  logic                        evt_seq,
    input  logic                        evt_overrun,
    input  logic                        evt_qfull
);

    localparam int CARRIERS = NUM_CARRIERS;
    localparam logic [31:0] ID_VALUE = 32'h5557_4401;
    localparam logic [8:0] DEPTH_VALUE = 9'(HISTORY_DEPTH);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // Address regions
    localparam logic [1:0] REGION_REGS = 2'd0;
    localparam logic [1:0] REGION_PLAN = 2'd1;
    localparam logic [1:0] REGION_QUEUE = 2'd2;

    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_PLAN,
        WRITE_RESPONSE
    } write_state_t;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_PLAN,
        READ_QUEUE,
        READ_RESPONSE
    } read_state_t;

    write_state_t write_state;
    read_state_t read_state;

    // Captured write and read requests
    logic aw_held;
    logic [9:0] aw_word;
    logic w_held;
    logic [31:0] w_data;
    logic [3:0] w_strobe;
    logic ar_held;
    logic [9:0] ar_word;
    logic write_go;
    logic read_go;
    logic write_finish;
    logic read_finish;

    // Register storage
    logic [5:0] irq_enable;
    logic [5:0] irq_w1c_tgl;
    logic [5:0] irq_w1c_seen;
    logic [5:0] irq_w1c_event;
    logic [5:0] irq_status;
    logic [5:0] irq_events;
    logic axi_reset_hold;
    logic [CARRIERS-1:0][31:0] pattern_lo;
    logic [CARRIERS-1:0][31:0] pattern_hi;
    logic [CARRIERS-1:0][15:0] power_floor;
    logic [CARRIERS-1:0][7:0] threshold;
    logic [CARRIERS-1:0][3:0] shift;
    logic [CARRIERS-1:0][1:0] u0q;
    logic [CARRIERS-1:0] carrier_enable;
    logic core_in_reset;
    logic [31:0] register_value;

    // Window port
    logic plan_owner_read;
    logic plan_write_wait;
    logic plan_read_wait;

    assign core_in_reset = ~rst_core_n;

    // Export configuration
    always_comb begin
        for (int c = 0; c < CARRIERS; c++) begin
            cfg_pattern[c*64 +: 32] = pattern_lo[c];
            cfg_pattern[c*64+32 +: 32] = pattern_hi[c];
            cfg_u0q[c*2 +: 2] = u0q[c];
            cfg_threshold[c*8 +: 8] = threshold[c];
            cfg_shift[c*4 +: 4] = shift[c];
            cfg_floor[c*16 +: 16] = power_floor[c];
        end
    end

    assign cfg_carrier_enable = carrier_enable;

    // Accept address and data
    assign write_go = (write_state == WRITE_IDLE) && aw_held && w_held;
    assign read_go = (read_state == READ_IDLE) && ar_held;
    assign write_finish = s_axil_bvalid && s_axil_bready;
    assign read_finish = s_axil_rvalid && s_axil_rready;

    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                aw_held <= 1'b1;
                s_axil_awready <= 1'b0;
            end else if (write_finish) begin
                aw_held <= 1'b0;
                s_axil_awready <= 1'b1;
            end else begin
                s_axil_awready <= !aw_held;
            end

            if (s_axil_wvalid && s_axil_wready) begin
                w_held <= 1'b1;
                s_axil_wready <= 1'b0;
            end else if (write_finish) begin
                w_held <= 1'b0;
                s_axil_wready <= 1'b1;
            end else begin
                s_axil_wready <= !w_held;
            end

            if (s_axil_arvalid && s_axil_arready) begin
                ar_held <= 1'b1;
                s_axil_arready <= 1'b0;
            end else if (read_finish) begin
                ar_held <= 1'b0;
                s_axil_arready <= 1'b1;
            end else begin
                s_axil_arready <= !ar_held;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (s_axil_awvalid && s_axil_awready) begin
            aw_word <= s_axil_awaddr[11:2];
        end
        if (s_axil_wvalid && s_axil_wready) begin
            w_data <= s_axil_wdata;
            w_strobe <= s_axil_wstrb;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            ar_word <= s_axil_araddr[11:2];
        end
    end

    // Write registers
    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            cfg_det_enable <= 1'b0;
            cfg_window_bypass <= 1'b0;
            irq_enable <= '0;
            cfg_inject_mask <= '0;
            pattern_lo <= '0;
            pattern_hi <= '0;
            power_floor <= '0;
            threshold <= '0;
            shift <= '0;
            u0q <= '0;
            carrier_enable <= '0;
            cmd_commit_tgl <= 1'b0;
            cmd_clear_tgl <= 1'b0;
            cmd_clear_seq_tgl <= 1'b0;
            cmd_inject_tgl <= 1'b0;
            irq_w1c_tgl <= '0;
        end else if (write_go && (aw_word[9:8] == REGION_REGS)) begin
            case (aw_word[7:0])
                8'h02: begin
                    if (w_strobe[0]) begin
                        cfg_det_enable <= w_data[0];
                        cfg_window_bypass <= w_data[1];
                    end
                end
                8'h04: begin
                    if (w_strobe[0]) begin
                        cmd_commit_tgl <= cmd_commit_tgl ^ w_data[0];
                        cmd_clear_tgl <= cmd_clear_tgl ^ w_data[1];
                        cmd_clear_seq_tgl <= cmd_clear_seq_tgl ^ w_data[2];
                        cmd_inject_tgl <= cmd_inject_tgl ^ w_data[3];
                    end
                end
                8'h05: begin
                    if (w_strobe[0]) begin
                        irq_w1c_tgl <= irq_w1c_tgl ^ w_data[5:0];
                    end
                end
                8'h06: begin
                    if (w_strobe[0]) begin
                        irq_enable <= w_data[5:0];
                    end
                end
                8'h07: begin
                    cfg_inject_mask <= merge_bytes(cfg_inject_mask, w_data, w_strobe);
                end
                default: begin
                    for (int c = 0; c < CARRIERS; c++) begin
                        if (aw_word[7:2] == 6'(16 + c)) begin
                            case (aw_word[1:0])
                                2'd0: pattern_lo[c] <= merge_bytes(pattern_lo[c], w_data, w_strobe);
                                2'd1: pattern_hi[c] <= merge_bytes(pattern_hi[c], w_data, w_strobe);
                                2'd2: begin
                                    if (w_strobe[0]) begin
                                        threshold[c] <= w_data[7:0];
                                    end
                                    if (w_strobe[1]) begin
                                        shift[c] <= w_data[11:8];
                                        u0q[c] <= w_data[13:12];
                                    end
                                    if (w_strobe[2]) begin
                                        carrier_enable[c] <= w_data[16];
                                    end
                                end
                                default: begin
                                    if (w_strobe[0]) begin
                                        power_floor[c][7:0] <= w_data[7:0];
                                    end
                                    if (w_strobe[1]) begin
                                        power_floor[c][15:8] <= w_data[15:8];
                                    end
                                end
                            endcase
                        end
                    end
                end
            endcase
        end
    end

    function automatic logic [31:0] merge_bytes(input logic [31:0] previous, input logic [31:0] data,
                                                input logic [3:0] strobe);
        for (int i = 0; i < 4; i++) begin
            merge_bytes[8*i +: 8] = strobe[i] ? data[8*i +: 8] : previous[8*i +: 8];
        end
    endfunction

    // Select register read data
    always_comb begin
        register_value = 32'd0;
        case (ar_word[7:0])
            8'h00: register_value = ID_VALUE;
            8'h01: register_value = {7'd0, DEPTH_VALUE, 12'd0, 4'(CARRIERS)};
            8'h02: register_value = {30'd0, cfg_window_bypass, cfg_det_enable};
            8'h03: register_value = {25'd0, inject_armed, core_in_reset, bank_loaded, seq_error,
                                     commit_pending, active_bank};
            8'h05: register_value = {26'd0, irq_status};
            8'h06: register_value = {26'd0, irq_enable};
            8'h07: register_value = cfg_inject_mask;
            8'h08: register_value = {16'd0, sec_count};
            8'h09: register_value = {16'd0, ded_count};
            8'h0A: register_value = {22'd0, ded_first};
            8'h0B: register_value = {16'd0, seq_err_count};
            8'h0C: register_value = {16'd0, det_count};
            8'h0D: register_value = {16'd0, det_overrun};
            8'h0E: register_value = {16'd0, queue_full_count};
            8'h0F: register_value = {24'd0, queue_level};
            default: begin
                for (int c = 0; c < CARRIERS; c++) begin
                    if (ar_word[7:2] == 6'(16 + c)) begin
                        case (ar_word[1:0])
                            2'd0: register_value = pattern_lo[c];
                            2'd1: register_value = pattern_hi[c];
                            2'd2: register_value = {15'd0, carrier_enable[c], 2'd0, u0q[c], shift[c],
                                                    threshold[c]};
                            default: register_value = {16'd0, power_floor[c]};
                        endcase
                    end
                end
            end
        endcase
        if (ar_word[9:8] != REGION_REGS) begin
            register_value = 32'd0;
        end
    end

    // Run the write channel
    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            write_state <= WRITE_IDLE;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESP_OKAY;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (write_go) begin
                        if ((aw_word[9:8] == REGION_PLAN) && !core_in_reset && (w_strobe == 4'hF)) begin
                            write_state <= WRITE_PLAN;
                        end else begin
                            write_state <= WRITE_RESPONSE;
                            s_axil_bvalid <= 1'b1;
                            if ((aw_word[9:8] == REGION_PLAN) || (aw_word[9:8] == REGION_QUEUE)) begin
                                s_axil_bresp <= RESP_SLVERR;
                            end else begin
                                s_axil_bresp <= RESP_OKAY;
                            end
                        end
                    end
                end
                WRITE_PLAN: begin
                    if (core_in_reset) begin
                        write_state <= WRITE_RESPONSE;
                        s_axil_bvalid <= 1'b1;
                        s_axil_bresp <= RESP_SLVERR;
                    end else if (plan_req && !plan_owner_read && plan_ack) begin
                        write_state <= WRITE_RESPONSE;
                        s_axil_bvalid <= 1'b1;
                        s_axil_bresp <= plan_err ? RESP_SLVERR : RESP_OKAY;
                    end
                end
                default: begin
                    if (write_finish) begin
                        write_state <= WRITE_IDLE;
                        s_axil_bvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Run the read channel
    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            read_state <= READ_IDLE;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= RESP_OKAY;
            outq_req <= 1'b0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_go) begin
                        if ((ar_word[9:8] == REGION_PLAN) && !core_in_reset) begin
                            read_state <= READ_PLAN;
                        end else if ((ar_word[9:8] == REGION_QUEUE) && !core_in_reset) begin
                            read_state <= READ_QUEUE;
                        end else begin
                            read_state <= READ_RESPONSE;
                            s_axil_rvalid <= 1'b1;
                            if ((ar_word[9:8] == REGION_PLAN) || (ar_word[9:8] == REGION_QUEUE)) begin
                                s_axil_rresp <= RESP_SLVERR;
                            end else begin
                                s_axil_rresp <= RESP_OKAY;
                            end
                        end
                    end
                end
                READ_PLAN: begin
                    if (core_in_reset) begin
                        read_state <= READ_RESPONSE;
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp <= RESP_SLVERR;
                    end else if (plan_req && plan_owner_read && plan_ack) begin
                        read_state <= READ_RESPONSE;
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp <= plan_err ? RESP_SLVERR : RESP_OKAY;
                    end
                end
                READ_QUEUE: begin
                    if (core_in_reset) begin
                        read_state <= READ_RESPONSE;
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp <= RESP_SLVERR;
                        outq_req <= 1'b0;
                    end else if (outq_req && outq_ack) begin
                        read_state <= READ_RESPONSE;
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp <= RESP_OKAY;
                        outq_req <= 1'b0;
                    end else if (!outq_req && !outq_ack) begin
                        outq_req <= 1'b1;
                    end
                end
                default: begin
                    if (read_finish) begin
                        read_state <= READ_IDLE;
                        s_axil_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Capture read data
    always_ff @(posedge axi_clk) begin
        if (read_go) begin
            s_axil_rdata <= register_value;
        end else if ((read_state == READ_PLAN) && plan_req && plan_owner_read && plan_ack) begin
            s_axil_rdata <= plan_rdata;
        end else if ((read_state == READ_QUEUE) && outq_req && outq_ack) begin
            s_axil_rdata <= outq_rdata;
        end
    end

    // Share the plan window between writes and reads
    // A new request waits until the acknowledge of the last one has dropped, which also covers
    // an acknowledge still high from a request dropped by a core or AXI reset.
    assign plan_write_wait = (write_state == WRITE_PLAN) && !core_in_reset;
    assign plan_read_wait = (read_state == READ_PLAN) && !core_in_reset;

    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            plan_req <= 1'b0;
            plan_owner_read <= 1'b0;
        end else if (plan_req) begin
            if (core_in_reset || plan_ack) begin
                plan_req <= 1'b0;
            end
        end else if (!plan_ack && plan_write_wait) begin
            plan_req <= 1'b1;
            plan_owner_read <= 1'b0;
        end else if (!plan_ack && plan_read_wait) begin
            plan_req <= 1'b1;
            plan_owner_read <= 1'b1;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!plan_req && !plan_ack && plan_write_wait) begin
            plan_we <= 1'b1;
            plan_addr <= aw_word[7:0];
            plan_wdata <= w_data[25:0];
        end else if (!plan_req && !plan_ack && plan_read_wait) begin
            plan_we <= 1'b0;
            plan_addr <= ar_word[7:0];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (read_go) begin
            outq_addr <= ar_word[7:0];
        end
    end

    // Collect interrupt events
    assign irq_events = {evt_qfull, evt_overrun, evt_seq, evt_ded, evt_sec, evt_swap};

    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            irq_w1c_seen <= '0;
        end else begin
            irq_w1c_seen <= irq_w1c_tgl;
        end
    end

    assign irq_w1c_event = irq_w1c_tgl ^ irq_w1c_seen;

    // Follow the AXI reset on clk
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_reset_hold <= 1'b1;
        end else begin
            axi_reset_hold <= 1'b0;
        end
    end

    // The status flops take the core reset as their asynchronous clear, so the AXI reset clears
    // them synchronously through axi_reset_hold. An event in the same cycle as a W1C is kept.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            irq_status <= '0;
        end else if (axi_reset_hold) begin
            irq_status <= '0;
        end else begin
            irq_status <= (irq_status & ~irq_w1c_event) | irq_events;
        end
    end

    // Drive the interrupt
    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
