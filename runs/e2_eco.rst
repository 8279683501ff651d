Run E2: B-stepping ECO on run R3's base
=======================================

Run E2 ran the hold and transition ECO (``flow/eco.tcl`` of commit 54db983,
``make eco eco-compare``) on run R3's final database, with the base sign-off
run's own extraction as parasitics, and then the whole sign-off run of the
``kutno_uwd-eco`` configuration with ``--record``. The base of R3 is not
signed off (``r3_route.rst``), so E2 tries the ECO on it and does not deliver
the B stepping.

The ECO
-------

The stage's own lines::

    base: setup 0.156 ns, hold 0.006 ns, 0 hold endpoints failing, 2180 slew and 0 capacitance violations, 80 s
    transition repair: setup 0.156 ns, hold 0.006 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 111 s
    hold repair: setup 0.156 ns, hold 0.019 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 116 s
    cells added 147, resized 439, of which 211 moved in legalization, at most 16.3 um
    ripped up 61315 nets
    saved build/kutno_uwd-eco/6_final.odb in 3341 s

The 2,180 slew misses at the start are the B stepping's 1.0 ns limit on the
base. Every signal net was then routed again from its guide: the router went
from 39,780 markers to none in ten passes, and one antenna round added 51
diodes and left 2 nets over the ratio. The frozen-design comparison
(``scripts/compare_frozen.py``) passed every item::

    pass  14627 flip-flops, latches and clock gates, 0 moved, resized or removed
    pass  clock trees: 930 nets, 928 cells, 14632 sinks; 0 nets, 0 cells and 0 sinks changed
          198 cells added: 58 sky130_fd_sc_hd__buf_16, 51 sky130_fd_sc_hd__diode_2, 43 sky130_fd_sc_hd__buf_4, ...
    pass  211 of 67486 cells moved, 0.313% (at most 2.0%)
    pass  49 hold buffers, 490.5 um2 (10.0 um2 added by the ECO), 0.07% of 708844.8 um2 of standard cells (at most 8.0%)

Sign-off
--------

::

    SIGNOFF FAIL kutno_uwd-eco (not signed off): 28 passed; failed: antenna, electrical; not applicable: rebuilt, levels, faults, record

``frozen``, ``equiv`` (against the base's final netlist), ``rtl``, ``routing``,
``drc`` and ``lvs`` passed. The ECO reads its parasitics from SPEF and
saves its database without an extraction, so its full reroute stays clean
where the base's post-route repair, saved after one, did not. Setup is +0.553,
+3.370 and +4.512 ns in func at ss, tt and ff, and hold +0.270, +0.065 and
+0.018 ns with the 60 ps uncertainty. The two misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
     - Fix, not yet run
   * - ``antenna``
     - ``_36862_`` on met2 (ratio 468 against 400), ``u_hist0.wdata_q[4]`` on
       met1 (606)
     - one antenna round after the reroute
     - up to three rounds, as in the base (de8ad59)
   * - ``electrical``
     - 17 pins over 1.0 ns at ss in both modes, worst ``_70916_/A`` at
       1.042 ns
     - repair to a 10% margin on the base's extraction, then a full reroute
     - a 20% margin (de8ad59)
