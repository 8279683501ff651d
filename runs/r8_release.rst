Run R8: Release 1.1, three revisions from a clean clone
=========================================================

Run R8 is ``make signoff``, one command, in a fresh clone of main at commit
cc47310 with an empty build folder and no locked originals beside it, on
this machine's 15 cores (a new machine: global placement took 1,788 s here
against 923 s in R6, and detailed routing 5,557 s against 2,555 s). Its B
stepping (ECO stage and touch-up) is run E9 and its A1 stepping run A1-8;
they ran side by side after the A stepping's GDS, as ``make signoff``
orders them. The command started at 05:33 UTC.

While it ran, the A stepping's whole sign-off, hand-off views and own
checks ran at a lower CPU priority (``renice`` 10, scheduling only), so
that the B stepping's ECO chain, the longest, and the A1 route had the
cores first. Nothing that the runs compute depends on it.

Stages of the A stepping
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 259
   * - floorplan to power grid (``2_1`` to ``2_6``)
     - 101
   * - ``3_1_global_place``
     - 1,788
   * - ``3_2`` to ``3_4`` (scan stitching, resize, spares, placement)
     - 104
   * - ``4_1_cts``, ``4_2_repair``
     - 485, 73
   * - ``5_1_grt``
     - 1,059
   * - ``5_2_route``
     - 5,557
   * - ``5_3_repair``, ``6_final``
     - 132, 40

The A stepping (R8)
-------------------

::

    SIGNOFF PASS kutno_uwd: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone with no locked originals beside it.
The run's ``--record`` rewrote ``runs/signoff.csv`` unchanged, so R8's
figures are R7's: setup +0.572 / +3.180 / +4.365 ns and hold +0.239 /
+0.056 / +0.016 ns (func, ss / tt / ff), 59,377 cells after synthesis,
power 142.4 mW (estimate). ``scripts/signoff_excerpts.py`` on R8's run gives
the same text as ``r7_signoff_excerpts.txt`` past its title line, which
stands for R8. Own checks on R8::

    utilization: utilization_pct 48.14
    hold buffers: pass hold_count 39 hold_area_um2 390.4 hold_share_pct 0.05
    clock report: pass clk_slow_insertion_ns 2.777 clk_slow_skew_ns 0.482 axi_clk_slow_insertion_ns 2.408 axi_clk_slow_skew_ns 0.253 both_slow_skew_ns 0.623 mean_gap_slow_ns 0.237
    scan shift: 8 of 8 chains pass
    x check: 9 of 9 control outputs pass
    kutno_uwd_func.sdc at ss_100C_1v60: worst setup slack +0.572 ns, worst hold slack +0.239 ns

The A1 stepping (A1-8)
----------------------

Mapping as in A1-1 (78 spares, worst distance 355.9 um, 130 nets touched).
The route stage ran whole under ``make`` for the first time, in 4,380 s::

    round 0: 1 router markers, 0 antenna nets, spare diodes used 0, in 1069 s
    round 1: 0 router markers, 7 antenna nets, spare diodes used 0, in 779 s
    round 2: DRT-1231 at u_plan_gate.slot_valid\[4\]$_DFFE_PN0P_/RESET_B; the round runs again with that pin's net
    round 2: 0 router markers, 1 antenna nets, spare diodes used 9, in 806 s
    round 3: 0 router markers, 0 antenna nets, spare diodes used 1, in 790 s
    round 1: kept net net6380 is routed again
    round 2: net net6287 is routed again, since pin u_plan_gate.slot_valid\[4\]$_DFFE_PN0P_/RESET_B had no access point
    nets_rerouted 131

Each hold and release step kept every wire's shapes. Where A1-7, resumed by
hand, rerouted 17 kept nets near round 0's marker, A1-8 reroutes one
(``net6380``), as intended. ``make a1-compare``::

    pass  0 cells added
    pass  0 cells removed
    pass  0 cells moved, turned or resized of 441708
    pass  1 nets removed, each a spare tie net left without a load (['spare_5_hi'])
    pass  131 nets with new wires, 0 of them not listed as rerouted
    pass  supply and special wiring unchanged
    layers with changed shapes: li1-met1 via (128 nets), met1 (128 nets), met1-met2 via (127 nets), met2 (127 nets), met2-met3 via (71 nets), met3 (72 nets), met3-met4 via (37 nets), met4 (37 nets)
    metal-only change: pass nets_rerouted 131 cells_added 0 cells_removed 0 cells_changed 0

Own checks on A1-8 (``make handoff-a1``, ``make a1-measure``): utilization
48.14%; clk 2.777 / 0.482 ns and axi_clk 2.414 / 0.256 ns at ss; 8 of 8
chains shift; 9 of 9 control outputs known; the hand-off SDC reads clean
(func +0.148 / +0.240 ns at ss). ``scripts/queue_path.tcl``: the queue path
``push_count[1]`` to ``skid_data[0][12]`` at ss is +0.5718 ns in R8 and
+0.1482 ns in A1-8 (A1-7: +0.1489 ns). ``a1_8_routed.png`` pictures A1-8's
final database (``scripts/layout_image.py``).

A1's whole sign-off failed in R8 at once, every check with the same error::

    error run: design: there is no file build/kutno_uwd-a1/design.json
    SIGNOFF FAIL kutno_uwd-a1 (not signed off): 0 passed; failed: design, bench, ... goals

The configuration reads the patched copy's design file, which only ``make
a1-source`` builds, and ``a1-signoff`` did not depend on it; the working
build of A1-7 had the file from an earlier ``make a1-source``. Commit 82f02c0
adds the dependence. The clone was then brought to 82f02c0 (that file only
changes) and ``make a1-signoff`` run in R8's build while make went on with
the B stepping; it built the design file and started the whole A1 run.
R8 as one command therefore does not meet the release's bar of one
``make signoff`` ending with three passes; see the README.

The A1 sign-off, run again
--------------------------

``make a1-signoff`` at 82f02c0 in R8's build (the whole ``kutno_uwd-a1``
run with ``--record``, started 10:36 UTC, at low priority until 11:45)
passed 26 checks by 12:40, ``frozen`` with ``base_layers`` (6 of 6),
``equiv`` (6 of 6 against the patched netlist), ``rtl`` (7 of 7 against
the patched RTL), ``bench`` (16 of 16), ``coverage``, ``mutants``,
``slack`` (42 of 42), ``lvs``, ``drc``, ``routing`` and ``antenna`` among
them, and failed ``electrical``::

    fail slew/func/ss_100C_1v60: 19 pins over; worst spare_14_nor2_0/Y 1.605 ns (at most 1.496), spare_16_o21ai_0/B1 1.609 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_14_nor2_0/Y 93.25 fF (at most 86.07), spare_11_o21ai_0/Y 85.28 fF (at most 82.41)

and the same in the shift mode. Read from the final database (a one-off
odb query, not kept): ``spare_14_nor2_0`` drives net ``a1_go`` to one load,
``spare_16_o21ai_0/B1``, in another cluster; ``spare_11_o21ai_0`` drives
``a1_load`` to the select pins of 8 ``mux2`` spares in clusters 1, 2, 4, 10
and 11 (1.535 ns); 8 ``a21oi`` A1 pins in clusters 12 to 15 see 1.52 ns.
The mapping places each gate on the nearest free spare and gives no net a
repeater, so a control net that spans clusters is driven by one _2 gate
over its whole wire. This is a miss of the A1 stepping against the A
stepping's 1.5 ns transition limit, listed in ``signoff/pending``. The
remedy, spare ``buf_4`` repeaters on such nets in the mapping, is not yet
written.

The B stepping (E9)
-------------------

The ECO stage repeated E8's figures (6,422 s here)::

    base: setup 0.269 ns, hold -0.004 ns, 4 hold endpoints failing, 2103 slew and 0 capacitance violations, 110 s
    transition repair: setup 0.247 ns, hold -0.004 ns, 4 hold endpoints failing, 0 slew and 0 capacitance violations, 146 s
    hold repair: setup 0.247 ns, hold 0.010 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 153 s
    cells added 295, resized 1018, of which 502 moved in legalization, at most 21.0 um
    ripped up 60009 nets

and the touch-up's repair E8's::

    routed ECO: setup 1.122 ns, hold 0.009 ns, 3 pins over 1.0 ns, 0 capacitance violations, 82 s
    repair: setup 1.122 ns, hold 0.009 ns, 0 pins over 1.0 ns, 0 capacitance violations, 105 s
    15 cells new, resized or moved; 62942 nets ripped up

The touch-up ran in 4,943 s (it routes every net again from its guides).
``make eco-compare`` against R8 gives E8's figures::

    pass  14753 flip-flops, latches and clock gates, 0 moved, resized or removed
    pass  clock trees: 933 nets, 931 cells, 14740 sinks; 0 nets, 0 cells and 0 sinks changed
    pass  507 of 68395 cells moved, 0.741% (at most 2.0%)
    frozen design: pass cells_added 444 cells_resized 1032 cells_moved 507 moved_pct 0.741 hold_pct 0.06

``make handoff-eco`` built the views (func +1.130 / +0.279 ns at ss on them).

The end of the command
----------------------

``make eco-signoff`` waited on the sign-off lock, which the restarted A1
sign-off held. With under two hours of the session left, the waiting
``flock`` was stopped (11:56 UTC), so ``make signoff`` ended with status 2
after 22,973 s (6 h 23 min), and the whole ``kutno_uwd-eco`` run (with
``--record``) was started by hand in R8's build, beside the A1 run, without
the lock. R8 is therefore not the one-command run that Release 1.1 needs:
its A1 sign-off failed inside it, and its ECO sign-off ran outside it.

A ``--release`` run of ``kutno_uwd`` was started at 10:39 UTC, in a clone of
fdba58e with the locked originals beside it and its build folder linked to
R8's, at low priority; it passed lock, rebuilt, design, size, structure and
equiv, and was stopped at 11:45 to leave memory to the two sign-off runs
that the release needs first. No release run stands.

The A1 run ended at 12:59 UTC (8,562 s) with::

    SIGNOFF FAIL kutno_uwd-a1 (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

``gatesim`` passed 24 of 24. Its ``--record`` wrote 16 ``kutno_uwd-a1``
figures into the clone's ``runs/signoff.csv``; they are not committed, since
the run failed and the A1 stepping must change to mend the miss.

The ECO sign-off passed every check but ``drc`` (27 passed, slack,
electrical, gatesim, lvs and mutants among them) and was stopped at 13:14 UTC,
before the session's end, with ``drc`` still running: no verdict of it
stands, and ``drc`` of E9 was not run to an end.
``a1_8_signoff_excerpts.txt`` holds the worst paths and IR points of the A1
run (``scripts/signoff_excerpts.py``).
