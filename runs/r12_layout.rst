Run R12: the A stepping with the clock-path transition limit met
================================================================

Run R12 is ``make place``, ``make gds``, ``make handoff``, ``make
measure``, ``make gate-checks`` and ``make routed-image`` on a new machine
whose build folder started empty, at the flow of 7cc54ff. Its RTL is that
of 4585285, as R11's. A1-12 is ``make a1`` on it, with the mapping of
6214701, and E17 and E18 are the B stepping on it.

The clock-path limit
--------------------

The functional and shift SDC hold clock paths to 0.6 ns of transition
(``set_max_transition -clock_path 0.6 [all_clocks]``), the specification's
limit for clock nets. The timer here applies the design limit to clock pins
and not that one: on R12's tree stage with placement estimates,
``report_check_types -max_slew`` reads ``clk_center_0/A`` at 0.7436 ns
against 1.5 ns and reports it as met. Neither the flow's repair stage nor
the sign-off's ``electrical`` check therefore judges clock pins against
0.6 ns. ``scripts/transition_check.tcl`` does: it reads the limit from the
SDC's ``-clock_path`` line and compares every pin of the clock networks with
it, beside the timer's own slew check of every pin, on the sign-off's
extraction at both corners, in each mode. ``make measure``, ``make
a1-measure`` and ``make eco-measure`` run it. It was seen to fail on three
bad inputs: R12's tree stage on placement estimates (8 clock pins over
0.6 ns, the roots and centers on their trunks), an SDC without the
``-clock_path`` line (no limit to read) and an SDC with 0.45 ns (92 clock
pins over).

The tree stage
--------------

A buffer level of the tree had its 0.5 ns slew margin (at ss, on placement
estimates) applied only to the drivers that the balancing downsized. The
axi_clk tree has five taps under one branch, and that branch buffer stayed
at ``buf_16``, unjudged, driving its taps over 1,278 um: 0.544 ns at
``axi_clk_tap_2/A`` on placement estimates. ``flow/cts.tcl`` now judges a
tap, branch or center buffer by its worst load pin, in the balancing and
after it; a buffer still over its level's limit after the first balancing
is split by place (a downsized one goes back to ``buf_16`` first), and the
levels are balanced again. On R12's placement::

    round 1: axi_clk_branch_0 (sky130_fd_sc_hd__buf_16) split, 2 of its 5 loads to axi_clk_branch_1
    round 2: axi_clk_center_0 (sky130_fd_sc_hd__buf_6) back to sky130_fd_sc_hd__buf_16
    balanced, center: 5 drivers, worst slew 0.473 ns at ss under clk_center_2 (limit 0.50)
    balanced, branch: 20 drivers, worst slew 0.484 ns at ss under clk_branch_8 (limit 0.50)
    balanced, tap: 108 drivers, worst slew 0.496 ns at ss under clk_tap_10 (limit 0.50)

The clk tree's structure is unchanged: 465 free leaves, three gates with
their 64 copies, 103 taps and gate copies under 18 branches, four centers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own)
   * - synthesis to detailed placement
     - 20 min
     - global placement 954 s
   * - clock trees and repair
     - 339 s and 34 s
     - the split above; 11 buffers and 13 hold buffers; setup +0.16 ns,
       hold +0.04 ns
   * - global route with antenna repair
     - 454 s
     - 0 reset delay cells; setup +0.08 ns, hold +0.04 ns
   * - detailed route with antenna rounds
     - 2,611 s
     - 37,227 violations after the first pass, 0 at the end; antenna
       rounds on 39, 6 and 1 nets, one net left in the session
       (``net7812``)
   * - antenna buffers (``flow/route_antenna.tcl``, new)
     - 772 s
     - read back, the routed database has one net over the ratio,
       ``_33386_``, met1 side ratio 984 against 400 at ``_86175_/A``; a
       ``buf_8`` there; the router stopped twice on DRT-1231 at flops'
       reset pins (``u_intake.seq_err_count[2]``,
       ``u_plan_gate.ded_seen[313]``), whose nets the third try routed
       again; 0 antenna nets
   * - repair on extracted parasitics
     - 2,588 s
     - setup +0.15 ns, hold -0.01 ns at 5 endpoints, so 6 hold buffers and
       every signal net routed again (62,347 nets); antenna rounds on 20
       and 2 nets, then 0; extracted again: setup +0.10 ns, hold +0.03 ns;
       0 antenna nets read back in a fresh session
   * - fill and GDS
     - 22 s and about 1 min
     -

``r12_routed.png`` shows the final database.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization (``scripts/utilization.tcl``)
     - 47.95%, cell area 704,675.8 um2
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - pass: 23 cells, 230.2 um2, 0.03% (limit 8%)
   * - clock report on the hand-off SPEF (``scripts/clock_report.tcl``)
     - pass: clk 2.826 ns insertion, 0.504 ns skew at ss (1.013 / 0.167 at
       ff); axi_clk 2.659 / 0.434 ns at ss (0.957 / 0.165 at ff); both
       trees 0.602 ns; gap between the means 0.180 ns; 0 unclocked
   * - transitions on the sign-off's extraction
       (``scripts/transition_check.tcl``)
     - pass in func and shift: 0 pins over the timer's limits, 0 of 16,232
       clock-network pins over 0.6 ns; worst clock pin 0.4878 ns at
       ``clk_leaf_300/A``; ``axi_clk_tap_2/A`` 0.3816 ns and
       ``axi_clk_tap_4/A`` 0.1332 ns (slowest corner)
   * - hand-off SDC in plain OpenSTA at ss
     - func +0.471 / +0.276 ns, shift +22.843 / +0.276 ns (setup / hold)

Whole sign-off
--------------

``make full-signoff`` (``signoff run signoff/kutno_uwd.toml -j 8 --record``)
at 7cc54ff on R12's build, started at 19:57 UTC beside the A1 mapping and
route, ended after 71 min with::

    SIGNOFF PASS kutno_uwd: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup +0.471 / +3.165 / +4.383 ns and hold +0.276 / +0.085 /
+0.027 ns in func at ss / tt / ff, shift setup +22.843 / +23.633 /
+23.837 ns; ``electrical`` 19 of 19, worst data transition 1.442 ns at ss
(``ANTENNA_4021/DIODE``, limit 1.5); ``clocks`` 16 of 16, clock-pin slew
119.99 ps at tt; ``rtl`` 7 of 7 (14,440 of 14,458 next states proved, the
rest on 64 random runs of 20,000 cycles without a difference); ``equiv`` 6
of 6; ``lvs`` 11 of 11; ``drc`` 3 of 3; coverage 99.87% / 99.39%; mutants
30 of 30 and 19 of 20 by the tool's count; power 140.5 mW and IR drop
0.098% / 0.120% (estimates). ``r12_signoff_excerpts.txt`` holds the worst
path of each mode and the worst IR points.

Run A1-12
---------

``make a1`` on R12, then ``make a1-compare handoff-a1 a1-measure``;
``a1_12_routed.png`` is its final database (``scripts/layout_image.py``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - mapping
     - stopped first with ``no clear_seen flop samples cmd_clear_tgl``:
       R12's tree-stage hold repair put ``hold8265`` (``dlygate4sd3_1``)
       between the toggle and the flop; with the flop found through hold
       and buffer cells (6214701), 86 spares of the kinds of A1-11's,
       140 nets touched, five repeaters, worst distance 681.2 um
       (``a1_select``'s repeater)
   * - route (2,355 s)
     - first stopped on GRT-0232 in round 0 (one met2 gcell edge over after
       the incremental global route of 86 nets); with the global route
       allowed to end over capacity (3393dd3): round 0 two DRT-1231
       retries at flops' reset pins (``u_plan_gate.ded_seen[126]``,
       ``u_intake.seq_err_count[2]``), 2 router markers; round 1 2
       markers, a met2 short between ``net6131`` and ``net5291``; round 2
       0 markers, 5 antenna nets; round 3 5 spare diodes, 0 markers, 0
       antenna nets; 168 nets rerouted
   * - end rule check
     - 112 router markers on A1, all 112 the base's, 0 new
   * - ``make a1-compare``
     - pass: 0 cells added, removed, moved, turned or resized of 443,505;
       168 nets with new wires, all listed; 2 spare tie nets removed;
       supply and special wiring unchanged
   * - hand-off SDC at ss
     - func +0.020 / +0.277 ns, shift +22.836 / +0.277 ns
   * - own checks
     - utilization 47.95%; clk 2.839 / 0.517 ns, axi_clk 2.661 / 0.432 ns
       at ss, both trees 0.610 ns, gap 0.179 ns; transition check on the
       sign-off's extraction of A1: 0 pins over, worst clock pin
       0.4878 ns, in func and shift; 8 of 8 chains shift; 9 of 9 control
       outputs known; queue path +0.0199 ns (A +0.5114 ns)
   * - whole sign-off, first try
     - ``make a1-signoff`` (``-j 8 --record``) at 3393dd3, started at
       21:16 UTC after R12's; stopped unfinished at 22:28 UTC, at the
       session's landing point, with ``lock``, ``design``, ``size``,
       ``structure``, ``frozen`` (6 of 6) and ``crossings`` (3 of 3,
       3,698 s) passed and no other check reported; no verdict
   * - whole sign-off
     - ``make a1-signoff`` (``-j 8 --record``) at 8a44d69 on the same
       build, started at 23:43 UTC beside the B stepping's ECO and, from
       02:30 UTC, its whole sign-off; ended after 3 h 3 min with
       ``SIGNOFF PASS kutno_uwd-a1: 30 passed; not applicable: rebuilt,
       levels, faults, record``

A1-12's whole sign-off figures: setup +0.020 / +3.164 / +4.383 ns and
hold +0.277 / +0.085 / +0.026 ns in func at ss / tt / ff, shift setup
+22.836 / +23.633 / +23.836 ns; ``frozen`` 6 of 6 with ``base_layers``;
``equiv`` 6 of 6 against the patched netlist; ``rtl`` 7 of 7 against the
patched RTL (14,448 of 14,466 next states proved, the rest on 64 random
runs of 20,000 cycles without a difference); ``electrical`` 19 of 19, worst
data transition 1.442 ns at ss (``ANTENNA_4021/DIODE``, limit 1.5);
``clocks`` 16 of 16, clock-pin slew 120.13 ps at tt; ``lvs`` 11 of 11;
``drc`` 3 of 3; ``routing`` 6 of 6 (0 of 62,679 signal nets open); bench
16 of 16; gate-level 24 of 24; coverage 99.87% / 99.39%; mutants 29 of 30
(25 surviving) and 19 of 20 (108 surviving), one other of each proved
equivalent by the tool; power 140.5 mW and IR drop 0.098% / 0.120%
(estimates). ``a1_12_signoff_excerpts.txt`` holds the worst path of each
mode and the worst IR points (``scripts/signoff_excerpts.py``).

Run E17
-------

Run E17 is the B stepping on R12: ``make eco`` at 8a44d69 (the ECO stage,
its route, the sign-off's extraction of the routed ECO, the touch-up and
its route, and the GDS), then ``make eco-compare``, ``make handoff-eco``
and ``make eco-measure``. Its frozen base is R12's final database, and the
ECO stage reads the sign-off's own extraction of it
(``build/kutno_uwd-eco/base_signoff``). ``e17_routed.png`` is its final
database (``scripts/layout_image.py``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result (the flow's own figures, under the B stepping's SDC)
   * - ECO stage (``flow/eco.tcl``)
     - 99 s
     - on R12's extraction: setup +0.099 ns, hold +0.007 ns with the 60 ps
       uncertainty, 2,491 pins over 1.0 ns; the worst setup paths are the
       freed scan enable's (5 ns input delay) to the delay line's clock
       gates (read afterwards in a session of the stage's first commands
       on R12); after the transition, hold and setup repairs: 0 pins
       over, setup +0.164 ns, hold +0.010 ns; 318 cells added, 1,056
       resized, 517 moved in legalization (at most 21.8 um); 58,648 signal
       nets and 255 clock nets over 1,374 changed cells ripped up (two by
       the trunk rule, ``clk_center_0_net`` and ``clk_center_2_net``)
   * - ECO route (``flow/eco_route.tcl``)
     - 4,299 s
     - 660 clock nets held FIXED, 62,017 routed; round 1's global repair
       destroyed the wire of nine held nets, whose copies were attached
       again; 0 router violations and 0 antenna nets at the end
   * - touch-up (``flow/eco_touchup.tcl``) on the sign-off's extraction
       of the routed ECO
     - 82 s
     - setup +0.452 ns, hold +0.006 ns, 2 pins over 1.0 ns; three rounds on
       the pins within 10% of the limit (214 pins on 23 nets, then 28 on
       2 nets twice); 0 pins over, 21 cells new, resized or moved; 61,708
       signal nets and 3 clock nets ripped up
   * - touch-up route
     - 4,623 s
     - 912 clock nets held FIXED, 61,768 routed; eight held nets' wire
       attached again after the global repairs (seven in round 1, one in
       round 2); 0 router violations, 0 antenna nets
   * - ``make eco-compare``
     - 
     - pass: die, core, 225 pins, 7 macros unchanged; 14,428 flops,
       latches and clock gates unchanged; clock trees 915 nets, 913 cells,
       14,406 sinks, 0 changed; 0 cells removed; 389 added (142
       ``buf_4``, 72 ``buf_12``, 68 ``diode_2``, 49 ``buf_6``, 43
       ``buf_16``, 8 ``buf_8``, 4 ``dlygate4sd3_1``, 3 ``buf_2``), 1,074
       resized; 525 of 69,147 cells moved (0.759%); 27 hold buffers,
       270.3 um2 (40.0 um2 added by the ECO), 0.04%
   * - hand-off SDC at ss
     - 
     - func +0.477 / +0.242 ns, shift +22.861 / +0.242 ns (setup / hold)
   * - ``make eco-measure``
     - 
     - clk 2.826 ns insertion, 0.505 ns skew at ss (1.013 / 0.166 at ff);
       axi_clk 2.665 / 0.443 ns (0.959 / 0.166 at ff); gap 0.178 ns; 0
       unclocked; transition check in func and shift: 0 pins over the
       timer's limits (1.0 ns on data pins) at ss and ff, 0 of 16,232
       clock-network pins over 0.6 ns, worst 0.4821 ns at
       ``clk_leaf_164/A``; 8 of 8 chains shift; 9 of 9 control outputs
       known
   * - whole sign-off
     - 74 min
     - ``signoff run signoff/kutno_uwd-eco.toml -j 8 --record`` (the
       command of ``make eco-signoff``, started by hand beside A1-12's
       whole run) at 8a44d69: ``SIGNOFF FAIL kutno_uwd-eco (not signed
       off): 28 passed; failed: routing, drc``. Both failures are one pair
       on met3: ``routing`` names ``clk_center_2_net`` and ``outq_ack`` at
       (1405.185, 1145.875) um, and ``drc`` one ``m3.2`` marker (0.3 um
       spacing) at (1405.18, 1145.88) um. Every other check passed,
       ``rtl`` 7 of 7 among them (14,440 of 14,458 next states proved);
       setup +0.477 / +3.216 / +4.408 ns and hold +0.242 / +0.067 /
       +0.006 ns with the 60 ps uncertainty (func ss / tt / ff); worst data
       transition 0.979 ns at ss (``_63677_/Y``, limit 1.0);
       ``e17_signoff_excerpts.txt`` holds its worst paths and IR points

The pair: the touch-up's route put ``outq_ack``'s met3 wire (y 1145.99 to
1146.29 um) beside a 0.6 um wide segment of the trunk ``clk_center_2_net``
(routed under its non-default rule ``clock_trunk``; y 1145.16 to
1145.76 um), 0.23 um apart. The trunk's wiring was held FIXED in that
route. In R12 and in E17's routed ECO before the touch-up ``outq_ack`` ran
one track higher. The router reported 0 violations, and its stand-alone
rule check (``flow/a1_check.tcl``) on E17's final database, in a session of
its own with every wire ROUTED, did not report the pair either; why the
router does not keep the spacing to that segment is not known.

``scripts/wide_wire_spacing.py`` (4b2176f) measures every other net's
segments and patches against the wires of the nets with a non-default rule
(8 nets, the trunks): on E17's final database it fails on that one pair, and
it passes on R12, on A1-12 and on E17's routed ECO before the touch-up.
``make measure``, ``make a1-measure`` and ``make eco-measure`` run it. After
each route of the B stepping, ``eco.mk`` runs it on the released database,
and when it fails ``flow/eco_spacing.tcl`` routes the nets that it names
again, with a routing obstruction on the trunk's shape and every other wire
held FIXED.

Run E18
-------

Run E18 is E17's final database after that stage (``make eco-spacing``,
the step that ``make eco`` at 4b2176f runs after the touch-up's route; the
same check after the ECO route had passed on E17's routed ECO), then
``make eco`` (GDS), ``make eco-compare``, ``make handoff-eco`` and ``make
eco-measure``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - spacing stage
     - 428 s route, about 2 min hold and release
     - check: 1 pair (``outq_ack``, 0.230 um from ``clk_center_2_net``);
       62,679 nets held FIXED; an obstruction on the trunk's met3 segment;
       ``outq_ack`` routed again, now leaving met3 for met2 at x =
       1406.3 um; 0 router markers, 0 antenna nets; the check then passes
   * - ``make eco``, ``make eco-compare``
     - about 3 min
     - GDS written again; comparison as E17's (389 cells added, 1,074
       resized, 525 of 69,147 moved, 0.759%; clock trees 915 nets, 0
       changed; 27 hold buffers, 0.04%)
   * - ``make handoff-eco``
     - 
     - func +0.478 / +0.242 ns, shift +22.861 / +0.242 ns at ss
   * - ``make eco-measure``
     - 
     - as E17's: clk 2.826 / 0.505 ns, axi_clk 2.665 / 0.443 ns, gap
       0.178 ns; transition check in func and shift 0 pins over, worst
       clock pin 0.4821 ns; spacing check pass; 8 of 8 chains; 9 of 9
       control outputs
   * - whole sign-off
     - 
     - ``make eco-signoff`` (``-j 8 --record``) at 4b2176f, started at
       03:53 UTC, alone on the machine; ended after 92 min with ``SIGNOFF
       FAIL kutno_uwd-eco (not signed off): 29 passed; failed: rtl``.
       ``routing`` 6 of 6 and ``drc`` 3 of 3 passed, so the pair is
       mended. ``rtl`` failed 4 of 6 as in E16's whole runs: 205 RTL
       registers that synthesis merged with equal ones found no partner
       (``u_hist3.wdata_q[31]``, ``u_intake.clear_seen`` and 203 more), and
       415 next states and 96 macro inputs differ through them; E18's
       netlist is byte-identical to E17's, which passed ``rtl`` 7 of 7 in
       E17's whole run, and ``equiv`` 6 of 6 proves it equal to R12's. The
       two items stand in ``signoff/pending`` as ``tool:`` rows again. The
       other figures equal E17's: setup +0.478 / +3.216 / +4.408 ns, hold
       +0.242 / +0.067 / +0.006 ns with 60 ps (func ss / tt / ff); worst
       data transition 0.979 ns; mutants 30 of 30 and 19 of 20 by the
       tool's count (``e18_signoff_excerpts.txt``)
