Run A1-9: the A1 stepping with repeaters, and the release runs on R8's build
==============================================================================

Run A1-9 is the A1 stepping mapped again with the repeater rule of commit
6e0df81 (``flow/a1_map.py``), routed, and signed off, on run R8's A
database (the A stepping of commit cc47310, whose files are unchanged since).
It ran in R8's build folder, in the clone moved to 6e0df81, as
``make a1 a1-synth build/kutno_uwd-a1/design.json``, then ``make a1-signoff``
beside ``make a1-compare handoff-a1 a1-measure``. Only the mapping's stamp
changed, so the A stepping was not built again.

Why the mapping changed
-----------------------

Run A1-8's sign-off failed ``electrical``: 19 pins over the 1.5 ns data
transition at ss (worst 1.609 ns) and 2 over capacitance, on three nets that
one drive-2 spare gate drove over long wires (``a1_go``, ``a1_load``,
``a1_select``). The extracted wire of A1-8's 79 new nets came to 0.12 to
0.27 fF for each um of the minimum spanning tree over their cells. The
mapping now estimates each new net's load at 0.28 fF per um of that tree
plus the Liberty pin capacitance, and compares it with the load at which the
driver reaches 1.2 ns at ss with a 1.2 ns input (Liberty tables). A net over
that allowance is split by a free spare ``buf_4``: of those that leave both
halves within their allowances, the one with the least wire.

Mapping
-------

::

    net a1_clear_n: estimated 81.1 fF, allowed 57.8 fF for sky130_fd_sc_hd__xnor2_2; repeater spare_30_buf_1, 23.2 um from the driver, the heavier net then at 0.27 of its allowance
    net a1_peak_3: estimated 89.0 fF, allowed 88.8 fF for sky130_fd_sc_hd__dfrtp_1; repeater spare_1_buf_1, 165.6 um from the driver, the heavier net then at 0.55 of its allowance
    net a1_peak_4: estimated 92.5 fF, allowed 88.8 fF for sky130_fd_sc_hd__dfrtp_1; repeater spare_1_buf_0, 174.9 um from the driver, the heavier net then at 0.58 of its allowance
    net a1_load: estimated 97.8 fF, allowed 62.6 fF for sky130_fd_sc_hd__o21ai_2; repeater spare_10_buf_0, 56.9 um from the driver, the heavier net then at 0.35 of its allowance
    net a1_go: estimated 204.1 fF, allowed 65.7 fF for sky130_fd_sc_hd__nor2_2; repeater spare_14_buf_0, 29.6 um from the driver, the heavier net then at 0.74 of its allowance
    net a1_select: estimated 297.7 fF, allowed 160.9 fF for sky130_fd_sc_hd__inv_2; repeater spare_21_buf_1, 511.0 um from the driver, the heavier net then at 0.90 of its allowance
    repeaters added: 6
    heaviest new net against its allowance: a1_select, 145.5 of 160.9 fF (sky130_fd_sc_hd__inv_2, 1 loads)
    spares used: a21oi 8, buf 23, ff_clk 8, inv 9, mux2 16, nor2 6, o21ai 5, xnor2 9; 84 in all
    137 nets touched

The part of the mapping that places the gates is unchanged, so they went to
the spares that they had in A1-8, and the six repeaters come on top. No free ``buf_4`` lies between the read address
decode in the north-west corner and the read data flops, so ``a1_select``'s
repeater stands 511 um from its driver, off the straight line (149 um west
and 362 um south), where one repeater leaves both halves within allowance.
Two of the repeaters (``a1_peak_3`` and ``a1_peak_4``) mend estimates that
are over by 0.2 and 3.7 fF; in A1-8 those two nets extracted at 71 and 83 fF
with their pins, under the flip-flop's 88.8 fF.

Route
-----

The route stage ran in five rounds (4,470 s)::

    round 0: 1 router markers, 0 antenna nets, spare diodes used 0, in 1026 s
    round 1: 0 router markers, 9 antenna nets, spare diodes used 0, in 728 s
    round 2: 0 router markers, 1 antenna nets, spare diodes used 13, in 839 s
    round 3: 1 router markers, 0 antenna nets, spare diodes used 2, in 913 s
    round 4: 0 router markers, 0 antenna nets, spare diodes used 0, in 709 s

Fifteen spare diodes were connected (A1-8: 10), the farthest 103.3 um from
its pin (``a1_read_1``, as in A1-8). Seventeen kept nets were routed again:
``net6380`` in round 1, as in A1-8, and sixteen signal nets in round 4,
among them ``spare_11_hi``; all are in the rerouted list that the metal-only
comparison reads.

``make a1-compare``::

    pass  0 cells added
    pass  0 cells removed
    pass  0 cells moved, turned or resized of 441708
    pass  1 nets removed, each a spare tie net left without a load (['spare_5_hi'])
    pass  154 nets with new wires, 0 of them not listed as rerouted
    pass  supply and special wiring unchanged
    layers with changed shapes: li1-met1 via (142 nets), met1 (149 nets), met1-met2 via (149 nets), met2 (151 nets), met2-met3 via (88 nets), met3 (90 nets), met3-met4 via (48 nets), met4 (48 nets)
    metal-only change: pass nets_rerouted 154 cells_added 0 cells_removed 0 cells_changed 0

Hand-off views and own checks
-----------------------------

``make handoff-a1`` wrote the views; on them the functional mode at ss has
setup +0.158 ns and hold +0.240 ns, and the shift mode setup +22.801 ns.
``make a1-measure``: utilization 48.14%; the clock report passes with the
A stepping's figures (clk 2.777 ns insertion, 0.482 ns skew at ss; axi_clk
2.418 / 0.260 ns; both trees 0.620 ns; mean gap 0.235 ns); scan shift passes
through all eight chains; the four-state reset run passes 9 of 9 control
outputs. The output queue's worst setup path (``scripts/queue_path.tcl``,
``push_count[1]`` to ``skid_data[0][12]``) has +0.5718 ns on A's views and
+0.1578 ns on A1-9's (A1-8: +0.1482 ns); both paths are in
``a1_9_worst_paths.txt``.

Release runs on R8's build
--------------------------

Two ``--release`` runs read R8's build (the clone's build folder linked to
it) from a clone of commit 257baa4, with the locked originals beside it, each
with its own ``--out`` folder, at ``-j 6``. 257baa4 differs from cc47310
(R8) in records and ``signoff/pending`` only, and from 82f02c0 in records
only. The B stepping's ran first, while A1-9 was routed; the A stepping's
started when it ended, beside A1-9's sign-off.

B stepping (started 14:42 UTC, 6,661 s)::

    SIGNOFF FAIL kutno_uwd-eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

``lock``, ``frozen``, ``drc`` (so E9's ``drc``, which the session before
stopped, now ran to an end), ``lvs``, ``slack`` (42 of 42), ``electrical``
(19 of 19), ``gatesim`` (24 of 24), ``mutants`` and ``record`` (18 of 18,
within 2% of E8's row) passed. ``rtl`` failed two of its six items::

    fail registers: 405 of 14554 registers' next states differ from the RTL: u_correlator.partial_power[0][0], u_correlator.partial_power[0][10], ... and 400 more
    fail macros: 96 of 407 macro inputs differ from the RTL: u_hist3.u_macro/din0[0], ... and 91 more
    note: 200 registers of the RTL have no partner: u_threshold.clear_seen, u_hist3.wdata_q[30], u_hist3.wdata_q[29], u_hist3.wdata_q[28], u_hist3.wdata_q[27] and 195 more
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The same final netlist, RTL, configuration and tool version passed ``rtl``
(7 of 7 items, 4,230 s) in E9's whole run in the same build at 82f02c0, and
none of the files that the check reads differs between the two commits
(``git diff 82f02c0 257baa4`` touches records and ``signoff/pending``
only). At least the first register named has an equal twin that synthesis
merges: ``u_threshold.clear_seen`` and ``u_intake.clear_seen`` are the same
register of ``cmd_clear_tgl`` in the RTL, and the netlist keeps only the
second. The release run took 6,584 s to this check, on a
machine that was also routing A1-9. Why the check found their partners in
one run and not in the other has not been traced; no B verdict from a
release run stands.

A stepping (started 16:32 UTC, 7,350 s)::

    SIGNOFF PASS kutno_uwd: 31 passed; not applicable: frozen, levels, faults

with ``lock`` (2 of 2), ``rebuilt``, ``rtl`` (7 of 7) and ``record``
(18 of 18, within 2% of R7's row) among them. This is Release 1.1's first
standing release run.

Whole sign-off
--------------

The first whole ``kutno_uwd-a1`` run (``make a1-signoff`` at 6e0df81, with
``--record``, beside the A stepping's release run) passed ``electrical`` in
both modes at every corner, where A1-8 failed: the worst data transition at
ss is 1.447 ns, on a base antenna diode (``ANTENNA_4084/DIODE``), and no
capacitance is over its limit. ``slack`` passed 42 of 42, and design, size,
structure, frozen (``base_layers`` kept), equiv, placement, grid,
crossings, antenna, bench, parasitics and corners passed. Its only failed
item was::

    fail pending/*: nothing fails under the pending row kutno_uwd-a1:electrical: remove the row

That run was stopped once this was seen (18:36 UTC), before ``lvs``,
``drc``, ``rtl``, ``gatesim``, ``mutants``, ``power``, ``ir`` and the rest,
since with the row in place it could not end in a pass. The row was removed
(0b2c94a), and a second whole run (``make a1-signoff`` at 0b2c94a, with
``--record``) started at 18:37 UTC, with nothing else running.

It passed design, size, structure, frozen and equiv, and failed ``lvs``
(3,649 s)::

    fail shorts: 1 shorts: a1_level_tap_4 [spare_2_diode_2/DIODE (1177.60, 1179.12)] with a1_peak_5 [spare_3_xnor2_1/B (1150.69, 1238.96)]

The final DEF shows where: ``a1_level_tap_4`` has a met1 segment at
y = 1179.63 um from x = 1104.23 to 1106.53 um, and ``a1_peak_5`` a met1
segment at x = 1104.69 um from y = 1179.29 to 1179.97 um, beside
``spare_11_buf_0`` (``a1_peak_5``'s load). Both nets were routed in the
route stage, whose rounds reported no marker at the end (round 4 clean).
``a1_level_tap_4`` took diodes in rounds 2 and 3, so its wiring was made in
a later round than the first; whether a round held ``a1_peak_5``'s wiring
as fixed metal while routing the other net across it has not been traced.
The run was stopped after ``lvs`` (20:01 UTC), since it could no longer pass,
to land between runs; ``drc``, ``rtl``, ``electrical`` and the rest of this
second run did not run to an end, and its ``--record`` wrote nothing. The
short is listed in ``signoff/pending`` (``kutno_uwd-a1:lvs``). No A1 pass
stands.

