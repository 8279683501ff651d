Kutno-UWD integration notes
===========================

``kutno_uwd`` is handed over as one hard block, about 2.8 mm x 1.75 mm in the
plan, with seven SRAM macros inside, signal routing on met1 to met4 and its
power pins on met4. met5 over the block is left to the chip. Samples enter on
the west edge, flags and descriptors leave on the east edge, the AXI4-Lite
slave is on the north edge and clocks, resets and scan are on the south edge.
The ports and registers are specified in the interface document and the design
in the plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Requirement
   * - ``clk``
     - 12.5 ns
     - From the root shared with the channelizer and the lanes
   * - ``axi_clk``
     - 25.0 ns
     - ``clk`` divided by two from the same root, with its rising edges
       aligned with every other rising edge of ``clk``
   * - Both
     - 50 ns in shift mode
     - One tester source, in phase

The block times all paths between the two clocks as ordinary synchronous paths
and has no synchronizer between them, so the phase relation must hold in
the chip. Each clock tree inside the block is meant to have at most 3.5 ns of
insertion delay and 0.6 ns of skew. The routed design meets both on axi_clk
and the skew on clk, but clk's insertion delay is about 4.1 ns at
ss_100C_1v60 (see the README for the run and figures), and axi_clk arrives
about 1 ns before clk. The Liberty model gives the insertion delay of both
clocks, and the chip tree must balance it with the channelizer and the lanes.
The AXI master must run on the same ``axi_clk``.

Resets and sequencing
---------------------

* Assert both resets at power-up with both clocks running, and keep each
  asserted for at least three cycles of its clock. The order of release is
  free.
* ``axi_rst_n`` is the reset of the AXI interface. Assert it together with the
  reset of the AXI master, and not alone while the master can have a transfer
  in flight, because a transfer in flight is dropped with no response.
* ``rst_n`` may be asserted alone. The registers and the plan are kept, and
  detection resumes after the refill and the next superframe strobe.
* Both reset pins are asynchronous. Inside the block the wire to the first
  synchronizer stage is bounded at 5.0 ns, and the chip only needs to deliver a
  clean edge.
* Hold ``test_mode`` and ``scan_en`` low in function.

What each reset does alone is specified in the interface document.

Port timing budgets
-------------------

The budgets count from the mean arrival of the clock at the block's port
registers. The block assumes a ``sky130_fd_sc_hd__buf_4`` driving each input
and 20 fF on each output, with a hold budget of 0.0 ns on all ports.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 12 13 13

   * - Neighbour
     - Ports
     - Clock
     - Direction
     - Outside (ns)
     - Inside (ns)
   * - Channelizer
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_carrier``, ``sf_strobe``
     - ``clk``
     - in
     - 5.0
     - 7.5
   * - Channelizer
     - ``smp_ready``
     - ``clk``
     - out
     - 5.0
     - 7.5
   * - Lanes
     - ``det_valid``, ``det_carrier``, ``desc_valid``, ``desc_data``
     - ``clk``
     - out
     - 6.0
     - 6.5
   * - Lanes
     - ``desc_ready``
     - ``clk``
     - in
     - 6.0
     - 6.5
   * - AXI master
     - ``s_axil_*``
     - ``axi_clk``
     - in and out
     - 11.0
     - 14.0
   * - Interrupt controller
     - ``irq``
     - ``axi_clk``
     - out
     - 11.0
     - 14.0
   * - Tester
     - ``scan_in``, ``scan_out``
     - both, shift mode
     - in and out
     - 20.0
     - 30.0

The outputs toward the channelizer and the lanes come straight from registers,
so their inside figure covers one clock-to-output delay and the wire to the
pin.

Power feed
----------

The VPWR and VGND pins of the block are its met4 vertical straps, and the met4
supply stripes of the seven SRAMs. The chip feeds them from horizontal met5
straps laid over the whole block:

* VPWR and VGND straps alternate 90 um apart, so each net has a strap every
  180 um. The first VPWR strap lies 90 um and the first VGND strap 180 um
  above the core's lower edge.
* Every strap is at least 1.6 um wide.
* A met4 to met5 via array sits at each crossing of a met5 strap with a met4
  strap of the same net.

The sign-off ``ir`` check feeds each net at exactly those crossings, so a wider
pitch is not covered by it. The block keeps its static drop within 3% of the
supply on each rail, at 5 mW for each SRAM macro and the activity of the
sustained workload. That 3% belongs to the block, measured from the crossings.
The drop in the met5 grid of the chip adds to it and needs a budget of its own
at the chip level. The SRAM views of the kit are typical only, so all SRAM
figures in the hand-off is an estimate.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. Both revisions are
delivered. The A stepping is the base revision, and the B stepping is the ECO
revision with tighter hold and transition limits. B keeps the outline, pins,
macros, clock tree and flop placement of A, so the chip floorplan is the same
for both.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout of the block, SRAM macros included
   * - LEF
     - Outline, signal pins, met4 power pins and obstructions on met1 to met4
   * - Liberty
     - Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the
       insertion delay of both clocks
   * - Netlist
     - Final Verilog netlist
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Routed database
     - OpenROAD database of each revision

Software rules
--------------

The block checks none of these rules, and a plan that breaks them opens windows
late or not at all.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Rule
   * - 1
     - After power-up and after each AXI reset, program PATTERN_LO,
       PATTERN_HI, CARRIER_CFG and POWER_FLOOR of each carrier in use, then
       write and commit a plan, and set ``CTRL.det_enable`` last.
   * - 2
     - Write all 256 words of a bank before its first commit after power-up or
       an AXI reset. Unused words are written with the valid bit 0, and the
       first of them ends the list.
   * - 3
     - Keep the descriptors of a bank sorted by start symbol.
   * - 4
     - Keep consecutive windows of one carrier at least two symbols apart, so
       that each start is at least the previous start + length + 2.
   * - 5
     - Place each window around the expected ``sym_count`` of the UW's last
       symbol, which is where the crossing is decided.
   * - 6
     - Use ``wstrb`` = 0xF for plan writes.
   * - 7
     - After ``COMMAND.commit``, write no plan word until STATUS.commit_pending
       has fallen or the swap interrupt has been raised. Earlier writes answer
       SLVERR.
   * - 8
     - Choose T_c of 8 or more, so that a lone nonzero tap cannot cross, and a
       floor above the window power of an idle carrier.
   * - 9
     - To test the error counters, write INJECT_MASK, give
       ``COMMAND.inject_arm`` and then write the plan word.

Neighbours
----------

The channelizer must send the carriers in the order 0 to N-1 with no gaps in
the order, starting from tag 0. The block drops samples until it sees tag 0, so
a channelizer that starts elsewhere costs at most one round.

The lanes must take a flag in any cycle, since ``det_valid`` has no ready.
Each flag is followed by one descriptor, in flag order per carrier, and the
descriptor's sequence number (the carrier's flag count mod 8) lets a lane match
the two. A core reset withdraws all flags whose descriptor has not been
transferred, and the sequence numbers restart at 0.
