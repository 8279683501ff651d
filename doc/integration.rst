Kutno-UWD integration notes
===========================

``kutno_uwd`` is handed over as one hard block of 2891.93 um x 1814.955 um
with seven SRAM macros inside. Its signals are routed on met1 to met4, its
power pins are met4 straps, and met5 over the whole block is left to the chip.
Samples enter on the west edge, flags and descriptors leave on the east edge,
the AXI4-Lite slave is on the north edge, and clocks, resets and scan are on
the south edge. The ports and registers are specified in the interface
document and the design in the plan.

Two revisions are delivered. The A stepping is the base revision for the
standard grade, and the B stepping is its hold and transition ECO for the
extended-life grade. They share the outline, pins, macros, clock tree and flop
placement, so the chip floorplan is the same for both. Their differences are
listed at the end of these notes.

Hand-off views
--------------

``make handoff`` builds the views of each revision into a folder of its own,
``build/handoff/kutno_uwd`` for A and ``build/handoff/kutno_uwd-eco`` for B.
Each folder holds the same set of files.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``kutno_uwd.odb``
     - Routed OpenROAD database
   * - ``kutno_uwd.gds``
     - Full layout, SRAM macros included
   * - ``kutno_uwd.lef``
     - Abstract: outline, signal pins on met2 and met3, VPWR and VGND pins on
       met4, met1 to met4 obstructed over the whole block, met5 free
   * - ``kutno_uwd.v``
     - Final netlist, without fill, tap and decap cells
   * - ``kutno_uwd_CORNER.lib``
     - Timing model of the functional mode, library ``kutno_uwd_CORNER``
   * - ``kutno_uwd_CORNER.spef``
     - Parasitics extracted from the final layout
   * - ``kutno_uwd_func.sdc``, ``kutno_uwd_shift.sdc``
     - The block's constraints of the functional and scan shift modes
   * - ``kutno_uwd_insertion.csv``
     - Clock insertion delay of each clock at each corner

Each corner is written in an OpenROAD session with only that corner loaded,
because a model written with several corners loaded carries the slow corner's
clock-to-output delays at the fast corner too.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Standard cells
     - Extraction rules (OpenRCX)
     - SRAM view
   * - ``ss_100C_1v60``
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - ``TT_1p8V_25C``
   * - ``tt_025C_1v80``
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - ``TT_1p8V_25C``
   * - ``ff_n40C_1v95``
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - ``TT_1p8V_25C``

The extraction uses the PDK's rules and via resistances, as the block's
sign-off does, and the SPEF files of run R6 are identical to those of its
sign-off run apart from the date line.

The timing models are written from the functional SDC with two changes. The
clock ports get no driving cell, so each arc starts at the pin and you add
your own driver. The source latency is 0, because the chip's tree supplies it.
The data inputs keep the ``sky130_fd_sc_hd__buf_4`` driver of the SDC, so
their setup and hold values assume its slew. ``test_mode`` and ``scan_en`` have
no arcs, since the functional mode holds them at 0. The models give ``rst_n``
and ``axi_rst_n`` a setup arc against their clock, but inside the block the
reset pins are only bounded by the 5.0 ns wire to the first synchronizer stage,
so the chip's timing need not meet that arc.

Note these limits of the models when you time the chip:

* A model has one delay table for each output arc, and it holds the late
  arrival at its corner with the block's 5% derate. In run R1 the early
  arrivals at the outputs came 0.15 ns to 0.28 ns before the late ones at
  ff_n40C_1v95, so a hold check against the model is optimistic by up to that much. Check hold
  into the lanes and the AXI master in flat timing, with the netlist and the
  SPEF of each corner, or keep that margin at the chip level.
* The derates are already in the delay arcs, so do not derate the block's
  instance again.
* The SRAMs have only the PDK's typical Liberty view, and the block uses it at
  every corner with a 10% cell derate (``sky130_sram_2kbyte_1rw1r_32x512_8``
  and ``sky130_sram_1kbyte_1rw1r_32x256_8``). Every arc and figure that
  passes through an SRAM at ss_100C_1v60 and ff_n40C_1v95 is therefore an
  estimate, and so is the block's power.
* The SDC files source ``sdc.tcl`` of the sign-off tool to find the mean clock
  arrival, so read them where that tool is installed.

Pins
----

Each group of ports stands in a span of its edge. Inside a span the pin placer
sets the order, so the bits of a bus are not in index order. Take the exact
position of every pin from the LEF. The spans below are those of the
hand-off LEF of run R6 (``make signoff`` from a clean clone of commit
df174dd, Release 1.0), printed by ``scripts/integration_tables.py``. The
B stepping keeps every pin. Neighbouring spans on the east edge overlap by a
few pins, where the placer interleaved the groups. The position is
measured from the die's west edge on the north and south edges, and
from its south edge on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Edge
     - Ports
     - Layer
     - Pins
     - Position (um)
   * - West
     - ``smp_i``, ``smp_q`` (interleaved)
     - met3
     - 16
     - 1166.5 to 1280.8
   * - West
     - ``smp_valid``, ``smp_ready``, ``smp_carrier``
     - met3
     - 6
     - 899.3 to 931.9
   * - West
     - ``sf_strobe``
     - met3
     - 1
     - 1154.3
   * - East
     - ``desc_data``
     - met3
     - 64
     - 595.3 to 730.0
   * - East
     - ``desc_ready``, ``desc_valid``
     - met3
     - 2
     - 736.1 to 742.2
   * - East
     - ``det_carrier``, ``det_valid``
     - met3
     - 5
     - 727.9 to 740.2
   * - North
     - ``s_axil_*``, ``irq`` (interleaved)
     - met2
     - 107
     - 100.5 to 344.3
   * - South
     - ``scan_in``
     - met2
     - 8
     - 22.3 to 38.4
   * - South
     - ``scan_en``
     - met2
     - 1
     - 47.6
   * - South
     - ``scan_out``
     - met2
     - 8
     - 457.0 to 544.4
   * - South
     - ``axi_rst_n``, ``test_mode``, ``rst_n``
     - met2
     - 3
     - 880.2 to 884.8
   * - South
     - ``axi_clk``, ``clk``
     - met2
     - 2
     - 1588.6 to 1590.9

The clock pins enter in the channel between the history macros ``u_hist2`` and
``u_hist3``, near the middle of the south edge.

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
and has no synchronizer between them, so the phase relation must hold in the
chip. Deliver both clocks to their pins in phase, because the block's
sign-off takes them as aligned there, and any offset between the two pins adds
to the skew of the paths between the domains. The AXI master must run on the
same ``axi_clk``.

Insertion delay
~~~~~~~~~~~~~~~

``kutno_uwd_insertion.csv`` gives, for each clock and corner, the insertion
delay from the block's clock pin to its registers and latches, and separately
to the clock pins of the SRAMs. It is timed with the extracted parasitics of
the corner, propagated clocks and no driver on the clock port. Each sink's
figure is the midpoint of its early and late arrival, so the 5% derates cancel.
The rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` values of
the timing models equal the smallest and largest figure of the clock over all
its sinks.

Balance the chip's tree against the mean at the registers, since the port
budgets count from it. The clock must reach the block's pin earlier than the
neighbours' registers by that mean. The figures below come from the hand-off
views of run R6 (``make signoff`` from a clean clone of commit df174dd,
Release 1.0), and are printed by ``scripts/integration_tables.py``. The
B stepping keeps the clock tree, and its own table is in its folder.

.. list-table:: Run R6, hand-off table
   :header-rows: 1
   :widths: 14 18 16 10 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``clk``
     - ss_100C_1v60
     - registers
     - 13,783
     - 2.152
     - 2.429
     - 2.642
   * - ``clk``
     - ss_100C_1v60
     - SRAMs
     - 7
     - 2.194
     - 2.409
     - 2.517
   * - ``axi_clk``
     - ss_100C_1v60
     - registers
     - 772
     - 2.086
     - 2.254
     - 2.295
   * - ``clk``
     - tt_025C_1v80
     - registers
     - 13,783
     - 1.189
     - 1.347
     - 1.472
   * - ``clk``
     - tt_025C_1v80
     - SRAMs
     - 7
     - 1.225
     - 1.340
     - 1.397
   * - ``axi_clk``
     - tt_025C_1v80
     - registers
     - 772
     - 1.159
     - 1.262
     - 1.287
   * - ``clk``
     - ff_n40C_1v95
     - registers
     - 13,783
     - 0.785
     - 0.881
     - 0.956
   * - ``clk``
     - ff_n40C_1v95
     - SRAMs
     - 7
     - 0.804
     - 0.872
     - 0.909
   * - ``axi_clk``
     - ff_n40C_1v95
     - registers
     - 772
     - 0.753
     - 0.824
     - 0.840

The SRAMs are clocked on port 0 only, from leaf buffers of the ``clk`` register
tree, and their seven port-1 clock pins are tied low. ``axi_clk`` reaches no
SRAM. With both pins in phase, the registers of ``axi_clk`` are clocked about
0.18 ns before those of ``clk`` at ss_100C_1v60 (run R6), so balance the AXI
master against the mean of ``axi_clk``, and the channelizer and the lanes
against the mean of ``clk``.

Port timing budgets
-------------------

The budgets count from the mean arrival of the clock at the block's registers,
which is the registers' mean in the insertion table. In the SDC files the
reference is the register whose arrival is nearest that mean at every corner.
The block assumes a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on
each output, with a hold budget of 0.0 ns on all ports. "Outside" is the delay
that the block allows the neighbour, and "inside" is what the block uses of the
period.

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

Power feed
----------

The VPWR and VGND pins of the block are its met4 straps, 1.6 um wide at a
54.28 um pitch, and the met4 supply stripes of the seven SRAMs. The chip feeds
them from horizontal met5 straps laid over the whole block:

* VPWR and VGND straps alternate 90 um apart, so each net has a strap every
  180 um. The first VPWR strap lies 90 um and the first VGND strap 180 um
  above the core's lower edge, which is 10.88 um above the die's.
* Every strap is at least 1.6 um wide.
* A met4 to met5 via array sits at each crossing of a met5 strap with a met4
  strap of the same net.

The sign-off ``ir`` check feeds each net at exactly those crossings, so a wider
pitch is not covered by it. The static drop of the block is held within 3% of
the supply on each rail, at 5 mW for each SRAM macro and the activity of the
sustained workload, measured from the crossings. The drop in the chip's met5
grid adds to it, so the chip's own budget is its limit less the block's drop.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - VPWR
     - VGND
   * - Block's limit, from the crossings
     - 3%
     - 3%
   * - Block's static drop, run R6 (estimate, typical SRAM views)
     - 1.77 mV (0.10%)
     - 2.15 mV (0.12%)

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

A and B steppings
-----------------

The B stepping is made from the A database by an ECO, and its netlist is the
A netlist with hold and slew buffers added and cells resized, and nothing else.
The outline, pins, macros, clock tree and flop placement are those of A, so you
can exchange one revision's views for the other's without touching the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - A stepping
     - B stepping
   * - Grade
     - Standard
     - Extended life
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Setup uncertainty
     - 0.35 ns
     - 0.35 ns
   * - Maximum transition, data nets
     - 1.5 ns
     - 1.0 ns
   * - Maximum transition, clock nets
     - 0.6 ns
     - 0.6 ns
   * - Netlist
     - Base
     - A plus hold and slew buffers, and resized cells
   * - Views
     - ``build/handoff/kutno_uwd``
     - ``build/handoff/kutno_uwd-eco``

The SDC files in each folder are that revision's own, under the same names.
Take the insertion delays and the models of B from its own folder.
