Run A1-10: the A1 route mended after A1-9's short, on a new machine
======================================================================

Run A1-10 is the A1 stepping routed again with the route of commit 8fd2be2,
on an A stepping built anew from an empty build folder (run R9), and its
whole sign-off. Run A1-9's build and logs were on a machine that has been
replaced; nothing of them was left.

Run R9: the A stepping built again
----------------------------------

``make gds`` in the working checkout at commit 621b84f, whose A-stepping
files are those of cc47310 (R7, R8), with an empty build folder, on a new
machine of the same kind (15 cores, 47 GB), took 169 min::

    synthesis 253 s; 2_1 to 2_6 86 s; 3_1_global_place 1,708 s; 3_2 to 3_4 95 s
    4_1_cts 424 s; 4_2_repair 85 s; 5_1_grt 1,181 s; 5_2_route 6,101 s; 5_3_repair 135 s; 6_final 47 s

``make handoff`` on it gives the figures of R7 and R8: func +0.572 ns setup
and +0.239 ns hold at ss, shift +22.802 ns. The A1 mapping on it repeats
A1-9's line for line (84 spares, six repeaters, 137 nets touched), so the
A stepping is R8's again. No sign-off of R9 was run.

The cause of A1-9's short
-------------------------

A1-9's route ended clean after five rounds: round 3 left one router marker,
and round 4 reported none. Between rounds every routed net is held FIXED
(``flow/a1_wires.py hold``), so that a round moves only what it mends. A
marker round, up to A1-9, routed again the kept nets that the markers name,
or, where they name touched nets only, the kept nets within 3 um of each
marker; it never released the touched nets that a marker names. Round 4 of
A1-9 routed sixteen kept nets beside ``spare_11_buf_0``, among them
``spare_11_hi``, which is where the short between the two touched nets
``a1_level_tap_4`` and ``a1_peak_5`` was found; ``a1_level_tap_4`` had been
routed again in rounds 2 and 3 for its spare diodes. Held FIXED, neither of
the two nets could move in round 4, and the router's own markers leave out
a fault between two wires that it may not move. That round 3's marker was
this short is reasoned from those facts; round 3's report was lost with the
machine and was not read.

The router's stand-alone rule check (``drt::check_drc``) does not leave such
faults out. On a copy of R9's final database with one met1 short drawn in
by ``scripts/short_injection.py`` (net ``_32250_`` over a met1 segment of
``_32182_``), it found three new Short markers both with the wires ROUTED
and with every wire held FIXED (``flow/a1_wires.py hold`` on the copy).

What changed (8fd2be2)
----------------------

* A marker round routes again every signal net that a marker names, touched
  nets included (``round N: touched net ... is routed again``), beside the
  kept nets as before.
* ``flow/a1_check.tcl``, a step of its own after the route (``a1.mk``): the
  router's rule check over the whole die, first on the A stepping's final
  database, then on A1's, each in a session of its own; an A1 marker that
  the base does not have (by type, nets, box and layer) fails it, and the
  A1 GDS, the comparison and the sign-off wait on it. On R9's final
  database the check finds 104 markers, all li1 spacing inside cells, which
  the sign-off's layout checks pass; on the copy with the drawn short it
  fails with three new markers; on R9's own database it passes with 0 new.

Route
-----

With the touched net of round 0's marker routed again, the route took
another course from round 1 and ended clean in three rounds (the stage with
its mapping, 49 min 39 s)::

    round 0: 1 router markers, 0 antenna nets, spare diodes used 0, in 1038 s
    round 1: touched net a1_load is routed again
    round 1: kept net net6380 is routed again
    round 1: 0 router markers, 9 antenna nets, spare diodes used 0, in 694 s
    round 2: 0 router markers, 0 antenna nets, spare diodes used 13, in 817 s
    nets_rerouted 138

Thirteen spare diodes were connected (A1-9: 15), the farthest 103.3 um from
its pin (``a1_read_1``, as before); one kept net (``net6380``) was routed
again (A1-9: 17). The end check::

    a1 check: the base has 104 router markers (build/kutno_uwd/6_final.odb)
    a1 check: 104 router markers on build/kutno_uwd-a1/final/6_final.odb, 104 of them the base's, 0 new

``make a1-compare``::

    pass  0 cells added
    pass  0 cells removed
    pass  0 cells moved, turned or resized of 441708
    pass  1 nets removed, each a spare tie net left without a load (['spare_5_hi'])
    pass  138 nets with new wires, 0 of them not listed as rerouted
    pass  supply and special wiring unchanged
    layers with changed shapes: li1-met1 via (134 nets), met1 (135 nets), met1-met2 via (135 nets), met2 (135 nets), met2-met3 via (77 nets), met3 (78 nets), met3-met4 via (42 nets), met4 (42 nets)
    metal-only change: pass nets_rerouted 138 cells_added 0 cells_removed 0 cells_changed 0

Hand-off views and own checks
-----------------------------

``make handoff-a1``: functional mode at ss +0.158 ns setup and +0.240 ns
hold, shift mode +22.800 ns. ``make a1-measure``: utilization 48.14%; clock
report passes (clk 2.777 ns insertion and 0.482 ns skew at ss, axi_clk
2.418 / 0.261 ns, both trees 0.620 ns, mean gap 0.234 ns); scan shift 8 of 8
chains; four-state reset run 9 of 9 control outputs; the output queue's
worst setup path ``push_count[1]`` to ``skid_data[0][12]`` at ss is
+0.5718 ns on A's views and +0.1579 ns on A1-10's.
``a1_10_routed.png`` pictures A1-10's final database
(``scripts/layout_image.py``).

The B stepping beside it
------------------------

``make eco`` ran on R9 beside A1-10 at a lower CPU priority. Its ECO stage
took 5,995 s and repeated E8's and E9's figures (295 cells added, 1,018
resized, 502 of them moved in legalization, at most 21.0 um). The touch-up
was stopped after 33 minutes (run E10 in the runs table) so that the session could end with no run
going, so no B sign-off and no new ``rtl`` check of the B stepping ran.

Whole sign-off
--------------

``signoff run signoff/kutno_uwd-a1.toml -j 12 --record`` at 8fd2be2, with
the ``kutno_uwd-a1:lvs`` row taken out of ``signoff/pending`` before it
started (that row is removed in the commit that records this run), through
the make lock, took 131 min 55 s::

    SIGNOFF PASS kutno_uwd-a1: 30 passed; not applicable: rebuilt, levels, faults, record

``lvs`` passed 11 of 11, so the short is gone; ``frozen`` passed 6 of 6 with
``base_layers`` kept; ``equiv`` 6 of 6 against the patched netlist; ``rtl``
7 of 7 against the patched RTL (4 of 44,774 compare points rest on 20,000
random cycles, ``u_plan_gate.fifo_carrier``, as in the A stepping);
``drc`` 3 of 3; ``electrical`` 19 of 19; ``slack`` 42 of 42; ``bench`` 16 of
16, ``gatesim`` 24 of 24, ``mutants`` 2 of 2. Setup +0.1579 ns at ss
(``push_count[1]`` to ``skid_data[0][12]``) and hold +0.0163 ns at ff, power
142.37 mW (estimate), 59,650 cells after synthesis of the patched RTL.
``--record`` wrote sixteen ``kutno_uwd-a1`` figures to ``runs/signoff.csv``,
its first rows, which later runs are held to. ``a1_10_signoff_excerpts.txt``
holds the worst paths and figures (``scripts/signoff_excerpts.py``).

This is a pass on the working build, not on the one-command clean run that
the release needs, and no ``--release`` run of the A1 stepping has been
made.
