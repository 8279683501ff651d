Run R4: the SRAM clock pins unbuffered, saved before extraction
===============================================================

Run R4 started from synthesis with the flow of commit a526d61, which leaves
the seven SRAM clock pins out of the SRAM input buffering (240 inputs
buffered instead of 247). Its post-route repair stage is that of commit
9bb884f, which saves the database before the closing extraction; the stage
was restarted with it once the routing stage had saved. The flow of 9bb884f
is what R4 ran in every stage. The run was then taken on, in the same build,
by ``make signoff`` at commit 238df5b, whose only change to the flow's files
is the order of the sign-off targets: GDS, hand-off views, own checks, the
whole base sign-off with ``--record``, the B-stepping ECO (run E4,
``e4_eco.rst``) and its sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other figures
   * - ``3_1_global_place``
     - 1266
     - 
     - 
     - 
   * - ``4_1_cts``, ``4_2_repair``
     - 394, 54
     - +0.07
     - +0.04
     - 
   * - ``5_1_grt``
     - 776
     - -0.36 (estimate)
     - +0.05
     - no overflow
   * - ``5_2_route``
     - 4840
     - not timed
     - not timed
     - 0 router markers (37,180 in the first pass); antenna rounds added 119,
       37 and 11 diodes, and one net was left for the repair stage's route
   * - ``5_3_repair``, extracted, before repair
     - 
     - +0.22
     - -0.01
     - 3 misses; 10 hold buffers added
   * - ``5_3_repair``, routed again and saved
     - 3822 in all
     - +0.21
     - +0.03
     - every signal wire ripped up and routed again: 94 markers after the
       first pass, 0 after the second; 0 antenna nets; saved, then extracted
       for the report only

The stages up to ``5_2_route`` ran in an earlier session. The post-route
repair shared the machine's cores with the routing of run R5.

Sign-off
--------

The whole base sign-off run on R4's final database (``make full-signoff``,
``signoff run signoff/kutno_uwd.toml -j 8 --record``) ended with
``SIGNOFF PASS kutno_uwd: 30 passed; not applicable: frozen, levels, faults,
record``. Its figures are in ``signoff.csv``, and the worst paths of each
mode and the worst IR points in ``r4_signoff_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - router and DRC markers
     - 1,105 (1,102 met3 minimum area)
     - 0, 0
   * - setup, func ss / tt / ff (ns)
     - +0.409 / +3.225 / +4.394
     - +0.579 / +3.168 / +4.356
   * - hold, func ss / tt / ff (ns)
     - +0.262 / +0.069 / +0.026
     - +0.147 / +0.065 / +0.032
   * - setup, shift ss / tt / ff (ns)
     - +22.821 / +23.539 / +23.767
     - +22.813 / +23.640 / +23.850
   * - hold, shift ss / tt / ff (ns)
     - +0.262 / +0.069 / +0.026
     - +0.289 / +0.081 / +0.032
   * - worst data slew at ss
     - 
     - 1.363 ns at an antenna diode (limit 1.5 ns)
   * - worst clock-pin slew at tt
     - 
     - 119.6 ps (limit 150 ps)
   * - IR drop VPWR / VGND
     - 1.77 mV (0.10%) / 2.15 mV (0.12%)
     - 1.77 mV (0.10%) / 2.15 mV (0.12%)
   * - power (estimate)
     - 141.7 mW
     - 141.7 mW
   * - placed cells, cell area
     - 67,479, 704,733 um2
     - 67,353, 704,433 um2

Own checks
----------

``make measure`` and ``make gate-checks`` on the final database:

* utilization 44.1% at the floorplan and 47.95% routed
  (``scripts/utilization.tcl``);
* 49 hold buffers, 490.5 um2, 0.07% of the cell area
  (``scripts/hold_buffers.tcl``);
* 8 of 8 scan chains shift a random pattern through (1,819 or 1,820 flops,
  one lockup latch), and 9 of 9 control outputs are known after reset;
* the clock report, timed with the hand-off SPEF of each corner over every
  register, latch, clock gate and SRAM clock pin::

    clock    corner sinks         count   min ns   max ns  mean ns  skew ns
    clk      slow   macros            7    2.370    2.693    2.585    0.323
    clk      slow   registers     13783    2.327    2.817    2.605    0.490
    clk      slow   clock gates      65    1.451    1.662    1.543    0.211
    clk      slow   leaves        13790    2.327    2.817    2.605    0.490
    clk      fast   macros            7    0.868    0.973    0.936    0.105
    clk      fast   registers     13783    0.849    1.020    0.945    0.171
    clk      fast   clock gates      65    0.538    0.612    0.575    0.074
    clk      fast   leaves        13790    0.849    1.020    0.945    0.171
    clock report: pass clk_slow_insertion_ns 2.817 clk_slow_skew_ns 0.490
      clk_fast_insertion_ns 1.020 clk_fast_skew_ns 0.171
      axi_clk_slow_insertion_ns 2.398 axi_clk_slow_skew_ns 0.209
      axi_clk_fast_insertion_ns 0.877 axi_clk_fast_skew_ns 0.087
      both_slow_skew_ns 0.629 mean_gap_slow_ns 0.248 unclocked 0 tied 7

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - R3 (SRAM clock pins buffered)
     - R4, ``5_2_route`` (scratch extraction)
     - R4, final
     - Limit
   * - clk insertion
     - 3.034 ns
     - 2.808 ns
     - 2.817 ns
     - 3.5 ns
   * - clk skew, registers and SRAM clock pins
     - 0.750 ns
     - 0.473 ns
     - 0.490 ns
     - 0.6 ns
   * - axi_clk insertion, skew
     - 2.431, 0.167 ns
     - 2.425, 0.220 ns
     - 2.398, 0.209 ns
     - 3.5, 0.6 ns
   * - gap between the means
     - 0.224 ns
     - 0.227 ns
     - 0.248 ns
     - 0.6 ns

``r4_routed.png`` shows the final database and ``r4_clock_tree.png`` its
clock tree, each sink coloured by its arrival at ss (blue early, red late).
