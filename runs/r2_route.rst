Run R2: second pass to routing
==============================

Run R2 took the closure changes of the base revision through the flow from a
new synthesis: state machines and register arrays kept as written, the outline
as frozen dimensions, core straps ended short of the SRAMs, tie cells at their
pins, buffers and diodes at the SRAM pins, the scripted clock tree, the probe
buffers barred from repair, and a post-route repair stage on extracted
parasitics (``5_3_repair``). All stages ran on one build of the commits named
in the table of runs.

Flow figures
------------

Timing at the stages before routing is the flow's own, with both corners
loaded. From ``5_3_repair`` on it uses the kit's maximum and minimum OpenRCX
rules on the routed design, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other figures
   * - ``3_4_place`` (placement parasitics, ideal clocks, ss)
     - +0.944 clk, +3.889 axi_clk
     - not timed
     - 59,384 cells from synthesis; 669,209 um2 of cells; starting
       utilization 44.1%; farthest SRAM tie cell 112 um from its pin
   * - ``4_1_cts`` (placement parasitics)
     - not repaired
     - not repaired
     - clk 3.225 ns insertion, 0.588 ns skew; axi_clk 2.710 / 0.161 ns; means
       0.281 ns apart (``scripts/clock_report.tcl``)
   * - ``4_2_repair``
     - +0.12
     - +0.04
     - 242 hold buffers
   * - ``5_1_grt``
     - -0.01
     - +0.04
     - no overflow; 1 antenna net left for detailed routing
   * - ``5_2_route``
     - not timed
     - not timed
     - 13 router markers, all at ``u_outq``'s port-0 edge; 2 antenna nets
       after three repair rounds
   * - ``5_3_repair``, extracted, before repair
     - +0.11
     - +0.05
     - 38 slew and capacitance misses, worst ``u_plan1.u_macro/addr0[2]``
       at 1.88 ns against 1.5 ns

Router markers at the output queue
----------------------------------

The detailed router left 13 markers, 10 shorts and 3 spacing faults, all on
met4 between 0.6 and 1.65 um above ``u_outq``'s port-0 edge, each at the x of a
core strap::

    violation type: Short
        srcs: net:VGND net:sram_out8082
        bbox = (2521.3200, 429.2000) - (2521.3700, 430.2500) on Layer met4

The straps themselves end 8 um short of the macro, as the power-grid stage now
draws them. The VGND and VPWR block pins do not: pdngen made a block pin on
each met4 strap when it drew the grid, and the stage that shortens the straps
left those pins at their old length::

    bpin VGND met4 2411.21 429.2 2412.81 1363.86
    wire VGND met4 2411.21 436.6 2412.81 1356.46

The router treats the pin shapes as metal of the supply net, so the signal
routes that cross the gap short to them. The fix is to cut the block pins with
their straps in the power-grid stage. That change reruns every stage, and it
was not made in this run.

Post-route repair
-----------------

The first trial of ``flow/route_repair.tcl`` on run R1's routed database stopped
in detailed routing with 60 DRT-1010 messages (non-orthogonal wires on 54 nets
that the repair had not touched). A scan of every wire of that database found
no diagonal segment, so the router misreads them. The stage now reads the
nets and cells that the router names from its own log, destroys their wires
and routes again, up to three times. It also renames the 913 clock nets that
the tree stage gave the names of their drivers: the SPEF reader took
``clk_leaf_386:40`` for a pin of the instance ``clk_leaf_386`` and dropped
1,001 nodes of the clock nets.

Partial sign-off and clock figures
----------------------------------

``timing``, ``routing`` and ``antenna`` were run on ``5_2_route`` with the clock
nets renamed as ``5_3_repair`` does (``r2_signoff_excerpts.txt``). Slack passed
42 of 42 items (func setup +0.468 ns at ss, hold +0.047 ns at ff), and
``clocks`` passed 16 of 16, so the clock pins now meet 150 ps at typical.
``electrical`` failed on 32 pins over 1.5 ns and 6 over capacitance, which is
the post-route stage's work, ``routing`` on the block-pin shorts above, and
``antenna`` on two met4 nets into SRAM data pins (ratios 17,109 and 14,190
against 400), whose pin diodes did not protect them.

On these extracted parasitics ``scripts/clock_report.tcl`` gives clk 2.907 ns
insertion and 0.769 ns skew, and axi_clk 2.436 / 0.237 ns, with the means
0.182 ns apart. Insertion is met, and skew is not: the picture
(``r2_clock_tree.png``) shows the east half of the band late and the west
half early. The tree balances each level on placement estimates, which put
clk's skew at 0.588 ns, and the longer east branches from the centre buffers
at x 913 um gain more delay once the wires are extracted. Balancing on
global-route parasitics, or centre buffers nearer the middle of the band,
would address it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R1 (sign-off SPEF)
     - Run R2 (partial sign-off)
   * - setup, func, ss
     - +0.335 ns
     - +0.468 ns
   * - hold, func, ff
     - +0.018 ns
     - +0.047 ns
   * - clk insertion / skew, ss
     - 3.592 / 0.490 ns
     - 2.907 / 0.769 ns
   * - axi_clk insertion / skew, ss
     - 2.643 / 0.290 ns
     - 2.436 / 0.237 ns
   * - clock pins over 150 ps at tt
     - 24
     - 0
   * - data pins over 1.5 ns at ss
     - 46
     - 32 (before post-route repair)
   * - routing shorts
     - 2
     - 5 (10 markers), all at block pins
   * - antenna nets
     - 5
     - 2

What was not run
----------------

An earlier detailed route of this run was ended at its antenna repair by a
stray process kill, and the tree stage ran again after a late edit of
``flow/cts.tcl``, so the figures above come from the second route. The
post-route repair stage found 38 misses, repaired them with 10 buffers and 4
resized cells, and then stopped in its detailed route on DRT-1010; its retry
on the 52 nets named in the log was still routing (37,386 markers in its
first pass) when it was ended for lack of time, so ``5_3_repair``, fill, GDS,
DRC, LVS, the hand-off views and the whole sign-off run were not made on this
run. The B-stepping ECO was tried only on run R1's database.
