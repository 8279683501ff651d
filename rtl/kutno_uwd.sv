// Kutno unique-word burst acquirer

module kutno_uwd
    import uwd_pkg::*;
(
    input  logic        clk,
    input  logic        axi_clk,

    input  logic        rst_n,
    input  logic        axi_rst_n,

    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic [3:0]  smp_carrier,

    input  logic        sf_strobe,

    output logic        det_valid,
    output logic [3:0]  det_carrier,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [63:0] desc_data,

    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    output logic        irq,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Resets
    logic rst_core_n;
    logic rst_core_early_n;
    logic rst_axi_n;
    logic rst_axi_early_unused;

    // Intake
    logic                          strobe_evt;
    logic [15:0]                   sym_count;
    logic                          smp_acc_valid;
    logic [3:0]                    smp_acc_carrier;
    logic [7:0]                    smp_acc_i;
    logic [7:0]                    smp_acc_q;
    logic [15:0]                   smp_acc_sym_count;
    logic                          smp_acc_phase;
    logic [15:0]                   smp_acc_word;
    logic                          smp_acc_first_symbol;
    logic                          smp_acc_line_full;
    logic                          smp_acc_refilled;
    sample_info_t                  smp_acc_info;
    logic                          hist_wr_valid;
    logic [1:0]                    hist_wr_macro;
    logic [8:0]                    hist_wr_addr;
    logic [31:0]                   hist_wr_data;
    logic [15:0]                   seq_err_count;
    logic                          seq_error;
    logic                          evt_seq;

    // Product, delay line and correlator
    logic                          product_valid;
    logic                          product_first_symbol;
    logic                          product_line_full;
    sample_info_t                  product_info;
    logic [TAP_WIDTH-1:0]          product_data;
    logic [NUM_TAPS*TAP_WIDTH-1:0] taps;
    logic                          correlation_valid;
    sample_info_t                  correlation_info;
    logic [10:0]                   correlation_i;
    logic [10:0]                   correlation_q;
    logic [15:0]                   correlation_power;
    logic [3:0]                    upcoming_carrier;

    // Threshold
    logic [3:0]                    win_query_carrier;
    logic [15:0]                   win_query_symbol;
    logic                          win_open;
    logic                          flag_valid;
    logic [3:0]                    flag_carrier;
    logic [10:0]                   flag_c_i;
    logic [10:0]                   flag_c_q;
    logic [15:0]                   flag_word;
    logic                          flag_phase;
    logic                          rec_valid;
    logic [3:0]                    rec_carrier;
    logic                          rec_cut;
    logic [20:0]                   rec_m0;
    logic [20:0]                   rec_m1;
    logic [20:0]                   rec_m2;
    logic [20:0]                   rec_m3;
    logic [15:0]                   rec_sym_m;
    logic [15:0]                   rec_sym_m1;
    logic [2:0]                    rec_seq;
    logic [15:0]                   det_count;
    logic [15:0]                   det_overrun;
    logic                          evt_overrun;
    logic                          det_cross_valid;
    logic [3:0]                    det_cross_carrier;

    // Estimator and history reads
    logic [NUM_CARRIERS-1:0]       carrier_busy;
    logic                          hist_rd_req;
    logic [1:0]                    hist_rd_macro;
    logic [8:0]                    hist_rd_addr;
    logic                          hist_rd_grant;
    logic                          hist_rd_valid;
    logic [31:0]                   hist_rd_data;
    logic [3:0]                    hist_req;
    logic [3:0]                    hist_we;
    logic [8:0]                    hist_addr [4];
    logic [31:0]                   hist_rdata [4];
    logic [3:0]                    hist_rvalid;

    // Output queue
    logic                          desc_push_valid;
    logic [63:0]                   desc_push_data;
    logic                          desc_push_ready;
    logic                          outq_sram_req;
    logic                          outq_sram_we;
    logic [7:0]                    outq_sram_addr;
    logic [31:0]                   outq_sram_wdata;
    logic [31:0]                   outq_sram_rdata;
    logic                          outq_sram_rvalid;
    logic                          outq_req;
    logic [7:0]                    outq_addr;
    logic                          outq_ack;
    logic [31:0]                   outq_rdata;
    logic [7:0]                    queue_level;
    logic [15:0]                   queue_full_count;
    logic                          evt_qfull;

    // Plan gate
    logic                          plan_req;
    logic                          plan_we;
    logic [7:0]                    plan_addr;
    logic [25:0]                   plan_wdata;
    logic                          plan_ack;
    logic [31:0]                   plan_rdata;
    logic                          plan_err;
    logic [15:0]                   sec_count;
    logic [15:0]                   ded_count;
    logic [9:0]                    ded_first;
    logic                          active_bank;
    logic                          commit_pending;
    logic [1:0]                    bank_loaded;
    logic                          inject_armed;
    logic                          evt_swap;
    logic                          evt_sec;
    logic                          evt_ded;
    logic                          plan0_req;
    logic                          plan0_we;
    logic [7:0]                    plan0_addr;
    logic [31:0]                   plan0_wdata;
    logic [31:0]                   plan0_rdata;
    logic                          plan0_rvalid;
    logic                          plan1_req;
    logic                          plan1_we;
    logic [7:0]                    plan1_addr;
    logic [31:0]                   plan1_wdata;
    logic [31:0]                   plan1_rdata;
    logic                          plan1_rvalid;

    // Registers
    logic                          cfg_det_enable;
    logic                          cfg_window_bypass;
    logic [NUM_CARRIERS*64-1:0]    cfg_pattern;
    logic [NUM_CARRIERS*2-1:0]     cfg_u0q;
    logic [NUM_CARRIERS*8-1:0]     cfg_threshold;
    logic [NUM_CARRIERS*4-1:0]     cfg_shift;
    logic [NUM_CARRIERS-1:0]       cfg_carrier_enable;
    logic [NUM_CARRIERS*16-1:0]    cfg_floor;
    logic [31:0]                   cfg_inject_mask;
    logic                          cmd_commit_tgl;
    logic                          cmd_clear_tgl;
    logic                          cmd_clear_seq_tgl;
    logic                          cmd_inject_tgl;

    // Synchronize the resets
    uwd_reset_sync u_core_reset (
        .clk         (clk),
        .rst_in_n    (rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_core_n),
        .rst_early_n (rst_core_early_n)
    );

    uwd_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .rst_in_n    (axi_rst_n),
        .test_mode   (test_mode),
        .rst_sync_n  (rst_axi_n),
        .rst_early_n (rst_axi_early_unused)
    );

    // Take in the samples
    uwd_intake u_intake (
        .clk                  (clk),
        .rst_n                (rst_core_n),
        .rst_axi_n            (rst_axi_n),
        .smp_valid            (smp_valid),
        .smp_ready            (smp_ready),
        .smp_i                (smp_i),
        .smp_q                (smp_q),
        .smp_carrier          (smp_carrier),
        .sf_strobe            (sf_strobe),
        .strobe_seen          (strobe_evt),
        .sym_count            (sym_count),
        .smp_acc_valid        (smp_acc_valid),
        .smp_acc_carrier      (smp_acc_carrier),
        .smp_acc_i            (smp_acc_i),
        .smp_acc_q            (smp_acc_q),
        .smp_acc_sym_count    (smp_acc_sym_count),
        .smp_acc_phase        (smp_acc_phase),
        .smp_acc_word         (smp_acc_word),
        .smp_acc_first_symbol (smp_acc_first_symbol),
        .smp_acc_line_full    (smp_acc_line_full),
        .smp_acc_refilled     (smp_acc_refilled),
        .hist_wr_valid        (hist_wr_valid),
        .hist_wr_macro        (hist_wr_macro),
        .hist_wr_addr         (hist_wr_addr),
        .hist_wr_data         (hist_wr_data),
        .cmd_clear_tgl        (cmd_clear_tgl),
        .cmd_clear_seq_tgl    (cmd_clear_seq_tgl),
        .seq_err_count        (seq_err_count),
        .seq_error            (seq_error),
        .evt_seq              (evt_seq)
    );

    // Pack the sample context
    assign smp_acc_info.carrier = smp_acc_carrier;
    assign smp_acc_info.sym_count = smp_acc_sym_count;
    assign smp_acc_info.phase = smp_acc_phase;
    assign smp_acc_info.word = smp_acc_word;
    assign smp_acc_info.refilled = smp_acc_refilled;

    // Correlate
    uwd_diff_product u_diff_product (
        .clk                  (clk),
        .rst_n                (rst_core_n),
        .scan_en              (scan_en),
        .smp_acc_valid        (smp_acc_valid),
        .smp_acc_i            (smp_acc_i),
        .smp_acc_q            (smp_acc_q),
        .smp_acc_info         (smp_acc_info),
        .smp_acc_first_symbol (smp_acc_first_symbol),
        .smp_acc_line_full    (smp_acc_line_full),
        .cfg_shift            (cfg_shift),
        .product_valid        (product_valid),
        .product_info         (product_info),
        .product_first_symbol (product_first_symbol),
        .product_line_full    (product_line_full),
        .product_data         (product_data)
    );

    uwd_delay_line u_delay_line (
        .clk          (clk),
        .scan_en      (scan_en),
        .shift_enable (product_valid),
        .stage_in     (product_data),
        .taps         (taps)
    );

    uwd_correlator u_correlator (
        .clk                  (clk),
        .rst_n                (rst_core_n),
        .product_valid        (product_valid),
        .product_info         (product_info),
        .product_first_symbol (product_first_symbol),
        .product_line_full    (product_line_full),
        .taps                 (taps),
        .cfg_pattern          (cfg_pattern),
        .correlation_valid    (correlation_valid),
        .correlation_info     (correlation_info),
        .correlation_i        (correlation_i),
        .correlation_q        (correlation_q),
        .correlation_power    (correlation_power),
        .upcoming_carrier     (upcoming_carrier)
    );

    // Decide on each sample
    uwd_threshold u_threshold (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .rst_axi_n          (rst_axi_n),
        .scan_en            (scan_en),
        .correlation_valid  (correlation_valid),
        .correlation_info   (correlation_info),
        .correlation_i      (correlation_i),
        .correlation_q      (correlation_q),
        .correlation_power  (correlation_power),
        .upcoming_carrier   (upcoming_carrier),
        .cfg_det_enable     (cfg_det_enable),
        .cfg_window_bypass  (cfg_window_bypass),
        .cfg_threshold      (cfg_threshold),
        .cfg_floor          (cfg_floor),
        .cfg_carrier_enable (cfg_carrier_enable),
        .win_query_carrier  (win_query_carrier),
        .win_query_symbol   (win_query_symbol),
        .win_open           (win_open),
        .carrier_busy       (carrier_busy),
        .flag_valid         (flag_valid),
        .flag_carrier       (flag_carrier),
        .flag_c_i           (flag_c_i),
        .flag_c_q           (flag_c_q),
        .flag_word          (flag_word),
        .flag_phase         (flag_phase),
        .rec_valid          (rec_valid),
        .rec_carrier        (rec_carrier),
        .rec_cut            (rec_cut),
        .rec_m0             (rec_m0),
        .rec_m1             (rec_m1),
        .rec_m2             (rec_m2),
        .rec_m3             (rec_m3),
        .rec_sym_m          (rec_sym_m),
        .rec_sym_m1         (rec_sym_m1),
        .rec_seq            (rec_seq),
        .cmd_clear_tgl      (cmd_clear_tgl),
        .det_count          (det_count),
        .det_overrun        (det_overrun),
        .evt_overrun        (evt_overrun)
    );

    // Carry the flag across the die, then to the east pins
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            det_cross_valid <= 1'b0;
            det_cross_carrier <= '0;
            det_valid <= 1'b0;
            det_carrier <= '0;
        end else begin
            det_cross_valid <= flag_valid;
            det_valid <= det_cross_valid;
            if (flag_valid) begin
                det_cross_carrier <= flag_carrier;
            end
            if (det_cross_valid) begin
                det_carrier <= det_cross_carrier;
            end
        end
    end

    // Gate the windows from the burst plan
    uwd_plan_gate u_plan_gate (
        .clk               (clk),
        .rst_core_n        (rst_core_n),
        .rst_core_early_n  (rst_core_early_n),
        .rst_axi_n         (rst_axi_n),
        .strobe_evt        (strobe_evt),
        .sym_count         (sym_count),
        .win_query_carrier (win_query_carrier),
        .win_query_symbol  (win_query_symbol),
        .win_open          (win_open),
        .cfg_inject_mask   (cfg_inject_mask),
        .cmd_commit_tgl    (cmd_commit_tgl),
        .cmd_clear_tgl     (cmd_clear_tgl),
        .cmd_inject_tgl    (cmd_inject_tgl),
        .plan_req          (plan_req),
        .plan_we           (plan_we),
        .plan_addr         (plan_addr),
        .plan_wdata        (plan_wdata),
        .plan_ack          (plan_ack),
        .plan_rdata        (plan_rdata),
        .plan_err          (plan_err),
        .sec_count         (sec_count),
        .ded_count         (ded_count),
        .ded_first         (ded_first),
        .active_bank       (active_bank),
        .commit_pending    (commit_pending),
        .bank_loaded       (bank_loaded),
        .inject_armed      (inject_armed),
        .evt_swap          (evt_swap),
        .evt_sec           (evt_sec),
        .evt_ded           (evt_ded),
        .plan0_req         (plan0_req),
        .plan0_we          (plan0_we),
        .plan0_addr        (plan0_addr),
        .plan0_wdata       (plan0_wdata),
        .plan0_rdata       (plan0_rdata),
        .plan0_rvalid      (plan0_rvalid),
        .plan1_req         (plan1_req),
        .plan1_we          (plan1_we),
        .plan1_addr        (plan1_addr),
        .plan1_wdata       (plan1_wdata),
        .plan1_rdata       (plan1_rdata),
        .plan1_rvalid      (plan1_rvalid)
    );

    uwd_sram_256x32 u_plan0 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (plan0_req),
        .we     (plan0_we),
        .addr   (plan0_addr),
        .wdata  (plan0_wdata),
        .rdata  (plan0_rdata),
        .rvalid (plan0_rvalid)
    );

    uwd_sram_256x32 u_plan1 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (plan1_req),
        .we     (plan1_we),
        .addr   (plan1_addr),
        .wdata  (plan1_wdata),
        .rdata  (plan1_rdata),
        .rvalid (plan1_rvalid)
    );

    // Estimate each burst
    uwd_estimator u_estimator (
        .clk              (clk),
        .rst_core_n       (rst_core_n),
        .rst_axi_n        (rst_axi_n),
        .smp_acc_valid    (smp_acc_valid),
        .smp_acc_word     (smp_acc_word),
        .flag_valid       (flag_valid),
        .flag_carrier     (flag_carrier),
        .flag_c_i         (flag_c_i),
        .flag_c_q         (flag_c_q),
        .flag_word        (flag_word),
        .flag_phase       (flag_phase),
        .rec_valid        (rec_valid),
        .rec_carrier      (rec_carrier),
        .rec_cut          (rec_cut),
        .rec_m0           (rec_m0),
        .rec_m1           (rec_m1),
        .rec_m2           (rec_m2),
        .rec_m3           (rec_m3),
        .rec_sym_m        (rec_sym_m),
        .rec_sym_m1       (rec_sym_m1),
        .rec_seq          (rec_seq),
        .carrier_busy     (carrier_busy),
        .cfg_pattern      (cfg_pattern),
        .cfg_u0q          (cfg_u0q),
        .hist_rd_req      (hist_rd_req),
        .hist_rd_macro    (hist_rd_macro),
        .hist_rd_addr     (hist_rd_addr),
        .hist_rd_grant    (hist_rd_grant),
        .hist_rd_valid    (hist_rd_valid),
        .hist_rd_data     (hist_rd_data),
        .desc_push_valid  (desc_push_valid),
        .desc_push_data   (desc_push_data),
        .desc_push_ready  (desc_push_ready)
    );

    // Share each history port, the intake's write first
    assign hist_rd_grant = hist_rd_req & ~(hist_wr_valid & (hist_wr_macro == hist_rd_macro));

    // Hold every write off in the cycle before the core reset takes effect.
    always_comb begin
        for (int h = 0; h < HISTORY_MACROS; h++) begin
            hist_we[h] = hist_wr_valid & (hist_wr_macro == 2'(h)) & rst_core_early_n;
            hist_req[h] = hist_we[h] | (hist_rd_grant & (hist_rd_macro == 2'(h)));
            hist_addr[h] = (hist_wr_valid & (hist_wr_macro == 2'(h))) ? hist_wr_addr : hist_rd_addr;
        end
    end

    uwd_sram_512x32 u_hist0 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (hist_req[0]),
        .we     (hist_we[0]),
        .addr   (hist_addr[0]),
        .wdata  (hist_wr_data),
        .rdata  (hist_rdata[0]),
        .rvalid (hist_rvalid[0])
    );

    uwd_sram_512x32 u_hist1 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (hist_req[1]),
        .we     (hist_we[1]),
        .addr   (hist_addr[1]),
        .wdata  (hist_wr_data),
        .rdata  (hist_rdata[1]),
        .rvalid (hist_rvalid[1])
    );

    uwd_sram_512x32 u_hist2 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (hist_req[2]),
        .we     (hist_we[2]),
        .addr   (hist_addr[2]),
        .wdata  (hist_wr_data),
        .rdata  (hist_rdata[2]),
        .rvalid (hist_rvalid[2])
    );

    uwd_sram_512x32 u_hist3 (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (hist_req[3]),
        .we     (hist_we[3]),
        .addr   (hist_addr[3]),
        .wdata  (hist_wr_data),
        .rdata  (hist_rdata[3]),
        .rvalid (hist_rvalid[3])
    );

    // Return the one read in flight
    always_comb begin
        hist_rd_valid = |hist_rvalid;
        hist_rd_data = '0;
        for (int h = 0; h < HISTORY_MACROS; h++) begin
            if (hist_rvalid[h]) begin
                hist_rd_data = hist_rd_data | hist_rdata[h];
            end
        end
    end

    // Queue the descriptors
    uwd_output_queue u_output_queue (
        .clk              (clk),
        .rst_core_n       (rst_core_n),
        .rst_axi_n        (rst_axi_n),
        .rst_core_early_n (rst_core_early_n),
        .desc_push_valid  (desc_push_valid),
        .desc_push_data   (desc_push_data),
        .desc_push_ready  (desc_push_ready),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .outq_sram_req    (outq_sram_req),
        .outq_sram_we     (outq_sram_we),
        .outq_sram_addr   (outq_sram_addr),
        .outq_sram_wdata  (outq_sram_wdata),
        .outq_sram_rdata  (outq_sram_rdata),
        .outq_sram_rvalid (outq_sram_rvalid),
        .outq_req         (outq_req),
        .outq_addr        (outq_addr),
        .outq_ack         (outq_ack),
        .outq_rdata       (outq_rdata),
        .cmd_clear_tgl    (cmd_clear_tgl),
        .queue_level      (queue_level),
        .queue_full_count (queue_full_count),
        .evt_qfull        (evt_qfull)
    );

    uwd_sram_256x32 u_outq (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .req    (outq_sram_req),
        .we     (outq_sram_we),
        .addr   (outq_sram_addr),
        .wdata  (outq_sram_wdata),
        .rdata  (outq_sram_rdata),
        .rvalid (outq_sram_rvalid)
    );

    // Serve the registers over AXI4-Lite
    uwd_axil_regs u_axil_regs (
        .axi_clk            (axi_clk),
        .clk                (clk),
        .rst_axi_n          (rst_axi_n),
        .rst_core_n         (rst_core_n),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .irq                (irq),
        .cfg_det_enable     (cfg_det_enable),
        .cfg_window_bypass  (cfg_window_bypass),
        .cfg_pattern        (cfg_pattern),
        .cfg_u0q            (cfg_u0q),
        .cfg_threshold      (cfg_threshold),
        .cfg_shift          (cfg_shift),
        .cfg_carrier_enable (cfg_carrier_enable),
        .cfg_floor          (cfg_floor),
        .cfg_inject_mask    (cfg_inject_mask),
        .cmd_commit_tgl     (cmd_commit_tgl),
        .cmd_clear_tgl      (cmd_clear_tgl),
        .cmd_clear_seq_tgl  (cmd_clear_seq_tgl),
        .cmd_inject_tgl     (cmd_inject_tgl),
        .plan_req           (plan_req),
        .plan_we            (plan_we),
        .plan_addr          (plan_addr),
        .plan_wdata         (plan_wdata),
        .plan_ack           (plan_ack),
        .plan_rdata         (plan_rdata),
        .plan_err           (plan_err),
        .outq_req           (outq_req),
        .outq_addr          (outq_addr),
        .outq_ack           (outq_ack),
        .outq_rdata         (outq_rdata),
        .active_bank        (active_bank),
        .commit_pending     (commit_pending),
        .bank_loaded        (bank_loaded),
        .inject_armed       (inject_armed),
        .seq_error          (seq_error),
        .sec_count          (sec_count),
        .ded_count          (ded_count),
        .ded_first          (ded_first),
        .seq_err_count      (seq_err_count),
        .det_count          (det_count),
        .det_overrun        (det_overrun),
        .queue_full_count   (queue_full_count),
        .queue_level        (queue_level),
        .evt_swap           (evt_swap),
        .evt_sec            (evt_sec),
        .evt_ded            (evt_ded),
        .evt_seq            (evt_seq),
        .evt_overrun        (evt_overrun),
        .evt_qfull          (evt_qfull)
    );

    // Tie the scan outputs low until the flow stitches the chains
    assign scan_out = '0;

endmodule
