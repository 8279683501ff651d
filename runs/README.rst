Runs
====

Each row is one run of the flow on the full design. Timing is the
functional mode at ss_100C_1v60 with placement parasitics and ideal clocks
(``flow/report_timing.tcl``). Area is the standard-cell area after detailed
placement, macros excluded. Hold, global-route overflow and DRC need a clock
tree and routing, which no run has reached yet, so those columns say so.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 10 10 10 10 8 8 12

   * - Run
     - Design
     - Stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - axi_clk WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - P1
     - N = 8, RTL before d22e831
     - global placement; detailed placement failed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
   * - P2
     - N = 8, RTL before d22e831
     - detailed placement
     - -1.32
     - not recorded
     - met
     - not run
     - not run
     - not run
     - not recorded
   * - P3
     - N = 6, d22e831 with the N change
     - detailed placement
     - -0.788
     - -1.755
     - +3.484
     - not run
     - not run
     - not run
     - 0.728
   * - P4
     - N = 6, level counter with both neighbours formed ahead
     - detailed placement
     - -1.227
     - -2.367
     - +3.447
     - not run
     - not run
     - not run
     - 0.728
   * - P5
     - N = 6, separate push and pop counters, commit 6ad0518
     - detailed placement
     - +0.529
     - 0.000
     - +3.313
     - not run
     - not run
     - not run
     - 0.727

Records
-------

* ``p1_tie_cells.rst``: the legalizer could not place the port-1 tie cells of
  a corner macro.
* ``p3_desc_ready.rst``: the late ``desc_ready`` input against the output
  queue's level counter, over runs P3 to P5.
* ``p5_place_timing.txt``: the head of the timing report of run P5.
