Runs A1-1 to A1-7: QUEUE_PEAK on the spares of run R7
=====================================================

Run A1-1 is the A1 stepping's two stages (``flow/a1_map.py``,
``flow/a1_route.tcl``) on run R7's final database, in R7's build. Its third
form of the route reached a final database and GDS; the A1 sign-off was run
only for ``equiv``, ``structure`` and ``frozen``.

Mapping
-------

The queue level is not a named net after synthesis. The mapping stage
simulates the forward cone of ``u_output_queue.push_count`` and ``pop_count``
on 64 random counts and finds each level bit on a net of its own (``_32250_``
for bit 0 to ``_31915_`` for bit 7, all in true polarity). The change is
written as 78 gates of the spare types, and each goes to the free spare
nearest the cells that it connects to::

    spares used: a21oi 8, buf 17, ff_clk 8, inv 9, mux2 16, nor2 6, o21ai 5, xnor2 9; 78 in all
    worst distance from its target: 355.9 um
    131 nets touched

The compare, the register and the update stand in the dense group at the
counters (1209, 1176 um), where the level is formed, the read decode in the
group at the read address flops (292, 1750 um), and the OR stage beside the
read data flops. The eight register bits reach the register block through
``buf_4`` spares; no wire is longer than 1 mm, so no repeater was needed.
Each level bit is tapped by one ``buf_4``, so the worst setup path of the
A stepping (through the level's cone) gains one buffer input of load. Every
new net has one driver and at least one load, and one tie net
(``spare_5_hi``) lost all its loads and is removed with its wire.

Routing
-------

Only the touched nets are routed; every other wire is kept. Each form that was
run, in order:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - touched nets' wires destroyed after ``global_route -start_incremental``
     - stopped at the first detailed route on ``DRT-0222``: pin
       ``spare_5_tie/HI`` visited by no guide. The net had only its driver
       left, and global routing gives a one-pin net no guide
   * - the same, with that tie net removed by the mapping stage
     - 461 router markers after the first pass, 0 after the fifth, in
       999 s; no antenna violation. Then 78 nets found unrouted: the
       incremental global router routes no net made before it started, and
       the mapping stage had made the change's nets in its own session
   * - the same, with the change's nets made again after
       ``-start_incremental``
     - 956 markers after the first pass, 0 after the fifth (654 s); five nets
       over the antenna ratio (side area over 400), mended by seven spare
       diodes in one round, then 0 markers and no violation; saved after
       1,326 s

The first report of the second form shows what the kept wires cost: 146
metal-spacing markers and 21 shorts, most of them on met3 with the kept clock
trunks (``clk_root_0_net``, ``clk_center_0_net``, ``clk_center_1_net``,
``clk_root_1_net``, ``axi_clk_root_net``) as their only source. The trunks
carry a non-default rule of 0.6 um width and 0.6 um spacing, which the router
checks on kept wires as on new ones, while the sign-off holds them to the
LEF's spacing (its note: nets with a non-default rule were held to the LEF's
spacing, not to that rule's). The router cleared them within five passes by
moving kept wires, so the final database may have new wires on nets outside
the touched list. ``scripts/compare_metal.py`` counts them; it has not run
yet. The B stepping's touch-up could not clear such markers because it held
the trunks dont-touch (``ODB-0373``, a diode for ``clk_root_0_net``) and
had resized and moved cells under kept wires; that was read from its
record, not rerun.

The result
----------

The stage's own lines::

    antenna rounds 1, spare diodes used 7
    nets_rerouted 130
    saved build/kutno_uwd-a1/final/6_final.odb in 1326 s

``make a1-compare`` (``scripts/compare_metal.py``)::

    pass  0 cells added
    pass  0 cells removed
    pass  0 cells moved, turned or resized of 441708
    pass  1 nets removed, each a spare tie net left without a load (['spare_5_hi'])
    FAIL  201 nets with new wires, 71 of them not listed as rerouted
    pass  supply and special wiring unchanged
    layers with changed shapes: li1-met1 via (170 nets), met1 (199 nets), met1-met2 via (191 nets),
    met2 (193 nets), met2-met3 via (105 nets), met3 (106 nets), met3-met4 via (48 nets), met4 (48 nets)

The sign-off checks run on the A1 database (``--only equiv,structure,frozen``)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed

``equiv`` proves the A1 netlist equal to the synthesis of the patched RTL,
register by register, with the spare flip-flops that carry QUEUE_PEAK
matched to its eight new registers. ``frozen`` keeps outline, pins, pin
order, ports, clock tree and ``base_layers`` (no cell added, removed, moved or
resized; fill and taps kept) and gives ``nets_rerouted`` 202.

The route is not yet what the change asks for. The router moved the wires of
71 nets outside the touched list, among them the clock trunks
(``clk_root_0_net``, ``clk_root_1_net``, ``clk_center_0_net`` to
``clk_center_3_net``, ``axi_clk_root_net``) and two leaf nets. Those are the
nets of the first pass's markers: the router holds the kept trunks to their
non-default spacing and moves them. The tree's cells, places and sinks are
unchanged, so ``frozen`` passes, but the trunks' wires, and so their delays,
are not those of the A stepping. The changed layers are mcon and met1 to met4
with their vias; met5 and every base layer are unchanged. The next form to try
holds every kept wire as fixed metal (special wiring in a scratch session read
from the DEF, with the touched nets' new wiring spliced back).

Runs A1-2 to A1-5: the kept wiring held as fixed metal
-----------------------------------------------------

The cause of A1-1's moved nets is that the detailed router rips up any
routed net that takes part in a marker, a kept one as readily as a new one,
and the kept clock trunks with their 0.6 um spacing rule took part in many
first-pass markers. A net whose wiring is FIXED the router reads as fixed
metal, routes round it and never rips it up. odb has no call that changes a
routed wire's type, so ``flow/a1_wires.py`` decodes each kept wire and
encodes it again as FIXED before the route, and as ROUTED after it,
comparing each wire's shapes, patches included, before and after; it stops on
any difference. That check was seen to fail on a copy whose encoder dropped
the patches (``net _00000_: 12 shapes became 11``). Writing it showed that
the path iterator that ``scripts/compare_metal.py`` used leaves the RECT
patches out, so A1-1's comparison did not see patches; both now read their
shapes through ``scripts/wire_codec.py``, which adds them. Each run below
held 62,633 kept nets (41 s) and started from the same mapping:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - Result
   * - A1-2
     - touched nets routed, every kept wire FIXED; no limit on the router's
       iterations, no check of its markers afterwards
     - 831 markers after the first pass, 6 after the fifth: shorts of
       ``a1_peak_send_6``, ``a1_peak_next_3``, ``a1_peak_next_5`` and
       ``spare_2_lo`` against kept wires (``net5878``, ``_33251_``,
       ``net5288``, ``cfg_floor[3]``, ``net7219``) and one met1 spacing of
       ``a1_load`` against the kept ``net6380``, each beside a spare's pin;
       2 after the eleventh pass and 1, the spacing, from the nineteenth.
       Stopped by hand in the nineteenth pass; no kept wire moved
   * - A1-3
     - at most 20 passes; then a kept net that a marker names is routed
       again too, in the same session, at most three rounds
     - the same marker after 20 passes; ``net6380`` routed again, and the
       marker stood at the same place through 20 more passes; the stage
       stopped, since only touched nets were named
   * - A1-4
     - as A1-3, and where the markers name touched nets only, the kept
       nets within 3 um of each marker, clock nets apart, are routed again
       (17 more nets; ``axi_clk_leaf_51_net`` was within reach and stayed)
     - the same marker at the same place after each round; the stage
       stopped after the third. The saved database had no wire on any of
       the 18 kept nets that were routed again
   * - A1-5
     - as A1-4, with each net that is routed again marked ROUTED, in case
       the router skipped nets marked FIXED
     - the same as A1-4, the same 18 nets without a wire

So the marker and the lost wires come from the router itself: it keeps its
own copy of the design from one ``detailed_route`` call to the next in a
session, and a net that it read as FIXED in the first call stays fixed,
with its old wire, after that wire is destroyed in the database. It then
neither routes the net again nor writes a wire back for it, and the old
wire's marker stays. Run A1-6 therefore runs each round of the route in an
OpenROAD session of its own (``A1_ROUND`` in ``flow/a1_route.tcl``, at most
six rounds, driven by ``a1.mk``): round 0 routes the touched nets; a later
round mends the markers that the round before it left (kept nets named by
them, or else the kept nets near them), and once no marker is left, the
antenna violations (spare diodes); the route is clean when a round leaves
neither.

Runs A1-6 and A1-7: one round a session
---------------------------------------

Run A1-6 (``make a1``) ran the rounds each in a session of its own::

    round 0: 1 router markers, 0 antenna nets, spare diodes used 0, in 1044 s
    round 1: 0 router markers, 7 antenna nets, spare diodes used 0, in 609 s

Round 0 left the same marker as before (``a1_load`` against ``net6380``);
round 1, in a fresh session, routed ``net6380`` again, and the marker went in
a few passes. The seven antenna nets of round 1 are all nets of the change
(``a1_level_tap_2``, ``a1_level_tap_6``, ``a1_peak_next_1``,
``a1_peak_next_3``, ``a1_peak_next_4``, ``a1_peak_send_0``, ``a1_read_1``).
Round 2 took nine spare diodes for them and then stopped in the router's
second pass on ``DRT-1231``: pin ``u_plan_gate.slot_valid[4]`` ``RESET_B``
had no access point. Its net, ``net6287``, is a reset net that the change
touches (the spare flip-flops' resets) and that round 0 had routed, so it
was ROUTED in round 2's database and the router ripped it up where the
antenna round's diodes met it. Each later round now starts from the round
before's database with every routed net made FIXED again
(``flow/a1_wires.py hold`` with no touched list), so a round moves only the
nets that it mends. Each round also writes its own marker report
(``route_drc_N.rpt``): A1-6's round 2 had overwritten the report that the
next round reads.

Run A1-7 ran rounds 1 and on with those two changes, resumed by hand on
A1-6's round 0 database and its last marker report (round 0's code and
inputs had not changed; the stage's stamp was brought up to date first, so
make takes the result as the stage's own):

::

    round 1: 0 router markers, 7 antenna nets, spare diodes used 0, in 616 s
    round 2: net net6287 is routed again, since pin u_plan_gate.slot_valid\[4\]$_DFFE_PN0P_/RESET_B had no access point
    round 2: 0 router markers, 1 antenna nets, spare diodes used 9, in 627 s
    round 3: a1_read_1 takes spare_12_diode_0, 103.4 um from u_axil_regs.s_axil_rdata\[1\]$_DFFE_PP_/D
    round 3: 0 router markers, 0 antenna nets, spare diodes used 1, in 758 s
    nets_rerouted 148
    release: 62761 nets made ROUTED, shapes unchanged, in 63 s

Round 2 was first tried without the pin and stopped on ``DRT-1231`` at
``u_plan_gate.slot_valid[4]``'s ``RESET_B`` again, though ``net6287`` was now
held FIXED; given the pin, the round routed ``net6287`` again and finished.
The nine diodes of round 2 went to the seven nets of round 1, one for each
violating input pin; ``a1_read_1``'s nearest free diode was 103 um from its
pin, and it needed a second one from the same cluster in round 3. Ten spare
diodes are used in all.

One step of the resume differs from what ``make a1`` does. Round 1 read the
list of rerouted nets that A1-6's round 1 had written, which already named
``net6380``, so it took round 0's marker as one between touched nets and
routed the 17 kept nets within 3 um of it again instead of ``net6380``
(A1-6's round 1, from round 0's own list, routed ``net6380`` alone and
cleared the marker). The result is a clean route with every moved net
listed, but with 17 kept nets moved where ``make a1`` would move one; the
clean build of Release 1.1 will show the stage's own figure.

``make a1`` then took the resumed stage's result as its own (its stamp had
been brought up to date first) and wrote the GDS. ``make a1-compare``::

    pass  0 cells added
    pass  0 cells removed
    pass  0 cells moved, turned or resized of 441708
    pass  rerouted net list build/kutno_uwd-a1/reports/rerouted_nets.txt
    pass  1 nets removed, each a spare tie net left without a load (['spare_5_hi'])
    pass  147 nets with new wires, 0 of them not listed as rerouted
    pass  supply and special wiring unchanged
    layers with changed shapes: li1-met1 via (140 nets), met1 (143 nets), met1-met2 via (141 nets),
    met2 (143 nets), met2-met3 via (85 nets), met3 (86 nets), met3-met4 via (44 nets), met4 (44 nets)
    metal-only change: pass nets_rerouted 147 cells_added 0 cells_removed 0 cells_changed 0

No clock net is among the 147: the trunks and leaves keep A's wires. The
148th listed net, ``net6380``, kept its wire. The comparison now counts
patches as shapes, through the same code as ``flow/a1_wires.py``, whose
shape check was seen to fail on dropped patches; its net check was seen to
fail on A1-1's database (71 kept nets moved), before patches were added. ``runs/a1_7_routed.png`` pictures the final database by unit, with
the spares in navy; the change is in wires, which the picture does not show.

Own checks and the queue's path
-------------------------------

``make handoff-a1`` and ``make a1-measure`` on A1-7's database::

    utilization: utilization_pct 48.14 free_utilization_pct 21.74 cell_area_um2 714333.9 ...
    clock report: pass clk_slow_insertion_ns 2.777 clk_slow_skew_ns 0.482 ... axi_clk_slow_insertion_ns 2.414
        axi_clk_slow_skew_ns 0.256 ... both_slow_skew_ns 0.619 mean_gap_slow_ns 0.236 unclocked 0 tied 7
    scan shift: 8 of 8 chains pass
    x check: 9 of 9 control outputs pass
    kutno_uwd_func.sdc at ss_100C_1v60: worst setup slack +0.149 ns, worst hold slack +0.240 ns
    queue path at ss_100C_1v60 in build/handoff/kutno_uwd: slack +0.5718 ns, u_output_queue.push_count[1]$_DFFE_PN0P_ to u_output_queue.skid_data[0][12]$_DFFE_PP_
    queue path at ss_100C_1v60 in build/handoff/kutno_uwd-a1: slack +0.1489 ns, u_output_queue.push_count[1]$_DFFE_PN0P_ to u_output_queue.skid_data[0][12]$_DFFE_PP_

The clk figures equal R7's; axi_clk's insertion and skew moved by 6 and
3 ps, read from A1's own extraction, with the clock wires unchanged. The A
stepping's worst setup path at ss, ``u_output_queue.push_count[1]`` to
``skid_data[0][12]``, is A1's worst too, and lost 0.423 ns: the level bit's
driver ``_74294_`` (``nand2_1``) drives 37.5 fF in A1 against 18.0 fF in A,
the input of its tap ``buf_4`` and the wire to it, so its delay rose from
0.289 to 0.526 ns and its slew from 0.30 to 0.61 ns, which the next gate
pays for too. The tap stands behind a spare buffer as planned, and the
mapper aims each tap at its level bit's driver, but the nearest free
``buf_4`` (two to a cluster) stood 19 to 88 um from the eight drivers
(``reports/a1_map.txt``), and that wire is most of the new load. More
buffer spares in the dense group at the counters, or a smaller tap, is what
would give that slack back (``scripts/queue_path.tcl`` measures it; it was
seen to fail on a pattern that names no cell).

Sign-off
--------

The whole ``kutno_uwd-a1`` sign-off (``make a1-signoff``, with ``--record``)
was started on A1-7 and had passed ``lock``, ``design``, ``size``,
``structure``, ``crossings``, ``frozen`` (with ``base_layers``), ``equiv``
and ``lvs`` after 3,653 s; its gate-level compile was still running when the
session ended, so the other checks did not run to an end and there is no
SIGNOFF line for A1.

After the records were written, ``make a1-compare`` was started once more to
check a refactor of ``flow/a1_wires.py``. Since that script is an input of
the route stage, make began the stage again; it was stopped within a minute,
in round 0. It had rewritten ``a1_held.odb`` (from the same inputs) and the
stage's logs, and removed the round reports, but not the final database,
its DEF, netlist or GDS. ``scripts/compare_metal.py``, run directly on the
final database afterwards, gave the same lines as above. The stage's stamp
now names the refactored script, so the next ``make a1`` routes again from
round 0.
