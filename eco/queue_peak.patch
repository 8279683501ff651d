diff --git a/doc/interface.rst b/doc/interface.rst
index f07a9bd..6ea6d9b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -379,6 +379,11 @@ Register map
      - RO
      - 0
      - core reset
+   * - 0x040
+     - QUEUE_PEAK (A1 stepping)
+     - RO
+     - 0
+     - core reset, loaded by ``clear_counters``
    * - 0x100 + 0x10*c
      - PATTERN_LO(c)
      - RW
@@ -549,7 +554,8 @@ of IRQ_STATUS, acts at the next ``clk`` edge.
      - clear_counters
      - WO
      - Clears SEC_COUNT, DED_COUNT, DED_FIRST, the double-error marks,
-       SEQ_ERR_COUNT, DET_COUNT, DET_OVERRUN and QUEUE_FULL_COUNT.
+       SEQ_ERR_COUNT, DET_COUNT, DET_OVERRUN and QUEUE_FULL_COUNT, and
+       loads QUEUE_PEAK with the queue level.
    * - 2
      - clear_seq_error
      - WO
@@ -616,12 +622,12 @@ INJECT_MASK (0x01C)
      - 0
      - Codeword bits flipped by the next plan write after ``inject_arm``
 
-Counters (0x020 to 0x03C)
+Counters (0x020 to 0x040)
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
 These registers live in the ``clk`` domain, are cleared by a core reset, and
-read 0 in their unused upper bits. All but QUEUE_LEVEL are also cleared by
-``clear_counters``. A sequence error is counted, and sets STATUS.seq_error, at
+read 0 in their unused upper bits. All but QUEUE_LEVEL and QUEUE_PEAK are also
+cleared by ``clear_counters``. A sequence error is counted, and sets STATUS.seq_error, at
 the ``clk`` edge after its sample is accepted, and sets IRQ_STATUS bit 3 at the
 edge after that.
 
@@ -674,6 +680,35 @@ edge after that.
      - 7:0
      - 0
      - Descriptors in the output queue, the output register included
+   * - 0x040
+     - QUEUE_PEAK
+     - 7:0
+     - 0
+     - The highest QUEUE_LEVEL since the core reset or the last
+       ``clear_counters`` (A1 stepping)
+
+QUEUE_PEAK (0x040)
+~~~~~~~~~~~~~~~~~~
+
+QUEUE_PEAK is the one register that the A1 stepping adds. In the A stepping
+the address is unmapped and reads 0.
+
+The register is updated at every ``clk`` edge from the queue level after the
+edge before, so it follows a rise of the level one edge late, and a transfer
+never lowers it. A descriptor that finds the queue empty goes straight to the
+output register, so it enters the queue at the edge at which ``desc_valid``
+rises. ``clear_counters`` acts at the ``clk`` edge after the ``axi_clk`` edge
+at which BVALID of its COMMAND write rises. It loads the level after that
+BVALID edge instead of the highest one, because the queue has held that level
+since the clear. An AXI reset leaves the register as it is.
+
+The read data is taken at the ``axi_clk`` edge at which RVALID rises. A read
+therefore returns the highest of the levels after the ``clk`` edges from the
+BVALID edge of the last clear, or from the release of the core reset, up to
+and including the ``axi_clk`` edge before the one at which RVALID rises.
+QUEUE_LEVEL, read at the same edge, also counts the ``clk`` edge in between.
+The table under Where requests meet gives the outcome of each event at the
+edges around an update.
 
 Carrier registers (0x100 + 0x10*c)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -876,6 +911,26 @@ resource.
        event.
    * - Counter event and ``clear_counters`` in the same cycle
      - The clear wins and the event is not counted.
+   * - Descriptor entry and a QUEUE_PEAK read
+     - An entry at the ``clk`` edge just before the ``axi_clk`` edge at which
+       RVALID rises is not in the read data. One at the ``axi_clk`` edge
+       before that is.
+   * - Transfer and the edge at which ``clear_counters`` acts
+     - The clear loads the level from before the transfer, so just after the
+       clear QUEUE_PEAK reads one above QUEUE_LEVEL. A transfer at the BVALID
+       edge or earlier is part of the loaded level.
+   * - Descriptor entry and the edge at which ``clear_counters`` acts
+     - The clear loads the level before the entry, and QUEUE_PEAK takes the
+       new level at the next edge.
+   * - ``clear_counters`` and a QUEUE_PEAK read
+     - A read whose RVALID rises at the BVALID edge of the clear returns the
+       value before the clear. A read whose RVALID rises at a later edge
+       returns the value after it.
+   * - Core reset and a QUEUE_PEAK update
+     - The reset wins. A read whose RVALID rises at the edge at which the
+       reset takes effect, or earlier, returns the value before the reset.
+       Later reads return 0 until a descriptor enters after the release,
+       and a clear during the reset leaves 0.
    * - Interrupt event and a W1C of the same bit in the same cycle
      - The bit stays set.
    * - AXI write of any register and a core reset
diff --git a/model/test_model.py b/model/test_model.py
index 27c3069..1251945 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -262,6 +262,20 @@ def test_realignment_cuts_open_records():
         assert (fields["frac"], fields["freq"], fields["phase"]) == (0, 0, 0)
     assert not any(estimate.flag.cut for estimate in case.result.estimates[:-2])
 
+
+def test_queue_peak_follows_the_level():
+    levels = [0, 1, 2, 3, 3, 2, 1, 2, 1, 1, 2, 3, 0]
+    clears = [False] * len(levels)
+    assert model.queue_peak(levels, clears) == [0, 0, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3]
+
+    # Clear with a transfer at the clear's own edge, and with an entry there
+    clears[6] = True
+    assert model.queue_peak(levels, clears)[6:] == [2, 2, 2, 2, 2, 2, 3]
+    clears[6] = False
+    clears[10] = True
+    assert model.queue_peak(levels, clears)[9:] == [3, 1, 2, 3]
+
+
 def test_generated_cases_reproduce():
     assert CASES.is_dir(), CASES
     folders = sorted(path for path in CASES.iterdir() if (path / "stim.hex").exists())
diff --git a/model/uwd_model.py b/model/uwd_model.py
index a6e8542..be7dd01 100644
--- a/model/uwd_model.py
+++ b/model/uwd_model.py
@@ -35,6 +35,7 @@ ADDR_DET_COUNT = 0x030
 ADDR_DET_OVERRUN = 0x034
 ADDR_QUEUE_FULL_COUNT = 0x038
 ADDR_QUEUE_LEVEL = 0x03C
+ADDR_QUEUE_PEAK = 0x040
 CARRIER_BASE = 0x100
 PLAN_BASE = 0x400
 QUEUE_BASE = 0x800
@@ -218,6 +219,23 @@ class Registers:
         )
 
 
+def queue_peak(levels, clears):
+    """QUEUE_PEAK after each clk edge, from the queue level after each edge and the edges at which a clear acts.
+
+    The register takes the level after the edge before, so it follows a rise one edge late, and a
+    clear loads that level instead of the highest one. A core reset before edge 0 leaves 0.
+    """
+    peak = 0
+    before = 0
+    values = []
+    for level, clear in zip(levels, clears):
+        if clear or before > peak:
+            peak = before
+        values.append(peak)
+        before = level
+    return values
+
+
 # Intake
 
 @dataclass
diff --git a/rtl/kutno_uwd.sv b/rtl/kutno_uwd.sv
index 0ea68e7..408a4aa 100644
--- a/rtl/kutno_uwd.sv
+++ b/rtl/kutno_uwd.sv
@@ -150,6 +150,7 @@ module kutno_uwd
     logic                          outq_ack;
     logic [31:0]                   outq_rdata;
     logic [7:0]                    queue_level;
+    logic [7:0]                    queue_peak;
     logic [15:0]                   queue_full_count;
     logic                          evt_qfull;
 
@@ -559,6 +560,7 @@ module kutno_uwd
         .outq_rdata       (outq_rdata),
         .cmd_clear_tgl    (cmd_clear_tgl),
         .queue_level      (queue_level),
+        .queue_peak       (queue_peak),
         .queue_full_count (queue_full_count),
         .evt_qfull        (evt_qfull)
     );
@@ -635,6 +637,7 @@ module kutno_uwd
         .det_overrun        (det_overrun),
         .queue_full_count   (queue_full_count),
         .queue_level        (queue_level),
+        .queue_peak         (queue_peak),
         .evt_swap           (evt_swap),
         .evt_sec            (evt_sec),
         .evt_ded            (evt_ded),
diff --git a/rtl/uwd_axil_regs.sv b/rtl/uwd_axil_regs.sv
index 8439507..bbed426 100644
--- a/rtl/uwd_axil_regs.sv
+++ b/rtl/uwd_axil_regs.sv
@@ -71,6 +71,7 @@ module uwd_axil_regs
     input  logic [15:0]                 det_overrun,
     input  logic [15:0]                 queue_full_count,
     input  logic [7:0]                  queue_level,
+    input  logic [7:0]                  queue_peak,
 
     input  logic                        evt_swap,
     input  logic                        evt_sec,
@@ -329,6 +330,7 @@ module uwd_axil_regs
             8'h0D: register_value = {16'd0, det_overrun};
             8'h0E: register_value = {16'd0, queue_full_count};
             8'h0F: register_value = {24'd0, queue_level};
+            8'h10: register_value = {24'd0, queue_peak};
             default: begin
                 for (int c = 0; c < CARRIERS; c++) begin
                     if (ar_word[7:2] == 6'(16 + c)) begin
diff --git a/rtl/uwd_output_queue.sv b/rtl/uwd_output_queue.sv
index e7ba993..c7d26e6 100644
--- a/rtl/uwd_output_queue.sv
+++ b/rtl/uwd_output_queue.sv
@@ -28,6 +28,7 @@ module uwd_output_queue (
 
     input  logic                        cmd_clear_tgl,
     output logic [7:0]                  queue_level,
+    output logic [7:0]                  queue_peak,
     output logic [15:0]                 queue_full_count,
     output logic                        evt_qfull
 );
@@ -348,4 +349,15 @@ module uwd_output_queue (
         end
     end
 
+    // Hold the highest level since the last clear
+    // A clear loads the level of its cycle rather than 0, because the queue has held that level
+    // since the clear.
+    always_ff @(posedge clk or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            queue_peak <= 8'd0;
+        end else if (clear_pulse || (queue_level > queue_peak)) begin
+            queue_peak <= queue_level;
+        end
+    end
+
 endmodule
diff --git a/tb/kutno_uwd_directed.svh b/tb/kutno_uwd_directed.svh
index eb86a89..bd97dad 100644
--- a/tb/kutno_uwd_directed.svh
+++ b/tb/kutno_uwd_directed.svh
@@ -1445,3 +1445,294 @@
     expect_register(ADDR_DET_COUNT, 32'hFFFF, 32'(flags_seen), "DET_COUNT after the strobe rounds");
     note($sformatf("%0d flags and %0d descriptors in the strobe rounds", flags_seen, desc_taken));
   endtask
+
+  // Read QUEUE_PEAK and compare it with the bench's register
+  // The read data is taken at the axi_clk edge at which RVALID rises, from the register as it stood
+  // after the clk edge before.
+  task automatic expect_queue_peak(input string label, output int answer_edge);
+    logic [31:0] value;
+    int expected;
+    read_register(ADDR_QUEUE_PEAK, value);
+    answer_edge = rvalid_edge;
+    expected = peak_after[(answer_edge - 1) % PEAK_HISTORY];
+    if (value !== 32'(expected)) begin
+      fail($sformatf("%s: QUEUE_PEAK reads %0d with RVALID at edge %0d, expected %0d", label, value, answer_edge,
+                     expected));
+    end
+  endtask
+
+  task automatic check_queue_peak(input string label);
+    int answer_edge;
+    expect_queue_peak(label, answer_edge);
+  endtask
+
+  // QUEUE_PEAK through a fill, transfers, clears and core resets
+  task automatic run_queue_peak();
+    int level;
+    int answer_edge;
+    logic [31:0] value;
+    load_case("schedule");
+    watchdog_cycles = cycle + 3 * stim_count + 100000;
+    reset_both();
+    read_identity();
+    expect_register(ADDR_QUEUE_PEAK, 32'hFFFF_FFFF, 32'h0, "QUEUE_PEAK after both resets");
+    apply_config();
+
+    // Stream with the lanes stalled, taking the first descriptors one by one
+    expect_flags(0);
+    lane_mode = 2;
+    start_stream(0, stim_count, 1'b1);
+    peak_meets_entries(12);
+
+    // Fill the queue with the rest
+    wait_stream("stalled stream");
+    steps(1000);
+    level = flags_seen - desc_taken;
+    note($sformatf("%0d flags, %0d descriptors taken, %0d queued", flags_seen, desc_taken, level));
+    if (flags_seen != flag_expected_count || level < 20 || queue_known != level) begin
+      fail($sformatf("%0d of %0d flags and %0d descriptors queued, the bench follows %0d", flags_seen,
+                     flag_expected_count, level, queue_known));
+    end
+    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'(level), "QUEUE_LEVEL with the lanes stalled");
+    expect_register(ADDR_QUEUE_PEAK, 32'hFFFF_FFFF, 32'(level), "QUEUE_PEAK with the lanes stalled");
+
+    // Take three descriptors, and the peak holds
+    for (int k = 0; k < 3; k++) begin
+      lane_mode = 3;
+      steps(4);
+      expect_register(ADDR_QUEUE_PEAK, 32'hFFFF_FFFF, 32'(level), "QUEUE_PEAK while the queue drains");
+    end
+    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'(level - 3), "QUEUE_LEVEL after three transfers");
+    peak_meets_transfers();
+
+    // Drain, then clear the empty queue
+    lane_mode = 0;
+    wait_descriptors(flags_seen, 20000, "queue drain");
+    steps(40);
+    expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'h0, "QUEUE_LEVEL after the drain");
+    read_register(ADDR_QUEUE_PEAK, value);
+    note($sformatf("QUEUE_PEAK %0d after the drain", value));
+    if (value == 32'h0) begin
+      fail("QUEUE_PEAK fell to 0 when the queue drained");
+    end
+    check_queue_peak("QUEUE_PEAK after the drain");
+    write_register(ADDR_QUEUE_PEAK, 32'h0);
+    expect_register(ADDR_QUEUE_PEAK, 32'hFFFF_FFFF, value, "QUEUE_PEAK after a write to it");
+    write_register(ADDR_COMMAND, COMMAND_CLEAR);
+    expect_register(ADDR_QUEUE_PEAK, 32'hFFFF_FFFF, 32'h0, "QUEUE_PEAK after a clear of the empty queue");
+    peak_meets_resets(6);
+  endtask
+
+  // Read QUEUE_PEAK and clear the counters around a descriptor's entry into the empty queue
+  // The estimate of an idle burst takes a fixed time, so the first descriptor gives the distance
+  // from flag to entry, and each later flag places the clear and the reads at a new offset.
+  task automatic peak_meets_entries(input int trials);
+    int lead;
+    int flag_cycle;
+    int write_edge;
+    int read_edges [3];
+    bit read_close;
+    bit read_after;
+    bit clear_with;
+    bit clear_after;
+    lead = 0;
+    read_close = 1'b0;
+    read_after = 1'b0;
+    clear_with = 1'b0;
+    clear_after = 1'b0;
+    for (int trial = 0; trial < trials; trial++) begin
+      while (stream_on && flags_seen <= trial) begin
+        step();
+      end
+      if (flags_seen <= trial) begin
+        fail($sformatf("the stream ended after %0d flags", flags_seen));
+        return;
+      end
+      flag_cycle = flag_edge[trial];
+      write_edge = -1;
+      for (int k = 0; k < 3; k++) begin
+        read_edges[k] = -1;
+      end
+
+      // Clear and read around the entry
+      if (trial > 0) begin
+        fork
+          begin
+            wait_until_cycle(flag_cycle + lead - 7 + trial % 5);
+            write_register(ADDR_COMMAND, COMMAND_CLEAR);
+            write_edge = bvalid_edge;
+          end
+          begin
+            wait_until_cycle(flag_cycle + lead - 6 + trial % 4);
+            for (int k = 0; k < 3; k++) begin
+              expect_queue_peak($sformatf("QUEUE_PEAK around entry %0d", trial), read_edges[k]);
+            end
+          end
+        join
+      end
+      while (desc_valid !== 1'b1) begin
+        step();
+      end
+      if (trial == 0) begin
+        lead = entry_edge - flag_cycle;
+        note($sformatf("a descriptor enters the queue %0d edges after its flag", lead));
+      end
+
+      // Note which meetings the offsets gave
+      for (int k = 0; k < 3; k++) begin
+        if (read_edges[k] == entry_edge + 1) begin
+          read_close = 1'b1;
+        end
+        if (read_edges[k] == entry_edge + 2) begin
+          read_after = 1'b1;
+        end
+      end
+      if (write_edge >= 0 && write_edge + 1 == entry_edge) begin
+        clear_with = 1'b1;
+      end
+      if (write_edge >= 0 && write_edge == entry_edge) begin
+        clear_after = 1'b1;
+      end
+
+      // Take the descriptor
+      lane_mode = 3;
+      steps(3);
+    end
+    note($sformatf("entries met: read one edge after %b, two edges after %b, clear at the entry edge %b, one after %b",
+                   read_close, read_after, clear_with, clear_after));
+    if (!(read_close && read_after && clear_with && clear_after)) begin
+      fail("the offsets did not place a read and a clear at each edge around an entry");
+    end
+  endtask
+
+  // Clear the counters with a transfer, and with a read, at each edge around the clear
+  task automatic peak_meets_transfers();
+    int read_edge;
+    int offset;
+    bit pop_before;
+    bit pop_with;
+    bit read_with;
+    bit read_after;
+    pop_before = 1'b0;
+    pop_with = 1'b0;
+    read_with = 1'b0;
+    read_after = 1'b0;
+    note("clearing the counters with transfers around the clear");
+    for (int delay = 0; delay < 8; delay++) begin
+      fork
+        write_register(ADDR_COMMAND, COMMAND_CLEAR);
+        begin
+          steps(delay);
+          lane_mode = 3;
+        end
+      join
+      steps(4);
+      offset = pop_edge - bvalid_edge;
+      if (offset == 0) begin
+        pop_before = 1'b1;
+      end
+      if (offset == 1) begin
+        pop_with = 1'b1;
+      end
+      check_queue_peak($sformatf("QUEUE_PEAK after a clear with a transfer %0d edges after BVALID", offset));
+      expect_register(ADDR_QUEUE_LEVEL, 32'hFF, 32'(queue_known), "QUEUE_LEVEL after a transfer at a clear");
+    end
+
+    // Read at the clear, one transfer below the peak
+    note("reading QUEUE_PEAK around a clear");
+    for (int delay = 0; delay < 6; delay++) begin
+      lane_mode = 3;
+      steps(4);
+      fork
+        write_register(ADDR_COMMAND, COMMAND_CLEAR);
+        begin
+          steps(delay);
+          expect_queue_peak("QUEUE_PEAK read around a clear", read_edge);
+        end
+      join
+      offset = read_edge - bvalid_edge;
+      if (offset == 0) begin
+        read_with = 1'b1;
+      end
+      if (offset == 2) begin
+        read_after = 1'b1;
+      end
+    end
+    note($sformatf("clears met: transfer at BVALID %b, at the clear's edge %b; read at BVALID %b, at the next axi_clk edge %b",
+                   pop_before, pop_with, read_with, read_after));
+    if (!(pop_before && pop_with && read_with && read_after)) begin
+      fail("the delays did not place a transfer and a read at each edge around a clear");
+    end
+  endtask
+
+  // Assert the core reset around reads of QUEUE_PEAK
+  // Each round replays the case from a core reset until one descriptor has entered, so the value
+  // before the reset is 1.
+  task automatic peak_meets_resets(input int trials);
+    int reset_edge;
+    int read_edges [3];
+    int answer_edge;
+    bit read_before;
+    bit read_after;
+    read_before = 1'b0;
+    read_after = 1'b0;
+    core_reset_assert();
+    steps(8);
+    core_reset_release();
+    wait_ready(8, "after a core reset");
+    intake_restart();
+    clear_monitors();
+    monitors_on = 1'b1;
+    for (int trial = 0; trial < trials; trial++) begin
+      note($sformatf("core reset %0d cycles into reads of QUEUE_PEAK", trial));
+      expect_flags(0);
+      lane_mode = 2;
+      start_stream(0, stim_count, 1'b1);
+      while (stream_on && desc_valid !== 1'b1) begin
+        step();
+      end
+      stream_on = 1'b0;
+      steps(4);
+
+      // Reset the core under the reads
+      for (int k = 0; k < 3; k++) begin
+        read_edges[k] = -1;
+      end
+      fork
+        begin
+          for (int k = 0; k < 3; k++) begin
+            expect_queue_peak("QUEUE_PEAK read around a core reset", read_edges[k]);
+          end
+        end
+        begin
+          steps(trial);
+          reset_edge = cycle + 3;
+          core_reset_assert();
+        end
+      join
+      for (int k = 0; k < 3; k++) begin
+        if (read_edges[k] == reset_edge || read_edges[k] == reset_edge - 1) begin
+          read_before = 1'b1;
+        end
+        if (read_edges[k] == reset_edge + 1 || read_edges[k] == reset_edge + 2) begin
+          read_after = 1'b1;
+        end
+      end
+
+      // Clear in reset, and read in the first cycle after it
+      write_register(ADDR_COMMAND, COMMAND_CLEAR);
+      check_queue_peak("QUEUE_PEAK after a clear in core reset");
+      steps(8);
+      to_drive_point();
+      core_reset_release();
+      expect_queue_peak("QUEUE_PEAK in the first cycle after a core reset", answer_edge);
+      wait_ready(8, "after a core reset");
+      intake_restart();
+      clear_monitors();
+      monitors_on = 1'b1;
+    end
+    note($sformatf("resets met: read at the reset edge or one before %b, one or two after %b", read_before, read_after));
+    if (!(read_before && read_after)) begin
+      fail("the delays did not place a read at each edge around a core reset");
+    end
+  endtask
diff --git a/tb/kutno_uwd_tb.sv b/tb/kutno_uwd_tb.sv
index 33afad2..284705d 100644
--- a/tb/kutno_uwd_tb.sv
+++ b/tb/kutno_uwd_tb.sv
@@ -14,6 +14,7 @@ module kutno_uwd_tb;
   localparam int AXI_TIMEOUT = 400;
   localparam int FLAG_BUDGET = 12;
   localparam int ESTIMATE_BUDGET = 160;
+  localparam int PEAK_HISTORY = 64;
 
   localparam logic [23:0] STIM_END = 24'hFF_FFFF;
   localparam logic [23:0] FLAG_END = 24'hFF_FFFF;
@@ -38,6 +39,7 @@ module kutno_uwd_tb;
   localparam logic [11:0] ADDR_DET_OVERRUN = 12'h034;
   localparam logic [11:0] ADDR_QUEUE_FULL_COUNT = 12'h038;
   localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h03C;
+  localparam logic [11:0] ADDR_QUEUE_PEAK = 12'h040;
   localparam logic [11:0] ADDR_CARRIER = 12'h100;
   localparam logic [11:0] ADDR_PLAN = 12'h400;
   localparam logic [11:0] ADDR_QUEUE = 12'h800;
@@ -249,6 +251,22 @@ module kutno_uwd_tb;
   int write_response_cycle = 0;
   int ready_delay = 0;
 
+  // Queue reference
+  bit clear_write = 1'b0;
+  bit bvalid_seen = 1'b0;
+  bit rvalid_seen = 1'b0;
+  int bvalid_edge = -1;
+  int rvalid_edge = -1;
+  int clear_edge = -1;
+  int pop_edge = -1;
+  int entry_edge = -1;
+  int queue_words_base = 0;
+  int queue_pops = 0;
+  bit queue_pop_next = 1'b0;
+  int queue_known = 0;
+  int queue_peak_model = 0;
+  int peak_after [PEAK_HISTORY];
+
   // Reporting
   task automatic finish_run();
     if (errors == 0) begin
@@ -410,6 +428,10 @@ module kutno_uwd_tb;
     case (lane_mode)
       1: desc_ready = ((cycle >> 9) % 2 == 0) ? 1'b1 : lane_random[16];
       2: desc_ready = 1'b0;
+      3: begin
+        desc_ready = 1'b1;
+        lane_mode = 2;
+      end
       default: desc_ready = 1'b1;
     endcase
   endtask
@@ -583,6 +605,55 @@ module kutno_uwd_tb;
     desc_data_before = desc_data;
   endtask
 
+  // Follow the queue level and QUEUE_PEAK
+  // A descriptor is counted from the edge at which desc_valid rises on an empty queue, or else from
+  // the write of its low word into the queue macro, two edges after it enters. The next descriptor
+  // cannot enter in the cycle after, so the count is exact on an empty queue or with no entries, and
+  // otherwise at most one below the level.
+  task automatic watch_queue();
+    int level;
+    if (s_axil_bvalid === 1'b1 && !bvalid_seen) begin
+      bvalid_edge = cycle;
+      if (clear_write) begin
+        clear_edge = cycle + 1;
+      end
+    end
+    bvalid_seen = (s_axil_bvalid === 1'b1);
+    if (s_axil_rvalid === 1'b1 && !rvalid_seen) begin
+      rvalid_edge = cycle;
+    end
+    rvalid_seen = (s_axil_rvalid === 1'b1);
+
+    // Step the register on the level after the edge before
+    if (core_reset_edges >= 3) begin
+      queue_words_base = sram_activity::queue_low_writes;
+      queue_pops = 0;
+      queue_pop_next = 1'b0;
+      queue_known = 0;
+      queue_peak_model = 0;
+    end else begin
+      if (cycle == clear_edge || queue_known > queue_peak_model) begin
+        queue_peak_model = queue_known;
+      end
+      if (queue_pop_next) begin
+        queue_pops++;
+      end
+      level = sram_activity::queue_low_writes - queue_words_base - queue_pops;
+      if (desc_valid === 1'b1 && level < 1) begin
+        if (queue_known == 0) begin
+          entry_edge = cycle;
+        end
+        level = 1;
+      end
+      queue_known = (level < 0) ? 0 : level;
+      queue_pop_next = (desc_valid === 1'b1 && desc_ready === 1'b1);
+      if (queue_pop_next) begin
+        pop_edge = cycle + 1;
+      end
+    end
+    peak_after[cycle % PEAK_HISTORY] = queue_peak_model;
+  endtask
+
   // Drive and check at each falling clk edge
   always @(negedge clk) begin
     drive_stream();
@@ -590,6 +661,7 @@ module kutno_uwd_tb;
     watch_flags();
     watch_descriptors();
     watch_desc_hold();
+    watch_queue();
     watch_ports();
     if (cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
@@ -643,6 +715,7 @@ module kutno_uwd_tb;
     int held;
     logic [1:0] held_response;
     response = 2'bxx;
+    clear_write = (address == ADDR_COMMAND) && data[1] && strobe[0];
     to_drive_point();
     s_axil_awaddr = address;
     s_axil_awvalid = 1'b1;
@@ -1289,6 +1362,16 @@ module kutno_uwd_tb;
     end
   endtask
 
+  // Compare QUEUE_PEAK with the highest level that the bench has followed
+  task automatic check_peak_bound(input string name);
+    logic [31:0] value;
+    read_register(ADDR_QUEUE_PEAK, value);
+    note($sformatf("%s: QUEUE_PEAK %0d, highest level followed %0d", name, value, queue_peak_model));
+    if (value < 32'(queue_peak_model) || value > 32'(queue_peak_model + 1)) begin
+      fail($sformatf("%s: QUEUE_PEAK reads %0d, the queue reached %0d or one more", name, value, queue_peak_model));
+    end
+  endtask
+
   // Replay one generated case
   task automatic run_case(input string name, input int lanes);
     bit swapped;
@@ -1311,6 +1394,7 @@ module kutno_uwd_tb;
     swapped = config_commit && stim_has_strobe(0, stim_count);
     check_case_end(name, {config_commit, 1'b0, 1'b0, config_commit && !swapped, swapped}, swapped);
     check_case_registers(name);
+    check_peak_bound(name);
     note($sformatf("%0d flags, %0d descriptors, flag latency %0d, longest estimate %0d over %0d idle bursts",
                    flags_seen, desc_taken, flag_latency_max, estimate_max, estimate_samples));
     if (name == "schedule" && estimate_max > ESTIMATE_BUDGET) begin
@@ -1330,6 +1414,39 @@ module kutno_uwd_tb;
     lane_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
     stimulus_random = xorshift(32'(seed) ^ 32'h85EB_CA6B);
     $display("%s: seed %0d, clk %0.3f ns", test_name, seed, period_ns);
+    run_tests(test_name);
+    finish_run();
+  end
+
+  // Run each test of a comma-separated list in turn
+  // Each later test starts with both domains held in reset, as the first one does at time zero,
+  // because the AXI reset takes up to six clk cycles to act.
+  task automatic run_tests(input string list);
+    int start;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list[k] == ",") begin
+        if (start > 0) begin
+          hold_resets();
+        end
+        test_name = list.substr(start, k - 1);
+        start = k + 1;
+        run_test();
+      end
+    end
+  endtask
+
+  task automatic hold_resets();
+    monitors_on = 1'b0;
+    stream_on = 1'b0;
+    lane_mode = 0;
+    axi_idle();
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    steps(12);
+  endtask
+
+  task automatic run_test();
     case (test_name)
       "workload": run_case("workload", 1);
       "offsets": run_case("offsets", 1);
@@ -1346,9 +1463,9 @@ module kutno_uwd_tb;
       "ecc": run_ecc();
       "axi_reset": run_axi_reset();
       "reset_first": run_reset_first();
+      "queue_peak": run_queue_peak();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
diff --git a/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v b/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
index 2f9c62b..111630e 100644
--- a/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
+++ b/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
@@ -1,8 +1,9 @@
 // Simulation model of the 256x32 OpenRAM macro
 
-// Port 0 reads of the output queue macro, for the testbench
+// Port 0 reads of the output queue macro, and its writes of a descriptor's low word, for the testbench
 package sram_activity;
     int queue_reads = 0;
+    int queue_low_writes = 0;
 endpackage
 
 module sky130_sram_1kbyte_1rw1r_32x256_8 (
@@ -59,6 +60,13 @@ module sky130_sram_1kbyte_1rw1r_32x256_8 (
         addr1_q <= addr1;
     end
 
+    // Count a descriptor's low word at the edge that takes the write
+    always @(posedge clk0) begin
+        if (queue_macro && !csb0 && !web0 && !addr0[0]) begin
+            sram_activity::queue_low_writes++;
+        end
+    end
+
     // Write and read in the low phase
     always @(negedge clk0) begin
         if (!csb0_q && !web0_q) begin
