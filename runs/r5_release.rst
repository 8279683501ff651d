Run R5: make signoff from a clean clone
=======================================

Run R5 is ``make signoff``, one command, in a fresh clone of main at commit
238df5b with an empty build folder, on this machine's 15 cores. Its ECO is
run E5, and the ECO touch-up that followed it is run E6.

While the run was in detailed routing, the clone was fast-forwarded twice,
to dd8418d and 7b9bed7. Those commits took rows out of ``signoff/pending``
and changed the README, run records and an own script; no input of a stage
changed, and make rebuilt no stage for them. They were pulled because a
pending row under which nothing fails fails the sign-off, and the runs were
to read the list without the rows that R4 had cleared.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 218
   * - floorplan to power grid (``2_1`` to ``2_6``)
     - 71
   * - ``3_1_global_place``
     - 1327
   * - ``3_2`` to ``3_4``
     - 65
   * - ``4_1_cts``, ``4_2_repair``
     - 323, 46
   * - ``5_1_grt``
     - 667
   * - ``5_2_route``
     - 2940
   * - ``5_3_repair``
     - 2784
   * - ``6_final`` and GDS
     - 19, about 50
   * - ECO (``flow/eco.tcl``)
     - 2801

The GDS was written 2 h 22 min after the start. The base sign-off, the
hand-off views, the own checks and the ECO then ran three at a time. The
make command ended after 13,848 s (3 h 51 min) with an error, since the ECO
sign-off failed.

R5 and R4
---------

R5's final database is identical to run R4's (MD5 27aab1c0... for both
``6_final.odb``), and so is its ECO database (MD5 42654408... for both), as
the flow is the same and the router and repairs run on a fixed thread
count. The GDS files differ only in their date fields, and the insertion
tables, the own checks and the sign-off figures are the same to the last
digit. The figures of ``r4_route.rst`` and ``e4_eco.rst`` are therefore
R5's and E5's too; the excerpts that ``scripts/signoff_excerpts.py`` writes
from R5's sign-off folder equal ``r4_signoff_excerpts.txt`` past their
title line, and the picture of R5's final database equals
``r4_routed.png``.

Base sign-off
-------------

::

    SIGNOFF PASS kutno_uwd: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable in the clone: it found no locked originals to
compare with from the clone's folder. ``signoff run
signoff/kutno_uwd.toml --release -j 8`` on R5's build, with the originals
found, then gave::

    SIGNOFF PASS kutno_uwd: 31 passed; not applicable: frozen, levels, faults

its ``record`` check comparing 18 figures with ``signoff.csv``.

ECO sign-off (E5)
-----------------

::

    SIGNOFF FAIL kutno_uwd-eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

``frozen`` (6 of 6), ``equiv`` against the base's final netlist, ``rtl``,
``antenna``, ``routing``, ``drc`` and ``lvs`` passed. Setup was +0.935,
+3.409 and +4.547 ns in func at ss, tt and ff, and hold +0.140, +0.051 and
+0.017 ns under the 60 ps uncertainty. ``electrical`` failed at ss in both
modes: 15 pins over 1.0 ns on two nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Base (ECO's parasitics)
     - After the ECO
     - Cause
   * - ``net7029`` (``buf_2``, 535 um, eleven antenna diodes, into an SRAM
       input buffer)
     - 1.017 ns
     - 0.789 ns
     - wire capacitance 0.09 to 0.12 pF
     - below the repair's 0.8 ns target on the base, then longer after the
       ECO's full reroute
   * - ``_38006_`` (``nor2_1`` into ``_81795_/C``)
     - 1.053 ns
     - 0.944 ns
     - the load upsized from ``nand3_1`` to ``nand3_2``
     - the repair upsized the load for its own output after judging this
       net

A margin cannot foresee a reroute. The ECO touch-up (``flow/eco_touchup.tcl``)
therefore reads the sign-off's extraction of the ECO's routed database and
repairs only the nets near the limit; see ``e6_touchup.rst``.

Memory
------

A whole sign-off run's Python process grew to about 20 GB. Run R4's ECO
sign-off, beside R5's base sign-off and ECO stage, was killed by the
kernel's out-of-memory killer (``e4_eco.rst``). A 24 GB swap file was then
added to this machine, outside the repository, and the Makefile now lets
the two whole sign-off runs take turns through a lock (46a7562). R5 itself
ran with the Makefile of 238df5b, and its two sign-off runs did not meet.
The base release run above ran beside E5's sign-off with the swap file in
use (12 GB of it at the most that was seen).
