Run R4: the SRAM clock pins unbuffered (partial)
================================================

Run R4 started from synthesis with the flow of commit a526d61, which leaves
the seven SRAM clock pins out of the SRAM input buffering (240 inputs
buffered instead of 247). Its post-route repair stage was restarted with the
stage of commit 9bb884f once the routing stage had saved, and was still
running when this record was written, so R4 has no final database, sign-off
run or GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other figures
   * - ``4_2_repair``
     - +0.07
     - +0.04
     - 
   * - ``5_1_grt``
     - -0.36 (estimate)
     - +0.05
     - no overflow
   * - ``5_2_route``
     - not timed
     - not timed
     - 0 router markers (37,180 in the first pass); antenna rounds added 119,
       37 and 11 diodes, and one net was left for the repair stage's route
   * - ``5_3_repair``, extracted, before repair
     - +0.22
     - -0.01
     - 3 misses; 24 cells new, resized or moved

The clock report ran on ``5_2_route`` with SPEF extracted from it in a
scratch session (the kit's maximum and minimum OpenRCX rules), the database
itself left unsaved::

    clock    corner sinks         count   min ns   max ns  mean ns  skew ns
    clk      slow   macros            7    2.377    2.692    2.579    0.315
    clk      slow   registers     13783    2.335    2.808    2.601    0.473
    clk      slow   leaves        13790    2.335    2.808    2.601    0.473
    axi_clk  slow   leaves          772    2.206    2.425    2.374    0.220
    clock report: pass clk_slow_insertion_ns 2.808 clk_slow_skew_ns 0.473 ... mean_gap_slow_ns 0.227

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - R3 (SRAM clock pins buffered)
     - R4
     - Limit
   * - clk insertion
     - 3.034 ns
     - 2.808 ns
     - 3.5 ns
   * - clk skew, registers and SRAM clock pins
     - 0.750 ns
     - 0.473 ns
     - 0.6 ns
   * - axi_clk insertion, skew
     - 2.431, 0.167 ns
     - 2.425, 0.220 ns
     - 3.5, 0.6 ns
   * - gap between the means
     - 0.224 ns
     - 0.227 ns
     - 0.6 ns

The post-route repair reroutes every signal net, clock nets included, so the
final figures will differ slightly from these. ``r4_routed.png`` shows
``5_2_route``. The repair stage's route had reached no router marker and was
in its antenna rounds when this record was written; its saved database, the
sign-off checks on it and R4's GDS were not made, and end with the session.
