// Kutno-UWD top-level testbench

`timescale 1ns/1ps

module kutno_uwd_tb;

  localparam int STIM_DEPTH = 1 << 19;
  localparam int GENERATED_BASE = 1 << 18;
  localparam int CONFIG_DEPTH = 4096;
  localparam int FLAG_DEPTH = 4096;
  localparam int EVENT_DEPTH = 8192;
  localparam int REGISTER_DEPTH = 64;
  localparam int ERROR_LIMIT = 12;
  localparam int AXI_TIMEOUT = 400;
  localparam int FLAG_BUDGET = 12;
  localparam int ESTIMATE_BUDGET = 160;

  localparam logic [23:0] STIM_END = 24'hFF_FFFF;
  localparam logic [23:0] FLAG_END = 24'hFF_FFFF;
  localparam logic [43:0] CONFIG_END = 44'hFFF_FFFF_FFFF;
  localparam logic [63:0] DESC_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [75:0] REGISTER_END = 76'hFFF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [23:0] LINE_NEVER = 24'hFF_FFFF;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_INJECT_MASK = 12'h01C;
  localparam logic [11:0] ADDR_SEC_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DED_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DED_FIRST = 12'h028;
  localparam logic [11:0] ADDR_SEQ_ERR_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_DET_COUNT = 12'h030;
  localparam logic [11:0] ADDR_DET_OVERRUN = 12'h034;
  localparam logic [11:0] ADDR_QUEUE_FULL_COUNT = 12'h038;
  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h03C;
  localparam logic [11:0] ADDR_CARRIER = 12'h100;
  localparam logic [11:0] ADDR_PLAN = 12'h400;
  localparam logic [11:0] ADDR_QUEUE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5557_4401;
  localparam logic [31:0] COMMAND_COMMIT = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR_SEQ = 32'h4;
  localparam logic [31:0] COMMAND_INJECT = 32'h8;

  localparam int IRQ_SWAP = 0;
  localparam int IRQ_SEQ = 3;
  localparam int IRQ_OVERRUN = 4;
  localparam int IRQ_QUEUE_FULL = 5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Design ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [7:0] smp_i = 8'h00;
  logic [7:0] smp_q = 8'h00;
  logic [3:0] smp_carrier = 4'h0;
  logic sf_strobe = 1'b0;
  wire det_valid;
  wire [3:0] det_carrier;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [63:0] desc_data;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = 12'h000;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0] s_axil_wstrb = 4'h0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = 12'h000;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;

  kutno_uwd dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_carrier(smp_carrier),
    .sf_strobe(sf_strobe),
    .det_valid(det_valid),
    .det_carrier(det_carrier),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 12.5;

  // Toggle axi_clk on each clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run state
  string test_name = "";
  string case_name = "";
  int seed = 1;
  int watchdog_cycles = 400000;
  int errors = 0;
  int carriers = 8;
  int depth = 256;
  logic [31:0] lane_random = 32'h1;
  logic [31:0] stimulus_random = 32'h2;

  // Case files
  logic [43:0] config_words [CONFIG_DEPTH];
  logic [23:0] stim [STIM_DEPTH];
  logic [23:0] flag_expected [FLAG_DEPTH];
  logic [63:0] desc_expected [FLAG_DEPTH];
  logic [23:0] lane_lines [4];
  logic [75:0] register_expected [REGISTER_DEPTH];
  int config_count = 0;
  int stim_count = 0;
  int flag_expected_count = 0;
  int desc_expected_count = 0;
  int register_expected_count = 0;
  int lane_stop_line = -1;
  int lane_resume_line = -1;

  // Shadow of the configuration
  logic [31:0] register_shadow [256];
  bit register_written [256];
  logic [25:0] plan_shadow [256];
  logic [31:0] plan_mask [256];
  bit plan_written [256];
  bit config_commit = 1'b0;
  int config_singles = 0;
  int config_doubles = 0;
  int config_double_word = -1;

  // Sample stream
  int accept_edge [STIM_DEPTH];
  bit stream_on = 1'b0;
  bit stream_strict = 1'b1;
  bit stream_holding = 1'b0;
  bit stream_stall_reported = 1'b0;
  bit strobe_request = 1'b0;
  int stream_index = 0;
  int stream_stop = 0;
  int stream_lines = 0;
  int stream_accepted = 0;

  // Intake reference
  bit intake_aligned = 1'b0;
  int intake_expected = 0;
  int seq_errors = 0;
  int seq_error_edge [EVENT_DEPTH];
  int seq_errors_on_axi_edge = 0;
  int seq_errors_between = 0;

  // Flags
  bit monitors_on = 1'b0;
  bit flag_check_on = 1'b0;
  bit flag_missing_reported = 1'b0;
  int flags_seen = 0;
  int flag_forbidden_from = -1;
  int flag_edge [FLAG_DEPTH];
  logic [3:0] flag_carrier_seen [FLAG_DEPTH];
  int desc_taken_at_flag [FLAG_DEPTH];
  int flag_latency_reference = -1;
  int flag_latency_max = -1;

  // Descriptors
  bit desc_check_on = 1'b0;
  bit desc_shown = 1'b0;
  logic [63:0] desc_held = 64'h0;
  int desc_taken = 0;
  int desc_aborted = 0;
  int abort_allowed_below = 0;
  int abort_required_from = -1;
  int abort_required_below = -1;
  int desc_compare_below = FLAG_DEPTH;
  int estimate_max = -1;
  int estimate_samples = 0;
  int lane_mode = 0;

  // Reset and port watch
  bit core_quiet = 1'b0;
  bit axi_quiet = 1'b0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit write_accepted = 1'b0;
  bit read_accepted = 1'b0;
  int write_response_cycle = 0;
  int ready_delay = 0;

  // Reporting
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] next_stimulus();
    stimulus_random = xorshift(stimulus_random);
    return stimulus_random;
  endfunction

  // Hsiao (32,26) columns and encoder
  function automatic logic [5:0] hsiao_column(input int index);
    int count;
    count = 0;
    for (int a = 0; a < 6; a++) begin
      for (int b = a + 1; b < 6; b++) begin
        for (int c = b + 1; c < 6; c++) begin
          if (count == index) begin
            return 6'(1 << a) | 6'(1 << b) | 6'(1 << c);
          end
          count++;
        end
      end
    end
    return 6'h3F ^ 6'(1 << (5 - (index - 20)));
  endfunction

  function automatic logic [31:0] hsiao_encode(input logic [25:0] data);
    logic [5:0] check;
    check = 6'h00;
    for (int d = 0; d < 26; d++) begin
      if (data[d]) begin
        check = check ^ hsiao_column(d);
      end
    end
    return {check, data};
  endfunction

  function automatic logic [25:0] plan_word(input bit valid, input int carrier, input int start, input int length);
    return {valid, 4'(carrier), 15'(start), 6'(length)};
  endfunction

  function automatic logic [63:0] aborted_form(input logic [63:0] descriptor);
    return {descriptor[63:60], 2'd1, descriptor[57:41], 6'd0, 16'd0, 16'd0, descriptor[2:0]};
  endfunction

  function automatic string describe(input logic [63:0] descriptor);
    return $sformatf("carrier %0d status %0d symbol %0d phase %0d frac %0d freq %h phase %h seq %0d (%h)",
                     descriptor[63:60], descriptor[59:58], descriptor[57:42], descriptor[41],
                     $signed(descriptor[40:35]), descriptor[34:19], descriptor[18:3], descriptor[2:0], descriptor);
  endfunction

  // Intake reference
  task automatic intake_step(input int tag, input int edge_index, input bit on_axi_edge);
    if (!intake_aligned) begin
      if (tag == 0) begin
        intake_aligned = 1'b1;
        intake_expected = 1 % carriers;
      end
    end else if (tag != intake_expected) begin
      if (seq_errors < EVENT_DEPTH) begin
        seq_error_edge[seq_errors] = edge_index;
      end
      seq_errors++;
      if (on_axi_edge) begin
        seq_errors_on_axi_edge++;
      end else begin
        seq_errors_between++;
      end
      intake_aligned = 1'b0;
    end else begin
      intake_expected = (intake_expected + 1) % carriers;
    end
  endtask

  task automatic intake_restart();
    intake_aligned = 1'b0;
    intake_expected = 0;
    seq_errors = 0;
    seq_errors_on_axi_edge = 0;
    seq_errors_between = 0;
  endtask

  // Drive the stream, holding unaccepted lines
  task automatic drive_stream();
    logic [23:0] word;
    bit strobe;
    strobe = strobe_request;
    strobe_request = 1'b0;
    if (stream_on && stream_index >= stream_stop) begin
      stream_on = 1'b0;
    end
    if (!stream_on) begin
      smp_valid = 1'b0;
      sf_strobe = strobe;
      return;
    end
    word = stim[stream_index];
    smp_valid = word[20];
    smp_carrier = word[19:16];
    smp_i = word[15:8];
    smp_q = word[7:0];
    sf_strobe = strobe | (word[21] & ~stream_holding);
    stream_lines++;
    if (word[20] && smp_ready !== 1'b1) begin
      if (stream_strict && !stream_stall_reported) begin
        fail($sformatf("smp_ready low at stream line %0d", stream_index));
        stream_stall_reported = 1'b1;
      end
      stream_holding = 1'b1;
      return;
    end
    stream_holding = 1'b0;
    if (word[20]) begin
      accept_edge[stream_index] = cycle + 1;
      stream_accepted++;
      intake_step(int'(word[19:16]), cycle + 1, axi_clk == 1'b0);
    end
    stream_index++;
  endtask

  // Drive desc_ready
  task automatic drive_lanes();
    lane_random = xorshift(lane_random);

    // Hold the lanes in the case's stall interval
    if (lane_stop_line >= 0 && stream_index < GENERATED_BASE && stream_index >= lane_stop_line
        && (lane_resume_line < 0 || stream_index < lane_resume_line)) begin
      desc_ready = 1'b0;
      return;
    end
    case (lane_mode)
      1: desc_ready = ((cycle >> 9) % 2 == 0) ? 1'b1 : lane_random[16];
      2: desc_ready = 1'b0;
      default: desc_ready = 1'b1;
    endcase
  endtask

  // Find the line accepted at an edge
  function automatic int line_at_edge(input int edge_index);
    for (int k = stream_index; k >= 0 && k > stream_index - 200; k--) begin
      if (accept_edge[k] == edge_index) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Check flags in order
  task automatic watch_flags();
    logic [23:0] expected;
    int line;
    int latency;
    if (!monitors_on || core_quiet) begin
      return;
    end
    if (det_valid === 1'b1) begin
      if (flags_seen < FLAG_DEPTH) begin
        flag_edge[flags_seen] = cycle;
        flag_carrier_seen[flags_seen] = det_carrier;
        desc_taken_at_flag[flags_seen] = desc_taken;
      end
      if (flag_forbidden_from >= 0 && cycle >= flag_forbidden_from) begin
        fail($sformatf("flag on carrier %0d while detection is disabled", det_carrier));
      end
      if (flag_check_on) begin
        if (flags_seen >= flag_expected_count) begin
          fail($sformatf("flag %0d on carrier %0d beyond the %0d expected", flags_seen, det_carrier, flag_expected_count));
        end else begin
          expected = flag_expected[flags_seen];
          line = int'(expected[19:0]);
          latency = cycle - accept_edge[line];
          if (det_carrier !== expected[23:20]) begin
            fail($sformatf("flag %0d on carrier %0d at line %0d, expected carrier %0d line %0d", flags_seen, det_carrier,
                           line_at_edge(cycle - flag_latency_reference), expected[23:20], line));
          end else if (accept_edge[line] < 0) begin
            fail($sformatf("flag %0d on carrier %0d at line %0d, before line %0d was accepted", flags_seen, det_carrier,
                           line_at_edge(cycle - flag_latency_reference), line));
          end else if (latency < 1 || latency > FLAG_BUDGET) begin
            fail($sformatf("flag %0d for line %0d came %0d edges after its sample", flags_seen, line, latency));
          end else if (flag_latency_reference >= 0 && latency != flag_latency_reference) begin
            fail($sformatf("flag %0d for line %0d came %0d edges after its sample, earlier flags %0d", flags_seen, line, latency, flag_latency_reference));
          end else begin
            flag_latency_reference = latency;
            if (latency > flag_latency_max) begin
              flag_latency_max = latency;
            end
          end
        end
      end
      flags_seen++;
    end
    if (flag_check_on && flags_seen < flag_expected_count && !flag_missing_reported) begin
      line = int'(flag_expected[flags_seen][19:0]);
      if (accept_edge[line] >= 0 && cycle > accept_edge[line] + FLAG_BUDGET) begin
        fail($sformatf("flag %0d (carrier %0d, line %0d) missing %0d edges after its sample", flags_seen,
                       flag_expected[flags_seen][23:20], line, cycle - accept_edge[line]));
        flag_missing_reported = 1'b1;
      end
    end
  endtask

  task automatic check_descriptor(input logic [63:0] descriptor);
    logic [63:0] expected;
    if (!desc_check_on || desc_taken >= desc_compare_below) begin
      return;
    end
    if (desc_taken >= desc_expected_count) begin
      fail($sformatf("descriptor %0d beyond the %0d expected: %s", desc_taken, desc_expected_count, describe(descriptor)));
      return;
    end
    expected = desc_expected[desc_taken];
    if (desc_taken < abort_allowed_below && descriptor === aborted_form(expected) && descriptor !== expected) begin
      desc_aborted++;
      return;
    end
    if (descriptor !== expected) begin
      fail($sformatf("descriptor %0d is %s", desc_taken, describe(descriptor)));
      $display("  expected %s", describe(expected));
    end else if (desc_taken >= abort_required_from && desc_taken < abort_required_below) begin
      fail($sformatf("descriptor %0d was outstanding at the AXI reset but not aborted: %s", desc_taken, describe(descriptor)));
    end
  endtask

  // Check descriptors in order
  task automatic watch_descriptors();
    int estimate;
    if (!monitors_on || core_quiet) begin
      desc_shown = 1'b0;
      return;
    end
    if (desc_valid === 1'b1) begin
      if (!desc_shown) begin
        if (desc_taken >= flags_seen) begin
          fail($sformatf("descriptor %0d before its flag: %s", desc_taken, describe(desc_data)));
        end else if (desc_taken < FLAG_DEPTH && desc_taken_at_flag[desc_taken] == desc_taken) begin
          estimate = cycle - flag_edge[desc_taken];
          estimate_samples++;
          if (estimate > estimate_max) begin
            estimate_max = estimate;
          end
        end
      end else if (desc_data !== desc_held) begin
        fail($sformatf("desc_data changed from %h to %h while waiting for desc_ready", desc_held, desc_data));
      end
      desc_shown = 1'b1;
      desc_held = desc_data;
      if (desc_ready) begin
        check_descriptor(desc_data);
        desc_taken++;
        desc_shown = 1'b0;
      end
    end else begin
      if (desc_shown) begin
        fail("desc_valid fell before desc_ready");
      end
      desc_shown = 1'b0;
    end
  endtask

  // Check reset outputs and stray responses
  task automatic watch_ports();
    if (core_quiet) begin
      if (smp_ready !== 1'b0 || desc_valid !== 1'b0 || det_valid !== 1'b0) begin
        fail($sformatf("core in reset but smp_ready %b desc_valid %b det_valid %b", smp_ready, desc_valid, det_valid));
      end
    end
    if (axi_quiet) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} !== 6'b0) begin
        fail($sformatf("AXI in reset but awready %b wready %b bvalid %b arready %b rvalid %b irq %b", s_axil_awready,
                       s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));
      end
    end else if (monitors_on && axi_rst_n) begin
      if (s_axil_bvalid === 1'b1 && !write_busy) begin
        fail("BVALID without a write outstanding");
      end
      if (s_axil_rvalid === 1'b1 && !read_busy) begin
        fail("RVALID without a read outstanding");
      end
    end
  endtask

  // Hold desc_data while desc_valid is low
  // The queue loads desc_data only at an edge after which desc_valid is high, but the edge at which
  // the core reset takes effect may load it just before the reset clears desc_valid. The first three
  // rising edges with rst_n low are therefore not judged, and judging starts once the first reset has
  // acted, because gate-level runs start from random state.
  int core_reset_edges = 0;
  bit desc_hold_judged = 1'b0;
  logic [63:0] desc_data_before = 64'h0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  task automatic watch_desc_hold();
    if (desc_hold_judged && desc_valid !== 1'b1 && desc_data !== desc_data_before
        && (core_reset_edges == 0 || core_reset_edges > 3)) begin
      fail($sformatf("desc_data changed from %h to %h with desc_valid low (rst_n low for %0d edges)",
                     desc_data_before, desc_data, core_reset_edges));
    end
    if (core_reset_edges >= 3) begin
      desc_hold_judged = 1'b1;
    end
    desc_data_before = desc_data;
  endtask

  // Drive and check at each falling clk edge
  always @(negedge clk) begin
    drive_stream();
    drive_lanes();
    watch_flags();
    watch_descriptors();
    watch_desc_hold();
    watch_ports();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Bench steps resume just after the falling edge, so they never race the cycle block.
  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // AXI inputs change just after a rising axi_clk edge, and outputs are read just before the next one.
  task automatic to_drive_point();
    step();
    while (axi_clk !== 1'b1) begin
      step();
    end
  endtask

  task automatic to_sample_point();
    step();
    while (axi_clk !== 1'b0) begin
      step();
    end
  endtask

  task automatic axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit answered;
    int waited;
    int held;
    logic [1:0] held_response;
    response = 2'bxx;
    to_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = (ready_delay == 0);
    write_busy = 1'b1;
    write_accepted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    held = 0;
    held_response = 2'bxx;
    forever begin
      to_sample_point();
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      answered = s_axil_bvalid === 1'b1 && s_axil_bready;

      // Hold the response with BREADY low
      if (!s_axil_bready && held > 0 && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_response)) begin
        fail($sformatf("write response to %h changed from %b to valid %b response %b while BREADY was low", address,
                       held_response, s_axil_bvalid, s_axil_bresp));
      end
      if (!s_axil_bready && s_axil_bvalid === 1'b1) begin
        held_response = s_axil_bresp;
        held++;
      end
      if (answered) begin
        response = s_axil_bresp;
        if (!(address_done && data_done)) begin
          fail($sformatf("BVALID for %h before its address and data were taken", address));
        end
      end
      to_drive_point();
      if (!axi_rst_n) begin
        axi_idle();
        return;
      end
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      write_accepted = address_done && data_done;
      if (held >= ready_delay) begin
        s_axil_bready = 1'b1;
      end
      if (answered) begin
        s_axil_bready = 1'b0;
        write_busy = 1'b0;
        write_response_cycle = cycle;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_taken;
    bit answered;
    int waited;
    int held;
    logic [33:0] held_answer;
    data = 32'h0;
    response = 2'bxx;
    to_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (ready_delay == 0);
    read_busy = 1'b1;
    read_accepted = 1'b0;
    address_done = 1'b0;
    waited = 0;
    held = 0;
    held_answer = 34'hx;
    forever begin
      to_sample_point();
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      answered = s_axil_rvalid === 1'b1 && s_axil_rready;

      // Hold the data with RREADY low
      if (!s_axil_rready && held > 0 && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_answer)) begin
        fail($sformatf("read of %h changed from %h to valid %b answer %h while RREADY was low", address, held_answer,
                       s_axil_rvalid, {s_axil_rresp, s_axil_rdata}));
      end
      if (!s_axil_rready && s_axil_rvalid === 1'b1) begin
        held_answer = {s_axil_rresp, s_axil_rdata};
        held++;
      end
      if (answered) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        if (!address_done) begin
          fail($sformatf("RVALID for %h before its address was taken", address));
        end
      end
      to_drive_point();
      if (!axi_rst_n) begin
        axi_idle();
        return;
      end
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        address_done = 1'b1;
        read_accepted = 1'b1;
      end
      if (held >= ready_delay) begin
        s_axil_rready = 1'b1;
      end
      if (answered) begin
        s_axil_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", address));
        axi_idle();
        return;
      end
    end
  endtask

  // Register access
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string label);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected) begin
      fail($sformatf("%s: write %h to %h answered %b, expected %b", label, data, address, response, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY, "register");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string label);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value, expected, mask));
    end
  endtask

  task automatic plan_write(input int word, input logic [31:0] data, input logic [1:0] expected, input string label);
    write_expect(ADDR_PLAN + 12'(word * 4), data, expected, label);
  endtask

  task automatic plan_read(input int word, output logic [31:0] data, input logic [1:0] expected, input string label);
    logic [1:0] response;
    axi_read(ADDR_PLAN + 12'(word * 4), data, response);
    if (response !== expected) begin
      fail($sformatf("%s: plan word %0d read answered %b, expected %b", label, word, response, expected));
    end
  endtask

  task automatic expect_plan(input int word, input logic [31:0] expected, input string label);
    logic [31:0] value;
    plan_read(word, value, OKAY, label);
    if (value !== expected) begin
      fail($sformatf("%s: plan word %0d reads %h, expected %h", label, word, value, expected));
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == ADDR_CTRL) begin
      return 32'h0000_0003;
    end
    if (address == ADDR_IRQ_ENABLE) begin
      return 32'h0000_003F;
    end
    if (address == ADDR_INJECT_MASK) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= ADDR_CARRIER && address < ADDR_CARRIER + 12'(16 * carriers)) begin
      case (address[3:2])
        2'd2: return 32'h0001_3FFF;
        2'd3: return 32'h0000_FFFF;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    return 32'h0;
  endfunction

  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      step();
    end
  endtask

  // Resets
  task automatic clear_monitors();
    flag_check_on = 1'b0;
    desc_check_on = 1'b0;
    flag_missing_reported = 1'b0;
    flags_seen = 0;
    flag_forbidden_from = -1;
    desc_taken = 0;
    desc_shown = 1'b0;
    desc_aborted = 0;
    abort_allowed_below = 0;
    abort_required_from = -1;
    abort_required_below = -1;
    desc_compare_below = FLAG_DEPTH;
  endtask

  task automatic reset_both();
    note("applying both resets");
    monitors_on = 1'b0;
    stream_on = 1'b0;
    axi_idle();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Judge the AXI outputs only after three axi_clk edges, which its synchronizer needs
    steps(4);
    core_quiet = 1'b1;
    steps(2);
    axi_quiet = 1'b1;
    steps(6);
    to_drive_point();
    core_quiet = 1'b0;
    axi_quiet = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready(8, "after both resets");
    intake_restart();
    clear_monitors();
    monitors_on = 1'b1;
  endtask

  task automatic wait_ready(input int limit, input string label);
    int waited;
    waited = 0;
    while (smp_ready !== 1'b1 && waited < limit) begin
      step();
      waited++;
    end
    if (smp_ready !== 1'b1) begin
      fail($sformatf("smp_ready still low %0d cycles %s", limit, label));
    end
  endtask

  // Read N and D from CONFIG
  task automatic read_identity();
    logic [31:0] value;
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_register(ADDR_CONFIG, value);
    carriers = int'(value[3:0]);
    depth = int'(value[24:16]);
    if (carriers < 6 || carriers > 12) begin
      fail($sformatf("CONFIG gives %0d carriers", carriers));
      carriers = 8;
    end
    if (depth != (carriers <= 8 ? 256 : 170)) begin
      fail($sformatf("CONFIG gives a history of %0d symbols for %0d carriers", depth, carriers));
    end
    note($sformatf("%0d carriers, history %0d symbols", carriers, depth));
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Besides config, stim, det and desc, every case has two more files.
  // lanes.hex holds the stream line from which desc_ready is held low and the line at which the
  // lanes resume (FFFFFF for never); outside that interval the run's own lane pattern applies.
  // regs.hex holds {addr[11:0], value[31:0], mask[31:0]} of the registers read back after the case.
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "det.hex"})
        || !file_exists({folder, "desc.hex"}) || !file_exists({folder, "lanes.hex"})
        || !file_exists({folder, "regs.hex"})) begin
      fail($sformatf("case %s is missing a file under %s", name, folder));
      finish_run();
    end
    for (int k = 0; k < CONFIG_DEPTH; k++) begin
      config_words[k] = 44'h0;
    end
    for (int k = 0; k < STIM_DEPTH; k++) begin
      stim[k] = 24'h0;
      accept_edge[k] = -1;
    end
    for (int k = 0; k < FLAG_DEPTH; k++) begin
      flag_expected[k] = 24'h0;
      desc_expected[k] = 64'h0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_lines[k] = 24'h0;
    end
    for (int k = 0; k < REGISTER_DEPTH; k++) begin
      register_expected[k] = 76'h0;
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "det.hex"}, flag_expected);
    $readmemh({folder, "desc.hex"}, desc_expected);
    $readmemh({folder, "lanes.hex"}, lane_lines);
    $readmemh({folder, "regs.hex"}, register_expected);
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_words[config_count] !== CONFIG_END) begin
      config_count++;
    end
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count] !== STIM_END) begin
      stim_count++;
    end
    flag_expected_count = 0;
    while (flag_expected_count < FLAG_DEPTH && flag_expected[flag_expected_count] !== FLAG_END) begin
      flag_expected_count++;
    end
    desc_expected_count = 0;
    while (desc_expected_count < FLAG_DEPTH && desc_expected[desc_expected_count] !== DESC_END) begin
      desc_expected_count++;
    end
    register_expected_count = 0;
    while (register_expected_count < REGISTER_DEPTH && register_expected[register_expected_count] !== REGISTER_END) begin
      register_expected_count++;
    end
    if (config_count == CONFIG_DEPTH || stim_count == STIM_DEPTH || flag_expected_count == FLAG_DEPTH
        || desc_expected_count == FLAG_DEPTH || register_expected_count == REGISTER_DEPTH || lane_lines[2] !== STIM_END) begin
      fail($sformatf("case %s: a file lacks its all-F end line or is too long for the bench", name));
      finish_run();
    end
    if (stim_count >= GENERATED_BASE) begin
      fail($sformatf("case %s: %0d stream lines, the bench holds %0d", name, stim_count, GENERATED_BASE));
      finish_run();
    end
    lane_stop_line = (lane_lines[0] === LINE_NEVER) ? -1 : int'(lane_lines[0]);
    lane_resume_line = (lane_lines[1] === LINE_NEVER) ? -1 : int'(lane_lines[1]);
    check_case_files(name);
    note($sformatf("case %s: %0d config writes, %0d stream lines, %0d flags, %0d descriptors, %0d register checks", name,
                   config_count, stim_count, flag_expected_count, desc_expected_count, register_expected_count));
    if (lane_stop_line >= 0) begin
      note($sformatf("case %s: lanes stalled from line %0d to line %0d", name, lane_stop_line, lane_resume_line));
    end
  endtask

  // Check the case files
  task automatic check_case_files(input string name);
    int line;
    int previous;
    previous = -1;
    if (flag_expected_count != desc_expected_count) begin
      fail($sformatf("case %s: %0d flags but %0d descriptors", name, flag_expected_count, desc_expected_count));
    end
    for (int k = 0; k < flag_expected_count; k++) begin
      line = int'(flag_expected[k][19:0]);
      if (line >= stim_count || !stim[line][20] || stim[line][19:16] !== flag_expected[k][23:20]) begin
        fail($sformatf("case %s: flag %0d names line %0d, which holds no sample of carrier %0d", name, k, line,
                       flag_expected[k][23:20]));
      end
      if (line <= previous) begin
        fail($sformatf("case %s: flag %0d at line %0d is not after line %0d", name, k, line, previous));
      end
      if (k < desc_expected_count && desc_expected[k][63:60] !== flag_expected[k][23:20]) begin
        fail($sformatf("case %s: descriptor %0d is for carrier %0d, flag %0d for carrier %0d", name, k,
                       desc_expected[k][63:60], k, flag_expected[k][23:20]));
      end
      previous = line;
    end

    // Check the lane interval and the register list
    if (lane_stop_line < 0 && lane_resume_line >= 0) begin
      fail($sformatf("case %s: lanes resume at line %0d but never stop", name, lane_resume_line));
    end
    if (lane_stop_line >= stim_count || (lane_stop_line >= 0 && lane_resume_line >= 0
        && (lane_resume_line <= lane_stop_line || lane_resume_line >= stim_count))) begin
      fail($sformatf("case %s: lane interval %0d to %0d does not fit %0d stream lines", name, lane_stop_line,
                     lane_resume_line, stim_count));
    end
    if (register_expected_count == 0) begin
      fail($sformatf("case %s: regs.hex names no register", name));
    end
    for (int k = 0; k < register_expected_count; k++) begin
      if (register_expected[k][75:64] >= ADDR_PLAN || register_expected[k][65:64] != 2'b00) begin
        fail($sformatf("case %s: regs.hex entry %0d names address %h", name, k, register_expected[k][75:64]));
      end
    end
  endtask

  // Write the case configuration
  task automatic apply_config();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] inject_mask;
    bit armed;
    for (int k = 0; k < 256; k++) begin
      register_shadow[k] = 32'h0;
      register_written[k] = 1'b0;
      plan_shadow[k] = 26'h0;
      plan_mask[k] = 32'h0;
      plan_written[k] = 1'b0;
    end
    config_commit = 1'b0;
    config_singles = 0;
    config_doubles = 0;
    config_double_word = -1;
    inject_mask = 32'h0;
    armed = 1'b0;
    for (int k = 0; k < config_count; k++) begin
      address = config_words[k][43:32];
      data = config_words[k][31:0];
      write_expect(address, data, OKAY, $sformatf("config write %0d", k));
      if (address < ADDR_PLAN) begin
        register_shadow[address[9:2]] = data;
        register_written[address[9:2]] = 1'b1;
        if (address == ADDR_COMMAND && data[0]) begin
          config_commit = 1'b1;
        end
        if (address == ADDR_COMMAND && data[3]) begin
          armed = 1'b1;
        end
        if (address == ADDR_INJECT_MASK) begin
          inject_mask = data;
        end
      end else if (address < ADDR_QUEUE) begin
        plan_shadow[address[9:2]] = data[25:0];
        plan_mask[address[9:2]] = armed ? inject_mask : 32'h0;
        plan_written[address[9:2]] = 1'b1;
        armed = 1'b0;
      end
    end
    for (int k = 0; k < 256; k++) begin
      if ($countones(plan_mask[k]) == 1) begin
        config_singles++;
      end else if ($countones(plan_mask[k]) == 2) begin
        config_doubles++;
        config_double_word = k;
      end
    end
    note($sformatf("%0d configuration writes done", config_count));
  endtask

  task automatic check_config_readback(input bit with_plan);
    logic [11:0] address;
    int checked;
    checked = 0;
    for (int k = 0; k < 256; k++) begin
      address = 12'(k * 4);
      if (register_written[k] && register_mask(address) != 0) begin
        expect_register(address, register_mask(address), register_shadow[k], "configuration read-back");
        checked++;
      end
    end
    if (with_plan) begin
      for (int k = 0; k < 256; k++) begin
        if (plan_written[k]) begin
          check_plan_word(k);
          checked++;
        end
      end
    end
    note($sformatf("%0d configuration words read back", checked));
  endtask

  // A single error may already be corrected, because the scrub runs from the commit on.
  task automatic check_plan_word(input int word);
    logic [31:0] value;
    logic [31:0] clean;
    plan_read(word, value, OKAY, "plan read-back");
    clean = hsiao_encode(plan_shadow[word]);
    if (value !== (clean ^ plan_mask[word]) && !($countones(plan_mask[word]) == 1 && value === clean)) begin
      fail($sformatf("plan word %0d reads %h, written %h with injection mask %h", word, value, clean, plan_mask[word]));
    end
  endtask

  function automatic logic [31:0] config_value(input logic [11:0] address);
    return register_shadow[address[9:2]];
  endfunction

  // Stream a range of stim lines
  task automatic start_stream(input int first, input int stop, input bit strict);
    for (int k = first; k < stop; k++) begin
      accept_edge[k] = -1;
    end
    stream_index = first;
    stream_stop = stop;
    stream_strict = strict;
    stream_holding = 1'b0;
    stream_stall_reported = 1'b0;
    stream_lines = 0;
    stream_accepted = 0;
    stream_on = 1'b1;
  endtask

  task automatic wait_stream(input string label);
    int report_step;
    int next_report;
    report_step = (stream_stop - stream_index) / 4;
    next_report = stream_index + report_step;
    while (stream_on) begin
      step();
      if (report_step > 1000 && stream_index >= next_report && stream_on) begin
        note($sformatf("%s line %0d of %0d, %0d flags, %0d descriptors", label, stream_index, stream_stop, flags_seen,
                       desc_taken));
        next_report += report_step;
      end
    end
  endtask

  task automatic wait_descriptors(input int count, input int limit, input string label);
    int waited;
    waited = 0;
    while (desc_taken < count && waited < limit) begin
      step();
      waited++;
    end
    if (desc_taken < count) begin
      fail($sformatf("%s: %0d of %0d descriptors after %0d more cycles", label, desc_taken, count, limit));
    end
  endtask

  task automatic expect_flags(input int first_flag);
    flag_check_on = 1'b1;
    desc_check_on = 1'b1;
    flag_missing_reported = 1'b0;
    flags_seen = first_flag;
    desc_taken = first_flag;
  endtask

  function automatic bit stim_has_strobe(input int first, input int stop);
    for (int k = first; k < stop; k++) begin
      if (stim[k][21]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A swap may void a pending write-back, and its word is then counted again.
  task automatic check_memory_errors();
    logic [31:0] value;
    read_register(ADDR_SEC_COUNT, value);
    if (int'(value[15:0]) < config_singles || int'(value[15:0]) > 2 * config_singles) begin
      fail($sformatf("SEC_COUNT %0d with %0d single errors injected", value[15:0], config_singles));
    end
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'(config_doubles), "DED_COUNT");
    if (config_doubles == 0) begin
      expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h0, "DED_FIRST");
    end else if (config_doubles == 1) begin
      expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h300 | 32'(config_double_word), "DED_FIRST");
    end
    expect_register(ADDR_IRQ_STATUS, 32'h6, {29'h0, config_doubles > 0, config_singles > 0, 1'b0}, "IRQ_STATUS memory errors");
  endtask

  // Check counters after a case
  task automatic check_case_end(input string name, input logic [4:0] status_expected, input bit swap_expected);
    logic [31:0] overrun;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    bit seen_errors;
    seen_errors = seq_errors > 0;
    steps(40);
    if (flags_seen != flag_expected_count) begin
      fail($sformatf("%s: %0d flags, expected %0d", name, flags_seen, flag_expected_count));
    end
    if (desc_taken != desc_expected_count) begin
      fail($sformatf("%s: %0d descriptors, expected %0d", name, desc_taken, desc_expected_count));
    end
    expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'(flag_expected_count), "DET_COUNT");
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'(seq_errors > 65535 ? 65535 : seq_errors), "SEQ_ERR_COUNT");
    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'h0, "QUEUE_LEVEL");
    if (lane_stop_line < 0) begin
      expect_register(ADDR_QUEUE_FULL_COUNT, 32'hFFFF, 32'h0, "QUEUE_FULL_COUNT");
    end
    check_memory_errors();
    expect_register(ADDR_STATUS, 32'h1F, {27'h0, status_expected[4:3], seen_errors, status_expected[1:0]}, "STATUS");
    read_register(ADDR_DET_OVERRUN, overrun);
    read_register(ADDR_IRQ_STATUS, irq_status);
    note($sformatf("%s: DET_OVERRUN %0d, IRQ_STATUS %h, %0d sequence errors", name, overrun[15:0], irq_status[5:0],
                   seq_errors));
    if (irq_status[IRQ_OVERRUN] !== (overrun[15:0] != 0)) begin
      fail($sformatf("IRQ_STATUS overrun bit %b with DET_OVERRUN %0d", irq_status[IRQ_OVERRUN], overrun[15:0]));
    end
    if (irq_status[IRQ_SEQ] !== seen_errors) begin
      fail($sformatf("IRQ_STATUS sequence bit %b after %0d sequence errors", irq_status[IRQ_SEQ], seq_errors));
    end
    if (irq_status[IRQ_SWAP] !== swap_expected) begin
      fail($sformatf("IRQ_STATUS swap bit %b, expected %b", irq_status[IRQ_SWAP], swap_expected));
    end
    if (lane_stop_line < 0 && irq_status[IRQ_QUEUE_FULL] !== 1'b0) begin
      fail("IRQ_STATUS queue-full bit set");
    end
    read_register(ADDR_IRQ_ENABLE, irq_enable);
    steps(4);
    if (irq !== |(irq_status[5:0] & irq_enable[5:0])) begin
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, irq_status[5:0], irq_enable[5:0]));
    end
  endtask

  // Read back the registers that the case lists
  task automatic check_case_registers(input string name);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int k = 0; k < register_expected_count; k++) begin
      address = register_expected[k][75:64];
      expected = register_expected[k][63:32];
      mask = register_expected[k][31:0];
      expect_register(address, mask, expected, $sformatf("%s: end register %0d", name, k));
    end
    note($sformatf("%s: %0d registers read back", name, register_expected_count));
  endtask

  task automatic print_figures(input bit with_ingest);
    if (with_ingest && stream_lines > 0) begin
      $display("FIGURE ingest_pct %0.2f", 100.0 * real'(stream_accepted) / real'(stream_lines));
    end
    if (flag_latency_max >= 0) begin
      $display("FIGURE detect_latency_cycles %0d", flag_latency_max);
    end
    if (estimate_max >= 0) begin
      $display("FIGURE estimate_cycles %0d", estimate_max);
    end
  endtask

  // Replay one generated case
  task automatic run_case(input string name, input int lanes);
    bit swapped;
    load_case(name);
    watchdog_cycles = cycle + 3 * stim_count + 200000;
    reset_both();
    read_identity();
    apply_config();
    check_config_readback(name == "workload");
    expect_register(ADDR_STATUS, 32'h1B, config_commit ? 32'h12 : 32'h0, "STATUS after configuration");
    expect_flags(0);
    lane_mode = lanes;
    note($sformatf("streaming %0d lines", stim_count));
    start_stream(0, stim_count, 1'b1);
    wait_stream(name);
    note($sformatf("stream done, %0d samples accepted in %0d cycles, %0d flags", stream_accepted, stream_lines,
                   flags_seen));
    lane_mode = 0;
    wait_descriptors(desc_expected_count, 20000, name);
    swapped = config_commit && stim_has_strobe(0, stim_count);
    check_case_end(name, {config_commit, 1'b0, 1'b0, config_commit && !swapped, swapped}, swapped);
    check_case_registers(name);
    note($sformatf("%0d flags, %0d descriptors, flag latency %0d, longest estimate %0d over %0d idle bursts",
                   flags_seen, desc_taken, flag_latency_max, estimate_max, estimate_samples));
    if (name == "schedule" && estimate_max > ESTIMATE_BUDGET) begin
      fail($sformatf("schedule: an estimate took %0d cycles", estimate_max));
    end
    print_figures(name == "workload");
  endtask

  `include "kutno_uwd_directed.svh"

  // Select the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    lane_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
    stimulus_random = xorshift(32'(seed) ^ 32'h85EB_CA6B);
    $display("%s: seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_case("workload", 1);
      "offsets": run_case("offsets", 1);
      "quiet": run_case("quiet", 0);
      "schedule": run_case("schedule", 0);
      "history": run_case("history", 0);
      "sequence": run_sequence();
      "overrun": run_case("overrun", 1);
      "events": run_events();
      "commit": begin
        run_commit();
        run_strobe_windows();
      end
      "ecc": run_ecc();
      "axi_reset": run_axi_reset();
      "reset_first": run_reset_first();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
