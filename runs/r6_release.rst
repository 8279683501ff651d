Run R6: Release 1.0
===================

Run R6 is ``make signoff``, one command, in a fresh clone of main at commit
df174dd with an empty build folder, on this machine's 15 cores. Its ECO,
first pass and touch-up, is run E7. The clone was not changed while make
ran. The command ended with status 0 after 14,066 s (3 h 54 min), both
whole sign-off runs ending with SIGNOFF PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 136
   * - floorplan to power grid (``2_1`` to ``2_6``)
     - 44
   * - ``3_1_global_place``
     - 923
   * - ``3_2`` to ``3_4``
     - 44
   * - ``4_1_cts``, ``4_2_repair``
     - 232, 38
   * - ``5_1_grt``
     - 453
   * - ``5_2_route``
     - 2555
   * - ``5_3_repair``
     - 2516
   * - ``6_final`` and GDS
     - 19, about 12
   * - ECO first pass (``flow/eco.tcl``)
     - 2463
   * - sign-off extraction of the routed ECO
     - about 150
   * - ECO touch-up (``flow/eco_touchup.tcl``)
     - 1983

The base's GDS was written 1 h 56 min after the start (R5: 2 h 22 min, on a
machine shared with other runs). The base sign-off, the hand-off views, the
own checks and the ECO then ran three at a time, and the ECO's whole
sign-off ran last, from 05:30 to 06:08 (38 min).

R6 and R5
---------

R6's final database is identical to run R5's (MD5 27aab1c0... for both
``6_final.odb``), and so is E7's final ECO database to E6's (MD5
b8327c13... for both ``kutno_uwd-eco/final/6_final.odb``). The
global-placement, clock-tree and global-route databases (``3_1``, ``4_1``,
``5_1``) match as well. The hand-off folders of both revisions hold the
same files, equal byte for byte except the SPEF files, which differ only in
their date line, and the GDS files, which differ in some bytes (3,824 for
the base) and are the same layout by KLayout's ``LayoutDiff``. The
insertion tables, the
tables of ``scripts/integration_tables.py``, ``runs/signoff.csv`` as
rewritten by ``--record``, and the excerpts of
``scripts/signoff_excerpts.py`` past their title line are the same as R5's
and E6's, so ``r4_signoff_excerpts.txt``, ``e6_signoff_excerpts.txt`` and
the pictures of R4 and E6 stand for R6 and E7.

Sign-off
--------

The two whole runs of ``make signoff`` (``--record``, ``-j 8``)::

    SIGNOFF PASS kutno_uwd: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS kutno_uwd-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` ran in the clone this time and passed. ``record`` is not applicable
to a run that writes the figures. The ECO's touch-up repeated E6's
figures, its run times aside::

    routed ECO: setup 0.935 ns, hold 0.017 ns, 15 pins over 1.0 ns, 0 capacitance violations, 40 s
    round 1: 135 pins on 15 nets within 10% of the limit
    repair: setup 0.935 ns, hold 0.017 ns, 0 pins over 1.0 ns, 0 capacitance violations, 49 s

and the frozen-design comparison gave
``cells_added 407 cells_resized 1044 cells_moved 521 moved_pct 0.773
hold_pct 0.07``. The own checks on R6 passed: utilization 47.95% routed,
8 of 8 scan chains, 9 of 9 control outputs known, 49 hold buffers (0.07%),
and the clock report of the hand-off SPEF (clk 2.817 ns insertion and
0.490 ns skew at ss, axi_clk 2.398 and 0.209 ns, 0.248 ns between the means).

Release runs
------------

The ``--release`` runs read commit 1274ebd, which follows df174dd and
changes only the testbench, its queue SRAM model, the interface document and
the mutants record (``mutants.rst``). No stage of the flow reads those
files, so R6's build stands for it unchanged. Each run used a clone of
1274ebd with its build folder linked to R6's, and ``-j 6``. The base run
started beside E7's sign-off, and the B stepping's once make had ended::

    SIGNOFF PASS kutno_uwd: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS kutno_uwd-eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs include ``lock`` and ``record``, which compares the main
figures with ``signoff.csv``, and run the new bench, so their mutant counts
are those of ``mutants.rst``: 28 of 30 and 19 of 20 in both, with 90 and
91 caught by the ``reset_first`` run and survivors 2, 13 and 108, which are
proved equivalent. The runs took 2,936 s and 3,083 s.

Continuous integration
----------------------

``.ci/run`` in a clean clone of 1274ebd, with an empty HOME, passed in
23 min 44 s on this machine while E7's touch-up ran beside it. The CI run of
the previous landing (df174dd) passed in 1,562 s.
