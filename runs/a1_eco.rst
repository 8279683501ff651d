Run A1-1: QUEUE_PEAK on the spares of run R7
============================================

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

Not run
-------

The whole A1 sign-off, ``make handoff-a1`` and the own checks on A1 have not
run, nor has the slack of the A stepping's worst setup path
(``u_output_queue.push_count`` to ``skid_data`` DE, +0.572 ns in R7) been
taken on the A1 database. The route stage's estimates after routing (+2.50 ns
setup, -0.09 ns hold on global-route parasitics) are not sign-off figures.
