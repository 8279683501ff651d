// Kutno-UWD directed runs

  localparam int ECC_DOUBLE_WORD = 77;
  localparam logic [31:0] ECC_DOUBLE_MASK = 32'h2000_0004;

  // Generated stimulus
  function automatic logic [23:0] sample_line(input int tag, input logic [31:0] value);
    return {2'b00, 1'b0, 1'b1, 4'(tag), value[23:16], value[31:24]};
  endfunction

  function automatic int pick_bad_tag(input int expected);
    logic [31:0] value;
    int tag;
    value = next_stimulus();
    tag = 1 + int'(value % 15);
    if (tag == expected) begin
      tag = (tag % 15) + 1;
    end
    return tag;
  endfunction

  // Build aligned runs, each ended by a bad tag
  // The bad tag is never 0, because a tag 0 would also re-align the intake.
  task automatic build_tag_stream(input int first, input int blocks, output int stop);
    logic [31:0] value;
    int index;
    int run_length;
    index = first;
    for (int b = 0; b < blocks; b++) begin
      value = next_stimulus();
      case (value[1:0])
        2'd0: run_length = 1;
        2'd1: run_length = 2;
        2'd2: run_length = 3;
        default: run_length = carriers + 3;
      endcase
      for (int k = 0; k < run_length; k++) begin
        stim[index] = sample_line(k % carriers, next_stimulus());
        index++;
      end
      stim[index] = sample_line(pick_bad_tag(run_length % carriers), next_stimulus());
      index++;
      if (value[4:2] == 3'd0) begin
        stim[index] = 24'h0;
        index++;
      end
    end
    stim[index] = STIM_END;
    stop = index;
  endtask

  task automatic build_aligned_stream(input int first, input int length, output int stop);
    for (int k = 0; k < length; k++) begin
      stim[first + k] = sample_line(k % carriers, next_stimulus());
    end
    stim[first + length] = STIM_END;
    stop = first + length;
  endtask

  function automatic int errors_between(input int first_error, input int from_edge, input int to_edge);
    int count;
    count = 0;
    for (int k = first_error; k < seq_errors && k < EVENT_DEPTH; k++) begin
      if (seq_error_edge[k] >= from_edge && seq_error_edge[k] <= to_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_known(input string label);
    if ($isunknown({smp_ready, det_valid, det_carrier, desc_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, irq})) begin
      fail($sformatf("%s: a control output is unknown", label));
    end
  endtask

  task automatic wait_for_irq(input int limit, input string label, output int seen_cycle);
    int start;
    start = cycle;
    while (irq !== 1'b1 && cycle - start < limit) begin
      step();
    end
    seen_cycle = cycle;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq did not rise within %0d cycles", label, limit));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int limit, input string label);
    logic [31:0] value;
    int start;
    start = cycle;
    read_register(address, value);
    while ((value & mask) !== (expected & mask) && cycle - start < limit) begin
      steps(64);
      read_register(address, value);
    end
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h after %0d cycles, expected %h", label, address, value, limit, expected));
    end
  endtask

  // Plan words that the traversal skips (carrier 15), ended at word 200
  function automatic logic [25:0] ecc_plan(input int word, input int variant);
    if (word == 200) begin
      return plan_word(1'b0, 0, 0, 0);
    end
    return plan_word(1'b1, 15, word * 2 + variant, 8);
  endfunction

  function automatic logic [31:0] single_mask(input int position);
    return 32'h1 << (position % 32);
  endfunction

  task automatic write_plan_word(input int word, input logic [25:0] data, input logic [31:0] mask, input string label);
    if (mask != 32'h0) begin
      write_register(ADDR_INJECT_MASK, mask);
      write_register(ADDR_COMMAND, COMMAND_INJECT);
    end
    plan_write(word, {6'h00, data}, OKAY, label);
  endtask

  task automatic core_reset_assert();
    monitors_on = 1'b0;
    stream_on = 1'b0;
    flag_check_on = 1'b0;
    desc_check_on = 1'b0;
    rst_n = 1'b0;
    steps(3);
    core_quiet = 1'b1;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_quiet = 1'b0;
  endtask

  // Sequence errors, clears and injections that must act exactly once
  task automatic run_events();
    int stop;
    int first_error;
    int clear_start;
    int clear_end;
    int low;
    int high;
    logic [31:0] counted;
    logic [31:0] mask;
    logic [25:0] data [4];
    watchdog_cycles = 150000;
    reset_both();
    read_identity();
    write_register(ADDR_IRQ_ENABLE, 32'h3F);

    // Raise sequence errors on both clk phases
    build_tag_stream(GENERATED_BASE, 400, stop);
    start_stream(GENERATED_BASE, stop, 1'b1);
    wait_stream("tag stream");
    note($sformatf("%0d sequence errors, %0d on axi_clk edges and %0d between", seq_errors, seq_errors_on_axi_edge,
                   seq_errors_between));
    if (seq_errors_on_axi_edge < 20 || seq_errors_between < 20) begin
      fail("the tag stream did not put errors on both clk phases");
    end
    steps(8);
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'(seq_errors), "SEQ_ERR_COUNT");
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS sequence error");
    expect_register(ADDR_IRQ_STATUS, 32'h3F, 32'h8, "IRQ_STATUS after sequence errors");
    if (irq !== 1'b1) begin
      fail("irq low with a sequence error enabled");
    end

    // Clear the sticky bit and its interrupt
    note("clearing the sequence error and its interrupt");
    write_register(ADDR_COMMAND, COMMAND_CLEAR_SEQ);
    expect_register(ADDR_STATUS, 32'h4, 32'h0, "STATUS after clear_seq_error");
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'(seq_errors), "SEQ_ERR_COUNT after clear_seq_error");
    write_register(ADDR_IRQ_STATUS, 32'h8);
    expect_register(ADDR_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after write-one-to-clear");
    steps(4);
    if (irq !== 1'b0) begin
      fail("irq high after its status bit was cleared");
    end

    // Clear the counters in the middle of a tag stream
    note("clearing the counters during a tag stream");
    first_error = seq_errors;
    build_tag_stream(GENERATED_BASE, 300, stop);
    start_stream(GENERATED_BASE, stop, 1'b1);
    steps(200);
    clear_start = cycle;
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    clear_end = cycle;
    wait_stream("tag stream with a clear");
    steps(8);
    read_register(ADDR_SEQ_ERR_COUNT, counted);
    low = errors_between(first_error, clear_end + 4, cycle);
    high = errors_between(first_error, clear_start, cycle);
    note($sformatf("SEQ_ERR_COUNT %0d after the clear, %0d to %0d errors followed it", counted[15:0], low, high));
    if (int'(counted[15:0]) < low || int'(counted[15:0]) > high) begin
      fail($sformatf("SEQ_ERR_COUNT %0d after a clear between cycles %0d and %0d, expected %0d to %0d", counted[15:0],
                     clear_start, clear_end, low, high));
    end
    if (low < 20) begin
      fail("too few sequence errors after the clear");
    end

    // Check that another command leaves the counter alone
    first_error = seq_errors;
    build_tag_stream(GENERATED_BASE, 200, stop);
    start_stream(GENERATED_BASE, stop, 1'b1);
    steps(150);
    write_register(ADDR_COMMAND, COMMAND_CLEAR_SEQ);
    wait_stream("tag stream with clear_seq_error");
    steps(8);
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, counted + 32'(seq_errors - first_error), "SEQ_ERR_COUNT counting on");
    expect_register(ADDR_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS raised again");

    // Arm injections once and twice
    note("arming error injection");
    for (int k = 0; k < 4; k++) begin
      data[k] = plan_word(1'b1, k, 100 * k + 3, 10 + k);
    end
    mask = 32'h0000_0100;
    write_register(ADDR_INJECT_MASK, mask);
    expect_register(ADDR_STATUS, 32'h40, 32'h0, "STATUS before arming");
    write_register(ADDR_COMMAND, COMMAND_INJECT);
    expect_register(ADDR_STATUS, 32'h40, 32'h40, "STATUS armed");
    plan_write(3, {6'h00, data[0]}, OKAY, "armed plan write");
    expect_register(ADDR_STATUS, 32'h40, 32'h0, "STATUS after the armed write");
    plan_write(4, {6'h00, data[1]}, OKAY, "plan write after the injection");
    write_register(ADDR_COMMAND, COMMAND_INJECT);
    write_register(ADDR_COMMAND, COMMAND_INJECT);
    plan_write(5, {6'h00, data[2]}, OKAY, "plan write armed twice");
    plan_write(6, {6'h00, data[3]}, OKAY, "plan write after the second injection");
    expect_plan(3, hsiao_encode(data[0]) ^ mask, "injected word");
    expect_plan(4, hsiao_encode(data[1]), "clean word");
    expect_plan(5, hsiao_encode(data[2]) ^ mask, "injected word");
    expect_plan(6, hsiao_encode(data[3]), "clean word");

    // Clear every counter
    steps(600);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'h0, "SEC_COUNT with no bank loaded");
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'h0, "SEQ_ERR_COUNT after clear_counters");
    expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'h0, "DET_COUNT after clear_counters");
    expect_register(ADDR_DET_OVERRUN, 32'hFFFF, 32'h0, "DET_OVERRUN after clear_counters");
    expect_register(ADDR_QUEUE_FULL_COUNT, 32'hFFFF, 32'h0, "QUEUE_FULL_COUNT after clear_counters");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'h0, "DED_COUNT after clear_counters");
    expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h0, "DED_FIRST after clear_counters");
    byte_strobes();
    slow_responses();
    fill_output_queue();
  endtask

  task automatic write_bytes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h with strobe %b answered %b, expected %b", data, address, strobe, response, expected));
    end
  endtask

  // Register writes with partial byte strobes
  task automatic byte_strobes();
    logic [11:0] base;
    logic [25:0] data;
    int stop;
    note("writing registers with partial byte strobes");
    base = ADDR_CARRIER + 12'(16 * (carriers - 1));

    // Merge bytes of the full-width registers
    write_register(base, 32'h1111_1111);
    write_bytes(base, 32'hA5A5_A5A5, 4'b0101, OKAY);
    expect_register(base, 32'hFFFF_FFFF, 32'h11A5_11A5, "PATTERN_LO after strobe 0101");
    write_register(base + 12'd4, 32'h2222_2222);
    write_bytes(base + 12'd4, 32'h5A5A_5A5A, 4'b1010, OKAY);
    expect_register(base + 12'd4, 32'hFFFF_FFFF, 32'h5A22_5A22, "PATTERN_HI after strobe 1010");
    write_register(ADDR_INJECT_MASK, 32'h3333_3333);
    write_bytes(ADDR_INJECT_MASK, 32'hC3C3_C3C3, 4'b1001, OKAY);
    write_bytes(ADDR_INJECT_MASK, 32'h0000_0000, 4'b0010, OKAY);
    expect_register(ADDR_INJECT_MASK, 32'hFFFF_FFFF, 32'hC333_00C3, "INJECT_MASK after strobes 1001 and 0010");

    // Write the carrier fields byte by byte
    write_register(base + 12'd8, 32'h0001_2344);
    write_bytes(base + 12'd8, 32'hFFFE_1D99, 4'b0001, OKAY);
    expect_register(base + 12'd8, 32'h0001_3FFF, 32'h0001_2399, "CARRIER_CFG after strobe 0001");
    write_bytes(base + 12'd8, 32'hFFFE_1D00, 4'b0010, OKAY);
    expect_register(base + 12'd8, 32'h0001_3FFF, 32'h0001_1D99, "CARRIER_CFG after strobe 0010");
    write_bytes(base + 12'd8, 32'hFFFE_0000, 4'b0100, OKAY);
    expect_register(base + 12'd8, 32'h0001_3FFF, 32'h0000_1D99, "CARRIER_CFG after strobe 0100");
    write_bytes(base + 12'd8, 32'hFFFF_FFFF, 4'b1000, OKAY);
    expect_register(base + 12'd8, 32'h0001_3FFF, 32'h0000_1D99, "CARRIER_CFG after strobe 1000");
    write_register(base + 12'd12, 32'h0000_1234);
    write_bytes(base + 12'd12, 32'h0000_ABCD, 4'b0001, OKAY);
    write_bytes(base + 12'd12, 32'hFFFF_EF00, 4'b0010, OKAY);
    write_bytes(base + 12'd12, 32'hFFFF_FFFF, 4'b1100, OKAY);
    expect_register(base + 12'd12, 32'hFFFF, 32'h0000_EFCD, "POWER_FLOOR after strobes 0001, 0010 and 1100");
    for (int k = 0; k < 4; k++) begin
      write_register(base + 12'(4 * k), 32'h0);
    end
    write_register(ADDR_INJECT_MASK, 32'h0);

    // Ignore the one-byte registers without byte 0
    write_bytes(ADDR_CTRL, 32'h0000_0003, 4'b1110, OKAY);
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after strobe 1110");
    write_bytes(ADDR_CTRL, 32'hFFFF_FF02, 4'b0001, OKAY);
    expect_register(ADDR_CTRL, 32'h3, 32'h2, "CTRL after strobe 0001");
    write_register(ADDR_CTRL, 32'h0);
    write_bytes(ADDR_IRQ_ENABLE, 32'h0, 4'b1110, OKAY);
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "IRQ_ENABLE after strobe 1110");

    // Raise a sequence error for the command and clear bits
    build_tag_stream(GENERATED_BASE, 3, stop);
    start_stream(GENERATED_BASE, stop, 1'b1);
    wait_stream("tag stream");
    steps(8);
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS before the strobed commands");
    write_bytes(ADDR_COMMAND, COMMAND_CLEAR_SEQ, 4'b1110, OKAY);
    write_bytes(ADDR_IRQ_STATUS, 32'h8, 4'b1110, OKAY);
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS after clear_seq_error with strobe 1110");
    expect_register(ADDR_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS after a clear with strobe 1110");
    write_bytes(ADDR_COMMAND, COMMAND_CLEAR_SEQ, 4'b0001, OKAY);
    write_bytes(ADDR_IRQ_STATUS, 32'h8, 4'b0001, OKAY);
    expect_register(ADDR_STATUS, 32'h4, 32'h0, "STATUS after clear_seq_error with strobe 0001");
    expect_register(ADDR_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS after a clear with strobe 0001");

    // Refuse a partial plan write
    data = plan_word(1'b1, 2, 321, 9);
    plan_write(9, {6'h00, data}, OKAY, "plan word before a partial write");
    write_bytes(ADDR_PLAN + 12'd36, {6'h00, ~data}, 4'b0111, SLVERR);
    expect_plan(9, hsiao_encode(data), "plan word after a partial write");
  endtask

  // Responses held with BREADY and RREADY low
  task automatic slow_responses();
    logic [31:0] value;
    logic [1:0] response;
    logic [25:0] data;
    for (int delay = 2; delay <= 5; delay += 3) begin
      note($sformatf("holding BREADY and RREADY low for %0d axi_clk cycles", delay));
      ready_delay = delay;
      write_register(ADDR_IRQ_ENABLE, 32'(delay));
      expect_register(ADDR_IRQ_ENABLE, 32'h3F, 32'(delay), "IRQ_ENABLE with slow responses");
      data = plan_word(1'b1, 1, 40 + delay, 7);
      plan_write(12, {6'h00, data}, OKAY, "plan write with a slow response");
      expect_plan(12, hsiao_encode(data), "plan read with a slow response");
      write_bytes(ADDR_PLAN + 12'd48, 32'h0, 4'b0011, SLVERR);
      queue_read_once(ADDR_QUEUE, value, response, "queue read with a slow response");
      if (response !== OKAY) begin
        fail($sformatf("queue read with a slow response answered %b", response));
      end
      write_register(ADDR_ID, 32'h0);
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID with a slow response");
    end
    ready_delay = 0;
    write_register(ADDR_IRQ_ENABLE, 32'h3F);
  endtask

  // Fill the queue with stalled lanes
  // The overrun case has more than 128 flags at every carrier count, so one descriptor must wait.
  task automatic fill_output_queue();
    logic [31:0] value;
    logic [31:0] low_word;
    logic [31:0] high_word;
    note("filling the output queue with desc_ready low");
    load_case("overrun");
    watchdog_cycles = cycle + 3 * stim_count + 100000;
    core_reset_assert();
    steps(10);
    core_reset_release();
    wait_ready(8, "after the core reset");
    intake_restart();
    clear_monitors();
    monitors_on = 1'b1;
    apply_config();
    desc_check_on = 1'b1;
    desc_compare_below = 128;
    lane_mode = 2;
    start_stream(0, stim_count, 1'b1);
    wait_stream("stalled workload");
    steps(400);
    note($sformatf("%0d flags with the lanes stalled", flags_seen));
    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'd128, "QUEUE_LEVEL with the lanes stalled");
    read_register(ADDR_QUEUE_FULL_COUNT, value);
    if (value[15:0] == 16'd0) begin
      fail("QUEUE_FULL_COUNT stayed 0 with the queue full");
    end
    expect_register(ADDR_IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS queue full");

    // Read queue entries raw
    for (int e = 0; e < 4; e++) begin
      read_register(ADDR_QUEUE + 12'(8 * e), low_word);
      read_register(ADDR_QUEUE + 12'(8 * e + 4), high_word);
      if ({high_word, low_word} !== desc_expected[e]) begin
        fail($sformatf("queue entry %0d reads %h%h, expected %h", e, high_word, low_word, desc_expected[e]));
      end
    end
    write_expect(ADDR_QUEUE, 32'h0, SLVERR, "queue window write");

    // Drain the queue
    lane_mode = 1;
    wait_descriptors(flags_seen, 40000, "queue drain");
    steps(300);
    if (desc_taken != flags_seen) begin
      fail($sformatf("%0d descriptors for %0d flags after the queue was full", desc_taken, flags_seen));
    end
    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'd0, "QUEUE_LEVEL after the drain");
    note($sformatf("QUEUE_FULL_COUNT %0d, %0d descriptors drained", value[15:0], desc_taken));
  endtask

  // Commit and swap, then a core reset in mid-traffic
  task automatic run_commit();
    string name;
    int first_strobe;
    int target;
    int reset_cycle;
    logic [31:0] original;
    logic [31:0] value;
    logic [1:0] response;
    logic [25:0] fresh;
    name = case_name;
    if (name == "") begin
      name = "schedule";
    end
    load_case(name);
    watchdog_cycles = 3 * stim_count + 200000;
    first_strobe = -1;
    for (int k = stim_count - 1; k >= 0; k--) begin
      if (stim[k][21]) begin
        first_strobe = k;
      end
    end
    if (flag_expected_count < 2 || first_strobe < 0 || first_strobe > int'(flag_expected[0][19:0])) begin
      fail($sformatf("case %s needs a strobe ahead of its first flag and two flags", name));
      finish_run();
    end
    reset_both();
    read_identity();
    apply_config();
    if (!config_commit) begin
      fail($sformatf("case %s does not commit its plan", name));
      finish_run();
    end
    expect_register(ADDR_STATUS, 32'h1B, 32'h12, "STATUS with a commit pending");

    // Refuse a plan write while the commit waits
    plan_read(0, original, OKAY, "plan word 0");
    plan_write(0, {6'h00, ~plan_shadow[0]}, SLVERR, "plan write with a commit pending");
    expect_plan(0, original, "plan word 0 after the refused write");

    // Swap once at the first strobe
    register_shadow[ADDR_IRQ_ENABLE[9:2]] = config_value(ADDR_IRQ_ENABLE) | 32'h1;
    register_written[ADDR_IRQ_ENABLE[9:2]] = 1'b1;
    write_register(ADDR_IRQ_ENABLE, config_value(ADDR_IRQ_ENABLE));
    expect_flags(0);
    start_stream(0, stim_count, 1'b1);
    while (stream_on && stream_index <= first_strobe + 8) begin
      step();
    end
    expect_register(ADDR_STATUS, 32'h1B, 32'h11, "STATUS after the first strobe");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after the first strobe");
    steps(4);
    if (irq !== 1'b1) begin
      fail("irq low after an enabled swap");
    end

    // Reset the core while an estimate is running
    target = flag_expected_count / 2;
    while (stream_on && (flags_seen < target || desc_taken >= flags_seen)) begin
      step();
    end
    if (!stream_on) begin
      fail("the stream ended before the core reset point");
    end
    note($sformatf("core reset at line %0d, %0d flags and %0d descriptors so far", stream_index, flags_seen, desc_taken));
    reset_cycle = cycle;
    core_reset_assert();

    // Use the AXI port while the core is in reset
    expect_register(ADDR_STATUS, 32'h20, 32'h20, "STATUS in core reset");
    expect_register(ADDR_CTRL, 32'h3, config_value(ADDR_CTRL), "CTRL in core reset");
    plan_read(5, value, SLVERR, "plan read in core reset");
    fresh = plan_word(1'b1, 2, 777, 12);
    plan_write(5, {6'h00, fresh}, SLVERR, "plan write in core reset");
    axi_read(ADDR_QUEUE, value, response);
    if (response !== SLVERR) begin
      fail($sformatf("queue read in core reset answered %b", response));
    end
    wait_until_cycle(reset_cycle + 60);
    core_reset_release();
    wait_ready(8, "after the core reset");
    intake_restart();
    clear_monitors();
    monitors_on = 1'b1;

    // Replay on the kept plan at once
    expect_flags(0);
    start_stream(0, stim_count, 1'b1);
    plan_write(5, {6'h00, fresh}, OKAY, "plan write after the core reset");
    expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'h0, "DET_COUNT after the core reset");
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'h0, "SEQ_ERR_COUNT after the core reset");
    expect_register(ADDR_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after the core reset");
    expect_register(ADDR_STATUS, 32'h3B, 32'h11, "STATUS after the core reset");
    expect_plan(5, hsiao_encode(fresh), "plan word written after the core reset");
    check_config_readback(1'b0);
    wait_stream(name);
    wait_descriptors(desc_expected_count, 20000, name);
    check_case_end(name, 5'b10001, 1'b0);

    // Two strobes after one commit swap once
    note("filling bank 0 for a second commit");
    for (int k = 0; k < 256; k++) begin
      plan_write(k, {6'h00, plan_shadow[k]}, OKAY, "bank 0 fill");
    end
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    expect_register(ADDR_STATUS, 32'h1B, 32'h1B, "STATUS with the second commit pending");
    strobe_request = 1'b1;
    steps(8);
    expect_register(ADDR_STATUS, 32'h1B, 32'h18, "STATUS after the second swap");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after the second swap");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    strobe_request = 1'b1;
    steps(8);
    expect_register(ADDR_STATUS, 32'h1B, 32'h18, "STATUS after a strobe with no commit");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after a strobe with no commit");
    print_figures(1'b0);
  endtask

  // Plan memory errors and write-back races
  task automatic run_ecc();
    logic [31:0] bank_one [256];
    logic [31:0] value;
    logic [31:0] mask;
    logic [25:0] data;
    logic [25:0] fresh;
    int singles;
    int seen_cycle;
    int sync_word;
    int target;
    int lead;
    int gap;
    watchdog_cycles = 400000;
    reset_both();
    read_identity();
    write_register(ADDR_IRQ_ENABLE, 32'h6);

    // Fill bank 1 with errors, uncommitted
    note("filling bank 1 with single errors and one double error");
    for (int w = 0; w < 256; w++) begin
      data = ecc_plan(w, 0);
      mask = (w == ECC_DOUBLE_WORD) ? ECC_DOUBLE_MASK : single_mask(w);
      write_plan_word(w, data, mask, "bank 1 fill");
      bank_one[w] = hsiao_encode(data) ^ mask;
      if (w == 0) begin
        expect_register(ADDR_STATUS, 32'h40, 32'h0, "STATUS after an armed plan write");
      end
    end
    for (int w = 0; w < 256; w++) begin
      expect_plan(w, bank_one[w], "bank 1 raw read");
    end

    // Scrub nothing before the first commit
    steps(1500);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'h0, "SEC_COUNT before any commit");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'h0, "DED_COUNT before any commit");
    expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h0, "DED_FIRST before any commit");
    expect_register(ADDR_IRQ_STATUS, 32'h6, 32'h0, "IRQ_STATUS before any commit");
    if (irq !== 1'b0) begin
      fail("irq high before any commit");
    end

    // Commit and let the scrub correct
    note("committing bank 1");
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    expect_register(ADDR_STATUS, 32'h1B, 32'h12, "STATUS with bank 1 committed");
    plan_write(10, {6'h00, ecc_plan(10, 9)}, SLVERR, "plan write with a commit pending");
    plan_read(10, value, OKAY, "plan word 10");
    if (value !== bank_one[10] && value !== hsiao_encode(ecc_plan(10, 0))) begin
      fail($sformatf("plan word 10 reads %h after a refused write", value));
    end
    poll_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd255, 60000, "SEC_COUNT while bank 1 waits");
    steps(1500);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd255, "SEC_COUNT after several scrub passes");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'd1, "DED_COUNT after several scrub passes");
    expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h300 | ECC_DOUBLE_WORD, "DED_FIRST");
    expect_register(ADDR_IRQ_STATUS, 32'h6, 32'h6, "IRQ_STATUS after scrub errors");
    if (irq !== 1'b1) begin
      fail("irq low after enabled memory errors");
    end

    // Walk the traversal over the double error
    note("swapping to bank 1");
    strobe_request = 1'b1;
    steps(8);
    expect_register(ADDR_STATUS, 32'h1B, 32'h11, "STATUS after the swap to bank 1");
    for (int k = 0; k < 5; k++) begin
      steps(400);
      strobe_request = 1'b1;
    end
    steps(1000);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd255, "SEC_COUNT after the traversals");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'd1, "DED_COUNT after the traversals");

    // Fill bank 0 and swap at once
    // The first 32 words stay clean, so the scrub finds nothing before the swap and no count is voided.
    note("filling bank 0 and swapping to it");
    singles = 0;
    for (int w = 0; w < 256; w++) begin
      data = ecc_plan(w, 1);
      if (w == 0 || w == 150) begin
        mask = ECC_DOUBLE_MASK;
      end else if ((w >= 32 && w < 200) || w >= 220) begin
        mask = single_mask(w + 7);
        singles++;
      end else begin
        mask = 32'h0;
      end
      write_plan_word(w, data, mask, "bank 0 fill");
    end
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    strobe_request = 1'b1;
    steps(8);
    expect_register(ADDR_STATUS, 32'h1B, 32'h18, "STATUS after the swap to bank 0");
    for (int k = 0; k < 8; k++) begin
      steps(300);
      strobe_request = 1'b1;
    end
    poll_register(ADDR_SEC_COUNT, 32'hFFFF, 32'(255 + singles), 60000, "SEC_COUNT with bank 0 active");
    steps(1500);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'(255 + singles), "SEC_COUNT with both banks");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'd3, "DED_COUNT with both banks");
    expect_register(ADDR_DED_FIRST, 32'h3FF, 32'h300 | ECC_DOUBLE_WORD, "DED_FIRST kept");

    // Clear the counters and find every double error once more
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    steps(2000);
    expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'h0, "SEC_COUNT after clear_counters");
    expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'd3, "DED_COUNT after clear_counters");
    read_register(ADDR_DED_FIRST, value);
    if (value[9:0] != 10'h200 && value[9:0] != 10'h200 + 10'd150 && value[9:0] != 10'h300 + 10'(ECC_DOUBLE_WORD)) begin
      fail($sformatf("DED_FIRST %h names no double-error word", value));
    end

    // Race AXI writes against scrub reads
    // The SEC interrupt of a sync word shows where the scrub pointer is, and the target word is placed
    // just ahead of it, with the offset swept.
    note("racing AXI writes against scrub reads of bank 1");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    lead = 40;
    for (int trial = 0; trial < 21; trial++) begin
      write_register(ADDR_IRQ_STATUS, 32'h3F);
      sync_word = (trial * 11 + 3) % 256;
      if (sync_word == ECC_DOUBLE_WORD) begin
        sync_word++;
      end
      write_plan_word(sync_word, ecc_plan(sync_word, 2), single_mask(sync_word + 1), "scrub sync word");
      wait_for_irq(1000, "scrub sync", seen_cycle);
      target = (sync_word + lead + trial - 14 + 512) % 256;
      if (target == ECC_DOUBLE_WORD || target == sync_word) begin
        target = (target + 3) % 256;
      end
      fresh = ecc_plan(target, 4 + trial);
      write_plan_word(target, ecc_plan(target, 3), single_mask(target + 3), "old word");
      plan_write(target, {6'h00, fresh}, OKAY, "new word");
      gap = write_response_cycle - seen_cycle;
      steps(700);
      expect_plan(target, hsiao_encode(fresh), $sformatf("word %0d written during its scrub (trial %0d)", target, trial));
      expect_plan(sync_word, hsiao_encode(ecc_plan(sync_word, 2)), "scrub sync word after its write-back");
      lead = gap;
    end
    swap_during_writebacks();
    scrub_meets_traversal();
    swap_during_scrub();
  endtask

  task automatic axi_reset_pulse();
    axi_rst_n = 1'b0;
    steps(6);
    axi_quiet = 1'b1;
    steps(20);
    to_drive_point();
    axi_rst_n = 1'b1;
    axi_quiet = 1'b0;
  endtask

  // Start the scrub and the traversal on the same erroneous words
  // A core reset clears both scrub pointers and holds the traversal until a strobe, so after the
  // release the scrub reads word 0 first and a strobe sends the traversal to it a few cycles later.
  task automatic scrub_meets_traversal();
    logic [31:0] value;
    note("starting the scrub and the traversal on the same words");
    axi_reset_pulse();
    for (int w = 0; w < 256; w++) begin
      plan_write(w, {6'h00, ecc_plan(w, 9)}, OKAY, "bank 1 rewrite");
    end
    for (int delay = 0; delay < 4; delay++) begin
      axi_reset_pulse();
      for (int w = 0; w < 4; w++) begin
        write_plan_word(w, ecc_plan(w, 10 + delay), single_mask(w + 3 * delay), "bank 1 error");
      end

      // Commit in core reset, then swap with a second core reset on the strobe
      core_reset_assert();
      write_register(ADDR_COMMAND, COMMAND_COMMIT);
      steps(10);
      core_reset_release();
      wait_ready(8, "after the core reset");
      strobe_request = 1'b1;
      step();
      core_reset_assert();
      expect_register(ADDR_STATUS, 32'h1B, 32'h11, "STATUS after the swap in core reset");

      // Release and send the traversal after the scrub
      steps(10);
      core_reset_release();
      wait_ready(8, "after the core reset");
      steps(delay);
      strobe_request = 1'b1;
      monitors_on = 1'b1;
      steps(1500);
      read_register(ADDR_SEC_COUNT, value);
      note($sformatf("strobe %0d cycles after the core reset: SEC_COUNT %0d for 4 words", delay, value[15:0]));
      if (value[15:0] == 16'd0 || value[15:0] > 16'd4) begin
        fail($sformatf("SEC_COUNT %0d for 4 single errors met by the scrub and the traversal", value[15:0]));
      end
    end
  endtask

  // Swap while the scrub corrects a freshly committed bank
  // Every word of the committed bank carries a single error, so scrub results arrive in about half
  // of all cycles when the strobe swaps. Delays of 0, 7 and 14 cycles on each bank put the swap on
  // every phase of that pattern. A result voided by the swap is found again later, so each word
  // still counts once. Each pair of rounds starts from an AXI reset, so the bank being filled is
  // never loaded and the scrub cannot correct it before the commit.
  task automatic swap_during_scrub();
    int bank;
    int delay;
    for (int round = 0; round < 6; round++) begin
      bank = (round % 2 == 0) ? 1 : 0;
      delay = 7 * ((round / 2 + round % 2) % 3);
      if (bank == 1) begin
        axi_reset_pulse();
      end
      note($sformatf("swapping to bank %0d %0d cycles after a commit of 256 single errors", bank, 40 + delay));
      for (int w = 0; w < 256; w++) begin
        write_plan_word(w, ecc_plan(w, 20 + round), single_mask(w + round), "single error fill");
      end
      write_register(ADDR_COMMAND, COMMAND_CLEAR);
      expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd0, "SEC_COUNT before the commit");

      // Commit, then swap while the scrub is busy
      write_register(ADDR_COMMAND, COMMAND_COMMIT);
      steps(40 + delay);
      strobe_request = 1'b1;
      steps(8);
      expect_register(ADDR_STATUS, 32'h1B, (bank == 1) ? 32'h11 : 32'h18, "STATUS after a swap during the scrub");

      // Count every word once
      poll_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd256, 20000, "SEC_COUNT after a swap during the scrub");
      steps(1500);
      expect_register(ADDR_SEC_COUNT, 32'hFFFF, 32'd256, "SEC_COUNT settled after a swap during the scrub");
      expect_register(ADDR_DED_COUNT, 32'hFFFF, 32'd0, "DED_COUNT after a swap during the scrub");
    end
  endtask

  // Swap while the traversal writes back errors, then rewrite the old bank at once
  task automatic swap_during_writebacks();
    logic [31:0] value;
    logic [31:0] clean;
    note("swapping banks while write-backs are pending");
    axi_reset_pulse();
    expect_register(ADDR_STATUS, 32'h1B, 32'h0, "STATUS after the AXI reset");

    // Put errors in bank 1 while no bank is loaded
    for (int w = 8; w < 120; w++) begin
      write_plan_word(w, ecc_plan(w, 6), single_mask(w + 5), "bank 1 errors");
    end
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    strobe_request = 1'b1;
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    strobe_request = 1'b1;
    steps(2);
    expect_register(ADDR_STATUS, 32'h1B, 32'h18, "STATUS after two swaps");

    // Rewrite the words around the traversal at the second swap
    for (int w = 8; w < 40; w++) begin
      plan_write(w, {6'h00, ecc_plan(w, 7)}, OKAY, "rewrite after the swap");
    end
    steps(600);
    for (int w = 8; w < 120; w++) begin
      plan_read(w, value, OKAY, "bank 1 after the swap");
      if (w < 40) begin
        clean = hsiao_encode(ecc_plan(w, 7));
        if (value !== clean) begin
          fail($sformatf("bank 1 word %0d reads %h after its rewrite, expected %h", w, value, clean));
        end
      end else begin
        clean = hsiao_encode(ecc_plan(w, 6));
        if (value !== clean && value !== (clean ^ single_mask(w + 5))) begin
          fail($sformatf("bank 1 word %0d reads %h, expected %h with or without its error", w, value, clean));
        end
      end
    end
  endtask

  // AXI reset alone with detections outstanding and a write in flight
  task automatic run_axi_reset();
    string name;
    int target;
    int reset_cycle;
    logic [31:0] value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] dropped;
    name = case_name;
    if (name == "") begin
      name = "workload";
    end
    load_case(name);
    watchdog_cycles = 3 * stim_count + 200000;
    if (flag_expected_count < 3) begin
      fail($sformatf("case %s has too few flags for the AXI reset run", name));
      finish_run();
    end
    reset_both();
    read_identity();
    apply_config();

    // Leave one clear command behind
    // An AXI reset returns the command toggles to 0, which must not look like a second clear.
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    expect_flags(0);
    start_stream(0, stim_count, 1'b1);

    // Wait for a flag whose estimate is still running
    target = flag_expected_count / 2;
    while (stream_on && (flags_seen < target || desc_taken >= flags_seen)) begin
      step();
    end
    note($sformatf("AXI reset after %0d flags and %0d descriptors", flags_seen, desc_taken));

    // Reset the AXI domain once a plan write is accepted and before its response
    fork
      axi_write(ADDR_PLAN + 12'd36, 32'h0012_3456, 4'hF, dropped);
    join_none
    while (!write_busy) begin
      step();
    end
    while (write_busy && !write_accepted) begin
      step();
    end
    if (!write_busy || s_axil_bvalid === 1'b1) begin
      fail("the plan write was answered before the AXI reset point");
    end
    axi_rst_n = 1'b0;
    reset_cycle = cycle;
    flag_check_on = 1'b0;
    flag_forbidden_from = reset_cycle + FLAG_BUDGET + 6;
    abort_allowed_below = FLAG_DEPTH;
    abort_required_from = flags_seen;
    for (int k = flags_seen - 1; k >= desc_taken; k--) begin
      if (flag_edge[k] >= reset_cycle - 30) begin
        abort_required_from = k;
      end
    end
    abort_required_below = FLAG_DEPTH;
    steps(6);
    axi_quiet = 1'b1;
    steps(40);
    to_drive_point();
    axi_rst_n = 1'b1;
    axi_quiet = 1'b0;

    // Access in the first axi_clk cycle after release
    fork
      axi_read(ADDR_ID, value, read_response);
      axi_write(ADDR_IRQ_ENABLE, 32'h3F, 4'hF, write_response);
    join
    if (read_response !== OKAY || value !== ID_VALUE) begin
      fail($sformatf("first read after the AXI reset gave %h, response %b", value, read_response));
    end
    if (write_response !== OKAY) begin
      fail($sformatf("first write after the AXI reset answered %b", write_response));
    end

    // Check the register defaults
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "IRQ_ENABLE written after the AXI reset");
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the AXI reset");
    expect_register(ADDR_INJECT_MASK, 32'hFFFF_FFFF, 32'h0, "INJECT_MASK after the AXI reset");
    expect_register(ADDR_STATUS, 32'h5B, 32'h0, "STATUS after the AXI reset");
    expect_register(ADDR_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after the AXI reset");
    for (int c = 0; c < carriers; c++) begin
      expect_register(ADDR_CARRIER + 12'(16 * c), 32'hFFFF_FFFF, 32'h0, "PATTERN_LO after the AXI reset");
      expect_register(ADDR_CARRIER + 12'(16 * c + 4), 32'hFFFF_FFFF, 32'h0, "PATTERN_HI after the AXI reset");
      expect_register(ADDR_CARRIER + 12'(16 * c + 8), 32'h0001_3FFF, 32'h0, "CARRIER_CFG after the AXI reset");
      expect_register(ADDR_CARRIER + 12'(16 * c + 12), 32'hFFFF, 32'h0, "POWER_FLOOR after the AXI reset");
    end

    // Keep streaming, with one descriptor for every flag
    wait_stream(name);
    wait_descriptors(flags_seen, 20000, "after the AXI reset");
    steps(300);
    note($sformatf("%0d flags, %0d descriptors, %0d aborted", flags_seen, desc_taken, desc_aborted));
    if (desc_taken != flags_seen) begin
      fail($sformatf("%0d descriptors for %0d flags", desc_taken, flags_seen));
    end
    if (desc_aborted == 0) begin
      fail("no descriptor was aborted by the AXI reset");
    end
    expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'(flags_seen), "DET_COUNT kept through the AXI reset");
    print_figures(1'b0);
  endtask

  // Each reset alone in mid-traffic, and both ports in the first cycle after it
  task automatic run_reset_first();
    string name;
    int stop;
    int release_cycle;
    int reset_cycle;
    int level;
    logic [63:0] held;
    logic [31:0] value;
    logic [1:0] response;
    name = case_name;
    if (name == "") begin
      name = "workload";
    end
    load_case(name);
    watchdog_cycles = stim_count + 200000;

    // Hold both resets from time zero and judge nothing before they act
    note("holding both resets");
    steps(4);
    core_quiet = 1'b1;
    axi_quiet = 1'b1;
    steps(8);
    check_known("in reset");

    // Offer a sample and a read for the first cycle after release
    build_aligned_stream(GENERATED_BASE, carriers, stop);
    stim[stop] = sample_line(5, 32'h0);
    stim[stop + 1] = STIM_END;
    intake_restart();
    start_stream(GENERATED_BASE, stop + 1, 1'b0);
    to_drive_point();
    release_cycle = cycle;
    core_quiet = 1'b0;
    axi_quiet = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    monitors_on = 1'b1;
    axi_read(ADDR_ID, value, response);
    if (response !== OKAY || value !== ID_VALUE) begin
      fail($sformatf("first read after both resets gave %h, response %b", value, response));
    end
    wait_stream("first samples");
    if (accept_edge[GENERATED_BASE] < 0 || accept_edge[GENERATED_BASE] - release_cycle > 5) begin
      fail($sformatf("first sample accepted %0d edges after release", accept_edge[GENERATED_BASE] - release_cycle));
    end
    check_known("after both resets");
    if ({det_valid, desc_valid, s_axil_bvalid, s_axil_rvalid, irq} !== 5'b0 || smp_ready !== 1'b1) begin
      fail("control outputs wrong after both resets");
    end
    read_identity();
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'd1, "SEQ_ERR_COUNT after the first samples");

    // Reset the core alone in mid-traffic, with the lanes stalled
    // Three queued descriptors fill the output register and the skid buffer behind it, and a later
    // detection is still outstanding, so the reset meets all of them. desc_data must hold.
    apply_config();
    intake_restart();
    clear_monitors();
    expect_flags(0);
    lane_mode = 2;
    start_stream(0, stim_count, 1'b1);
    level = 0;
    while (stream_on && (level < 3 || flags_seen <= level)) begin
      read_register(ADDR_QUEUE_LEVEL, value);
      level = int'(value[7:0]);
    end
    if (!stream_on || desc_valid !== 1'b1) begin
      fail($sformatf("the stream ended or desc_valid is low with %0d descriptors queued", level));
    end
    held = desc_data;
    note($sformatf("core reset at line %0d, %0d descriptors queued, %0d flags", stream_index, level, flags_seen));
    reset_cycle = cycle;
    core_reset_assert();
    lane_mode = 0;
    expect_register(ADDR_CTRL, 32'h3, config_value(ADDR_CTRL), "CTRL in core reset");
    expect_register(ADDR_STATUS, 32'h20, 32'h20, "STATUS in core reset");
    build_aligned_stream(GENERATED_BASE, carriers, stop);
    stim[stop] = sample_line(5, 32'h0);
    stim[stop + 1] = STIM_END;
    intake_restart();
    start_stream(GENERATED_BASE, stop + 1, 1'b0);
    wait_until_cycle(reset_cycle + 40);
    release_cycle = cycle;
    core_reset_release();
    wait_ready(8, "after the core reset");
    if (desc_valid !== 1'b0 || desc_data !== held) begin
      fail($sformatf("desc_valid %b and desc_data %h after the core reset, held %h before it", desc_valid, desc_data,
                     held));
    end
    axi_read(ADDR_QUEUE, value, response);
    if (response !== OKAY) begin
      fail($sformatf("queue read in the first cycle out of core reset answered %b", response));
    end
    wait_stream("samples after the core reset");
    if (accept_edge[GENERATED_BASE] < 0 || accept_edge[GENERATED_BASE] - release_cycle > 5) begin
      fail($sformatf("first sample accepted %0d edges after the core reset", accept_edge[GENERATED_BASE] - release_cycle));
    end
    clear_monitors();
    monitors_on = 1'b1;
    steps(8);
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'd1, "SEQ_ERR_COUNT after the core reset");

    // Reset the AXI domain alone with a read in flight and samples flowing
    build_aligned_stream(GENERATED_BASE, 3000, stop);
    start_stream(GENERATED_BASE, stop, 1'b1);
    steps(100);
    fork
      axi_read(ADDR_QUEUE + 12'd4, value, response);
    join_none
    while (!read_busy) begin
      step();
    end
    while (read_busy && !read_accepted) begin
      step();
    end
    if (!read_busy || s_axil_rvalid === 1'b1) begin
      fail("the queue read was answered before the AXI reset point");
    end
    axi_rst_n = 1'b0;
    steps(6);
    axi_quiet = 1'b1;
    steps(30);
    to_drive_point();
    axi_rst_n = 1'b1;
    axi_quiet = 1'b0;
    axi_read(ADDR_ID, value, response);
    if (response !== OKAY || value !== ID_VALUE) begin
      fail($sformatf("first read after the AXI reset gave %h, response %b", value, response));
    end
    expect_register(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the AXI reset");
    wait_stream("samples through the AXI reset");
    steps(8);
    check_known("at the end");
    window_access_in_core_reset();
    plan_read_in_axi_reset();
    test_mode_bypass();
  endtask

  // Read a queue word with one macro read
  // The clk side performs a window access once, so with no descriptor waiting behind the output
  // register the queue macro sees exactly one read for the transfer. The count comes from the
  // macro's model.
  task automatic queue_read_once(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 input string label);
    int reads_before;
    reads_before = sram_activity::queue_reads;
    axi_read(address, data, response);
    steps(8);
    if (sram_activity::queue_reads - reads_before != 1) begin
      fail($sformatf("%s: the read of %h made %0d reads of the queue macro, expected 1", label, address,
                     sram_activity::queue_reads - reads_before));
    end
  endtask

  // Assert the core reset at each point of a window access
  // Only an OKAY answer promises an effect, so a write answered SLVERR may leave either word.
  task automatic window_access_in_core_reset();
    logic [31:0] queue_word;
    logic [31:0] value;
    logic [31:0] current;
    logic [1:0] response;
    logic [25:0] fresh;
    int refused [3];
    int answered [3];
    string kinds [3];
    kinds = '{"plan write", "plan read", "queue read"};

    // Queue one descriptor of the case
    // A queue read answered early would return 0, so the word read back must not be 0.
    note("queueing one descriptor for the window accesses");
    core_reset_assert();
    steps(10);
    core_reset_release();
    wait_ready(8, "after the core reset");
    intake_restart();
    clear_monitors();
    monitors_on = 1'b1;
    apply_config();
    expect_flags(0);
    start_stream(0, stim_count, 1'b1);
    while (stream_on && desc_taken < 1) begin
      step();
    end
    stream_on = 1'b0;
    queue_read_once(ADDR_QUEUE, queue_word, response, "queue word 0");
    if (response !== OKAY || queue_word !== desc_expected[0][31:0] || queue_word == 32'h0) begin
      fail($sformatf("queue word 0 reads %h, response %b, expected %h", queue_word, response, desc_expected[0][31:0]));
    end

    // Sweep the reset over each access
    note("asserting the core reset during plan and queue window accesses");
    fresh = plan_word(1'b1, 1, 100, 8);
    plan_write(20, {6'h00, fresh}, OKAY, "plan word before the core resets");
    current = hsiao_encode(fresh);
    for (int kind = 0; kind < 3; kind++) begin
      refused[kind] = 0;
      answered[kind] = 0;
      for (int delay = 0; delay < 10; delay++) begin
        fresh = plan_word(1'b1, kind, 200 * kind + delay, 8 + delay);
        value = 32'h0;
        response = 2'bxx;
        fork
          begin
            case (kind)
              0: axi_write(ADDR_PLAN + 12'd80, {6'h00, fresh}, 4'hF, response);
              1: axi_read(ADDR_PLAN + 12'd80, value, response);
              default: axi_read(ADDR_QUEUE, value, response);
            endcase
          end
          begin
            to_drive_point();
            steps(delay);
            core_reset_assert();
          end
        join
        steps(8);
        core_reset_release();
        wait_ready(8, "after a core reset during a window access");
        monitors_on = 1'b1;

        // Check the answer against the word
        if (response === SLVERR) begin
          refused[kind]++;
        end else if (response === OKAY) begin
          answered[kind]++;
        end else begin
          fail($sformatf("%s with the core reset %0d cycles in answered %b", kinds[kind], delay, response));
        end
        if (kind == 0) begin
          plan_read(20, value, OKAY, "plan word after a core reset");
          if (value !== hsiao_encode(fresh) && (response === OKAY || value !== current)) begin
            fail($sformatf("plan write answered %b with the core reset %0d cycles in, word reads %h", response, delay,
                           value));
          end
          current = value;
        end else if (response === OKAY && value !== ((kind == 1) ? current : queue_word)) begin
          fail($sformatf("%s answered OKAY with %h with the core reset %0d cycles in, expected %h", kinds[kind], value,
                         delay, (kind == 1) ? current : queue_word));
        end
      end
      note($sformatf("%s: %0d answered, %0d refused", kinds[kind], answered[kind], refused[kind]));
      if (answered[kind] == 0 || refused[kind] == 0) begin
        fail($sformatf("%s: the core reset sweep did not cross the access", kinds[kind]));
      end
    end
  endtask

  // Drop a plan read with an AXI reset, then read again
  // The first AXI reset returns the active bank to 0, so every later one keeps the window on bank 1.
  task automatic plan_read_in_axi_reset();
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0] response;
    logic [25:0] first;
    logic [25:0] second;
    note("dropping plan reads with an AXI reset");
    axi_reset_pulse();
    first = plan_word(1'b1, 3, 1234, 5);
    second = plan_word(1'b1, 4, 2345, 6);
    plan_write(21, {6'h00, first}, OKAY, "plan word before the AXI resets");
    plan_write(22, {6'h00, second}, OKAY, "plan word before the AXI resets");
    for (int delay = 0; delay < 8; delay++) begin
      fork
        axi_read(ADDR_PLAN + 12'd84, value, response);
        begin
          to_drive_point();
          steps(delay);
          axi_reset_pulse();
        end
      join
      axi_read(ADDR_PLAN + 12'd88, other, response);
      if (response !== OKAY || other !== hsiao_encode(second)) begin
        fail($sformatf("plan read after an AXI reset %0d cycles into another gave %h, response %b", delay, other,
                       response));
      end
      expect_plan(21, hsiao_encode(first), "plan read after an AXI reset");
    end
  endtask

  // Bypass the reset synchronizers in test mode
  // Each reset is asserted a quarter cycle after a falling edge and checked before the next rising
  // edge, so only the bypass can have acted.
  task automatic test_mode_bypass();
    int stop;
    int seen_cycle;
    logic [1:0] response;
    logic [31:0] value;
    note("asserting both resets in test mode");
    write_register(ADDR_IRQ_ENABLE, 32'h8);
    build_aligned_stream(GENERATED_BASE, carriers, stop);
    stim[stop] = sample_line(5, 32'h0);
    stim[stop + 1] = STIM_END;
    start_stream(GENERATED_BASE, stop + 1, 1'b1);
    wait_stream("samples with a bad tag");
    wait_for_irq(200, "sequence error interrupt", seen_cycle);

    // Assert each reset between clock edges
    test_mode = 1'b1;
    steps(2);
    monitors_on = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns / 4.0);
    if (irq !== 1'b0 || smp_ready !== 1'b1) begin
      fail($sformatf("irq %b and smp_ready %b a quarter cycle into an AXI reset in test mode", irq, smp_ready));
    end
    rst_n = 1'b0;
    #(period_ns / 4.0);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high a quarter cycle into a core reset in test mode");
    end
    core_quiet = 1'b1;
    axi_quiet = 1'b1;
    steps(4);

    // Release in test mode, then leave it
    to_drive_point();
    core_quiet = 1'b0;
    axi_quiet = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step();
    if (smp_ready !== 1'b1) begin
      fail("smp_ready low one edge after the release in test mode");
    end
    steps(4);
    test_mode = 1'b0;
    steps(2);
    if (smp_ready !== 1'b1) begin
      fail("smp_ready fell when test mode ended");
    end
    axi_read(ADDR_ID, value, response);
    if (response !== OKAY || value !== ID_VALUE) begin
      fail($sformatf("read after test mode gave %h, response %b", value, response));
    end
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, 32'h0, "IRQ_ENABLE after the AXI reset in test mode");
    expect_register(ADDR_SEQ_ERR_COUNT, 32'hFFFF, 32'h0, "SEQ_ERR_COUNT after the core reset in test mode");
    check_known("after test mode");
  endtask

  // Replay the sequence case, then detections owed at a re-alignment
  // realign_history re-aligns while carrier 1 waits for the estimator with a complete record, and
  // realign_order re-aligns with two records open, and realign_late is realign_history with bit 7
  // of the word index set at the error. Their descriptors come from the model as usual.
  task automatic run_sequence();
    run_case("sequence", 1);
    note("re-alignment with a detection waiting for the estimator");
    run_case("realign_history", 0);
    note("re-alignment with the records of two detections open");
    run_case("realign_order", 0);
    note("re-alignment with a detection waiting and bit 7 of the word index set");
    run_case("realign_late", 0);
  endtask

  // Crossings in the last cycles before a strobe
  // Each pair of superframes has a window superframe W and an empty one E, swapped at every strobe.
  // W opens one window of the last carrier at its last symbol, and that carrier's UW, built on odd
  // samples alone, first crosses on its odd sample of that symbol, k cycles before the strobe, with
  // k - 1 bubbles between. Carrier 0 has a window over all of W and a UW that crosses on the strobe's
  // own sample, which must not flag. Carrier 3 crosses on its odd sample of symbol 0 of E, whose
  // window is in word 3 behind three skipped words, to hold the traversal to its load time.
  localparam int STROBE_ROUNDS = 12;
  localparam int STROBE_LAST_SYMBOL = 40;
  localparam int STROBE_EMPTY_SYMBOLS = 8;
  localparam int STROBE_LOAD_CARRIER = 3;
  localparam int STROBE_LOAD_WORD = 3;

  function automatic logic [23:0] strobe_line(input bit strobe, input int tag, input bit on);
    return {2'b00, strobe, 1'b1, 4'(tag), on ? 8'd16 : 8'd0, 8'd0};
  endfunction

  task automatic strobe_fill_bank(input bit with_windows);
    logic [25:0] data;
    for (int w = 0; w < 256; w++) begin
      data = plan_word(1'b0, 0, 0, 0);
      if (with_windows && w == 0) begin
        data = plan_word(1'b1, 0, 0, 63);
      end else if (with_windows && w == 1) begin
        data = plan_word(1'b1, carriers - 1, STROBE_LAST_SYMBOL, 1);
      end else if (!with_windows && w < STROBE_LOAD_WORD) begin
        data = plan_word(1'b1, 15, 0, 1);
      end else if (!with_windows && w == STROBE_LOAD_WORD) begin
        data = plan_word(1'b1, STROBE_LOAD_CARRIER, 0, 1);
      end
      plan_write(w, {6'h00, data}, OKAY, "strobe plan fill");
    end
  endtask

  task automatic run_strobe_windows();
    int last_carrier;
    int index;
    int stop;
    int cross_line [STROBE_ROUNDS];
    int load_line [STROBE_ROUNDS];
    int strobe_lines [2 * STROBE_ROUNDS];
    int lead;
    int latency;
    int found;
    bit on;
    note("crossings before a strobe");

    // Let both resets act before reset_both judges the ports
    monitors_on = 1'b0;
    stream_on = 1'b0;
    axi_idle();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    steps(8);
    reset_both();
    read_identity();
    watchdog_cycles = cycle + 400000;
    last_carrier = carriers - 1;
    lane_stop_line = -1;
    lane_resume_line = -1;
    lane_mode = 0;

    // Configure the three carriers
    for (int n = 0; n < 3; n++) begin
      int c;
      c = (n == 0) ? last_carrier : ((n == 1) ? 0 : STROBE_LOAD_CARRIER);
      write_register(ADDR_CARRIER + 12'(16 * c + 8), 32'h0001_04FF);
      write_register(ADDR_CARRIER + 12'(16 * c + 12), 32'd4096);
    end
    write_register(ADDR_CTRL, 32'h1);

    // Make W active and commit E behind it
    strobe_fill_bank(1'b1);
    write_register(ADDR_COMMAND, COMMAND_COMMIT);
    strobe_request = 1'b1;
    steps(8);
    expect_register(ADDR_STATUS, 32'h3, 32'h1, "STATUS with W active");
    strobe_fill_bank(1'b0);
    write_register(ADDR_COMMAND, COMMAND_COMMIT);

    // Build the superframe pairs
    index = GENERATED_BASE;
    for (int k = 1; k <= STROBE_ROUNDS; k++) begin
      for (int s = 0; s <= STROBE_LAST_SYMBOL; s++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int c = 0; c < carriers; c++) begin
            on = (c == last_carrier && phase == 1 && s >= STROBE_LAST_SYMBOL - 32)
                 || (c == 0 && phase == 0 && s >= STROBE_LAST_SYMBOL - 31)
                 || (c == STROBE_LOAD_CARRIER && phase == 1 && s >= STROBE_LAST_SYMBOL - 31);
            if (k > 1 && s == 0 && phase == 0 && c == 0) begin
              strobe_lines[2 * k - 3] = index;
            end
            if (c == last_carrier && phase == 1 && s == STROBE_LAST_SYMBOL) begin
              cross_line[k - 1] = index;
            end
            stim[index] = strobe_line(k > 1 && s == 0 && phase == 0 && c == 0, c, on);
            index++;
          end
        end
      end
      for (int b = 1; b < k; b++) begin
        stim[index] = 24'h0;
        index++;
      end
      for (int s = 0; s < STROBE_EMPTY_SYMBOLS; s++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int c = 0; c < carriers; c++) begin
            on = s == 0 && ((c == 0 && phase == 0) || (c == STROBE_LOAD_CARRIER && phase == 1));
            if (s == 0 && phase == 0 && c == 0) begin
              strobe_lines[2 * k - 2] = index;
            end
            if (s == 0 && phase == 1 && c == STROBE_LOAD_CARRIER) begin
              load_line[k - 1] = index;
            end
            stim[index] = strobe_line(s == 0 && phase == 0 && c == 0, c, on);
            index++;
          end
        end
      end
    end
    stim[index] = STIM_END;
    stop = index;

    // Stream, and commit again after every swap
    start_stream(GENERATED_BASE, stop, 1'b1);
    for (int n = 0; n < 2 * STROBE_ROUNDS - 1; n++) begin
      while (stream_on && stream_index < strobe_lines[n] + 4 * carriers) begin
        step();
      end
      expect_register(ADDR_STATUS, 32'h3, (n % 2 == 0) ? 32'h0 : 32'h1, $sformatf("STATUS after strobe %0d", n));
      write_register(ADDR_COMMAND, COMMAND_COMMIT);
    end
    wait_stream("strobe rounds");
    wait_descriptors(flags_seen, 20000, "strobe rounds");
    steps(40);

    // Judge each round
    for (int k = 1; k <= STROBE_ROUNDS; k++) begin
      lead = accept_edge[strobe_lines[2 * k - 2]] - accept_edge[cross_line[k - 1]];
      if (lead != k) begin
        fail($sformatf("k %0d: the crossing was accepted %0d cycles before the strobe", k, lead));
      end
      found = -1;
      for (int f = 0; f < flags_seen && f < FLAG_DEPTH; f++) begin
        latency = flag_edge[f] - accept_edge[cross_line[k - 1]];
        if (flag_carrier_seen[f] == 4'(last_carrier) && latency >= 1 && latency <= FLAG_BUDGET) begin
          found = latency;
        end
      end
      if (found < 0) begin
        fail($sformatf("k %0d: no flag for carrier %0d at symbol %0d, accepted %0d cycles before the strobe", k,
                       last_carrier, STROBE_LAST_SYMBOL, lead));
      end else begin
        note($sformatf("k %0d: flag on carrier %0d %0d edges after its sample", k, last_carrier, found));
      end
      found = -1;
      for (int f = 0; f < flags_seen && f < FLAG_DEPTH; f++) begin
        latency = flag_edge[f] - accept_edge[load_line[k - 1]];
        if (flag_carrier_seen[f] == 4'(STROBE_LOAD_CARRIER) && latency >= 1 && latency <= FLAG_BUDGET) begin
          found = latency;
        end
      end
      if (found < 0) begin
        fail($sformatf("k %0d: no flag for carrier %0d in symbol 0, window in word %0d", k, STROBE_LOAD_CARRIER,
                       STROBE_LOAD_WORD));
      end
    end
    for (int f = 0; f < flags_seen && f < FLAG_DEPTH; f++) begin
      if (flag_carrier_seen[f] == 4'd0) begin
        fail($sformatf("flag %0d on carrier 0 from a window of the previous superframe", f));
      end
    end
    if (flags_seen != 2 * STROBE_ROUNDS) begin
      fail($sformatf("%0d flags in the strobe rounds, expected %0d", flags_seen, 2 * STROBE_ROUNDS));
    end
    expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'(flags_seen), "DET_COUNT after the strobe rounds");
    note($sformatf("%0d flags and %0d descriptors in the strobe rounds", flags_seen, desc_taken));
  endtask
