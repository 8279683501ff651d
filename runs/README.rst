Runs
====

Each row is one run of the flow on the full design. Up to detailed
placement, timing is the functional mode at ss_100C_1v60 with placement
parasitics and ideal clocks (``flow/report_timing.tcl``), and area is the
standard-cell area, macros excluded. From the clock tree on, the figures are
the flow's own at the stage named, with both corners loaded and the SDC read
again for the tree; the sign-off figures of the routed design are in
``signoff.csv`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 10 10 10 10 8 8 12

   * - Run
     - Design
     - Stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - axi_clk WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - P1
     - N = 8, RTL before d22e831
     - global placement; detailed placement failed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
   * - P2
     - N = 8, RTL before d22e831
     - detailed placement
     - -1.32
     - not recorded
     - met
     - not run
     - not run
     - not run
     - not recorded
   * - P3
     - N = 6, d22e831 with the N change
     - detailed placement
     - -0.788
     - -1.755
     - +3.484
     - not run
     - not run
     - not run
     - 0.728
   * - P4
     - N = 6, level counter with both neighbours formed ahead
     - detailed placement
     - -1.227
     - -2.367
     - +3.447
     - not run
     - not run
     - not run
     - 0.728
   * - P5
     - N = 6, separate push and pop counters, commit 6ad0518
     - detailed placement
     - +0.529
     - 0.000
     - +3.313
     - not run
     - not run
     - not run
     - 0.727
   * - P6
     - N = 6, SRAM rings joined inside met4, commit 07b08b1
     - detailed placement
     - +0.529
     - 0.000
     - +3.313
     - not run
     - not run
     - not run
     - 0.727
   * - C1 to C5
     - placed design of P6, five clock-tree structures
     - clock tree
     - see the record
     - see the record
     - see the record
     - not repaired
     - not run
     - not run
     - not recorded
   * - R1
     - P6 with tree C5, stages of commit 2ed1ca4
     - GDS and the whole sign-off run (commit d7273b4)
     - +0.335 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.018 (ff)
     - 0
     - 0 by the kit deck; 2 router markers
     - 0.729
   * - P7a
     - as P7, tie cells kept one site from each other
     - global placement; detailed placement failed its padding check on 23 tie cells (two pads apart are needed), fixed in 193529d
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
   * - P7b
     - as P7, tie cells placed R0 in flipped rows
     - detailed placement; the supply check failed (PSM-0069, tie supply pins on the wrong rails), fixed in 193529d
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not read
   * - P7
     - N = 6, synthesis with -nofsm and arrays mapped word by word (4428e20), straps ended short of the SRAMs, tie cells at their pins, SRAM pins buffered and protected (193529d)
     - detailed placement
     - +0.944
     - 0.000
     - +3.889
     - not run
     - not run
     - not run
     - 0.669
   * - C6 to C12
     - placed design of P6, the clock tree built by script (5c5f3be)
     - clock tree and repair
     - +0.33 after repair (C10)
     - see the record
     - see the record
     - +0.04
     - not run
     - not run
     - not recorded
   * - R2a
     - P7 with the scripted tree of an uncommitted draft of ``flow/cts.tcl``
     - detailed routing, ended by a stray process kill during its antenna rounds; not saved
     - +0.12 after repair (4_2)
     - not recorded
     - within the clk figure
     - +0.04 (flow)
     - 0
     - not read
     - not recorded
   * - R2
     - P7 with the scripted tree, flow of commit 19907ec
     - detailed routing; post-route repair stopped unfinished; partial sign-off (timing, routing, antenna)
     - +0.468 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.047 (ff)
     - 0
     - 13 router markers, all at ``u_outq``
     - 0.669 placed
   * - E1
     - B-stepping ECO (``flow/eco.tcl`` of f381a00) on R1's routed database
     - ECO database and GDS; sign-off subset frozen, equiv, timing
     - +0.324 (ss, ECO SDC)
     - 0.000
     - within the clk figure
     - +0.0085 (ff, 60 ps)
     - 0
     - 6 router markers
     - 326 of 67,724 cells moved
   * - R3
     - N = 6 with tree C13, flow of commit 54db983
     - GDS and the whole sign-off run; SIGNOFF FAIL on 1,105 routing markers and on cleared pending rows
     - +0.409 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.026 (ff)
     - 0
     - 1,105 by the kit deck (m3.6 1,102), the same by the router's check
     - 0.705
   * - E2
     - B-stepping ECO (``flow/eco.tcl`` of 54db983) on R3's final database
     - ECO database and GDS; whole ECO sign-off, SIGNOFF FAIL on antenna (2 nets) and electrical (17 pins at up to 1.042 ns)
     - +0.553 (sign-off, ss, ECO SDC)
     - 0.000
     - within the clk figure
     - +0.018 (ff, 60 ps)
     - 0
     - 0 by the kit deck and the router's check
     - 211 of 67,486 cells moved; 0.709
   * - R4
     - as R3 with the SRAM clock pins unbuffered, flow of commit 9bb884f (SRAM clock pins of a526d61, post-route repair saved before extraction)
     - GDS, hand-off views, own checks and the whole sign-off run; SIGNOFF PASS
     - +0.579 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.032 (ff)
     - 0
     - 0 by the kit deck and the router's check
     - 0.704

   * - E4
     - B-stepping ECO (``flow/eco.tcl`` of de8ad59) on R4's final database
     - ECO database, GDS and hand-off views; frozen-design comparison passed; sign-off run killed for memory after 30 minutes, 11 checks passed by then
     - +0.208 (flow, ss, ECO SDC)
     - not read
     - within the clk figure
     - +0.012 (flow, 60 ps)
     - 0
     - 0 router markers; 0 antenna nets in the ECO's last round
     - 516 of 67,360 cells moved

   * - R5
     - ``make signoff`` from a clean clone of commit 238df5b; the flow of R4
     - GDS, hand-off views, own checks, whole base sign-off (SIGNOFF PASS) and ``--release`` run (SIGNOFF PASS); database identical to R4's
     - +0.579 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.032 (ff)
     - 0
     - 0 by the kit deck and the router's check
     - 0.704
   * - E5
     - R5's ECO, identical to E4
     - whole ECO sign-off; SIGNOFF FAIL on electrical, 15 pins over 1.0 ns (worst 1.053 ns)
     - +0.935 (sign-off, ss, ECO SDC)
     - 0.000
     - within the clk figure
     - +0.017 (ff, 60 ps)
     - 0
     - 0 by the kit deck and the router's check
     - 516 of 67,360 cells moved
   * - E6
     - ECO touch-up (``flow/eco_touchup.tcl`` of fa79b71) on E5's routed database
     - touch-up, GDS, hand-off views; frozen-design comparison passed; whole ECO sign-off and ``--release`` run, SIGNOFF PASS both
     - +0.775 (sign-off, ss, ECO SDC)
     - 0.000
     - within the clk figure
     - +0.021 (ff, 60 ps)
     - 0
     - 0 by the kit deck and the router's check
     - 521 of 67,360 cells moved
   * - R6
     - ``make signoff`` from a clean clone of commit df174dd; the flow of R5 with the ECO touch-up
     - GDS, hand-off views of both revisions, own checks, whole base sign-off (SIGNOFF PASS); ``--release`` run at 1274ebd (SIGNOFF PASS, 31 passed); database identical to R5's
     - +0.579 (sign-off, ss, both clocks)
     - 0.000
     - within the clk figure
     - +0.032 (ff)
     - 0
     - 0 by the kit deck and the router's check
     - 0.704
   * - E7
     - R6's ECO and touch-up, in the same command
     - whole ECO sign-off (SIGNOFF PASS); ``--release`` run at 1274ebd (SIGNOFF PASS, 31 passed); frozen-design comparison passed; database identical to E6's
     - +0.775 (sign-off, ss, ECO SDC)
     - 0.000
     - within the clk figure
     - +0.021 (ff, 60 ps)
     - 0
     - 0 by the kit deck and the router's check
     - 521 of 67,360 cells moved
   * - R7
     - A stepping with spare cells (8037889), from synthesis in a working build
     - whole sign-off (SIGNOFF PASS, 30 passed, with ``--record``); own checks pass
     - +0.572 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.016 (ff)
     - 0
     - 0 by the kit deck and the router's check
     - 0.714
   * - E8
     - B stepping's ECO and touch-up on R7 (flow of 7291d93, unchanged)
     - ECO stage (7,249 s), touch-up (5,847 s, run again whole in the next session), frozen comparison, hand-off views; whole ECO sign-off SIGNOFF PASS (30 passed, with ``--record``, d4474ed)
     - +1.130 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.013 (ff, 60 ps)
     - 0
     - 0 by the kit deck and the router's check
     - 507 of 68,395 cells moved
   * - A1-1
     - QUEUE_PEAK on R7's spares (final form dc8f64b)
     - mapping (78 spares); route of the touched nets to 0 markers and 7 spare diodes; ``equiv``, ``frozen`` (base_layers) and ``structure`` pass; 71 kept nets, clock trunks among them, moved by the router
     - +0.76 (placement estimate)
     - not recorded
     - not recorded
     - +0.03 (placement estimate)
     - not run
     - 0 router markers
     - no cell added or moved
   * - A1-2 to A1-5
     - A1 route with every kept wire held FIXED (flow of 149b92f's forerunners)
     - 1 router marker left (``a1_load`` against ``net6380``); within one session the later rounds could not clear it and lost the wires of the nets they routed again; stopped or failed
     - not timed
     - not recorded
     - not recorded
     - not timed
     - not run
     - 1 router marker
     - no cell added or moved
   * - A1-6
     - A1 route, one round a session
     - round 1 cleared the marker; the antenna round stopped on DRT-1231
     - not timed
     - not recorded
     - not recorded
     - not timed
     - not run
     - 0 router markers, 7 antenna nets
     - no cell added or moved
   * - A1-7
     - A1 route of 149b92f, rounds 1 to 3 resumed on A1-6's round 0
     - clean route, ``make a1-compare`` passes (147 nets with new wires, all listed); own checks pass; whole A1 sign-off started and did not finish (passed up to ``lvs``)
     - +0.149 (hand-off views, ss)
     - 0.000
     - within the clk figure
     - +0.240 (hand-off views, ss)
     - 0
     - 0 router markers, 0 antenna nets
     - no cell added or moved; 10 spare diodes connected
   * - R8
     - ``make signoff`` from a clean clone of commit cc47310 (Release 1.1, three revisions); the flow of R7
     - GDS, hand-off views, own checks, whole base sign-off SIGNOFF PASS (29 passed, lock not applicable); figures equal to R7's; the A1 sign-off inside the command failed at once (no design file, mended in 82f02c0)
     - +0.572 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.016 (ff)
     - 0
     - 0 by the kit deck and the router's check
     - 0.714
   * - A1-8
     - R8's A1 stepping, route stage whole under ``make`` (flow of cc47310)
     - clean route in four rounds (4,380 s), one kept net rerouted, 10 spare diodes; ``make a1-compare`` passes (131 nets with new wires, all listed); own checks pass; whole A1 sign-off (``make a1-signoff`` at 82f02c0 in R8's build) SIGNOFF FAIL on ``electrical``: 19 pins over 1.5 ns at ss (worst 1.609 ns) and 2 over capacitance, on nets of the change without repeaters
     - +0.148 (hand-off views, ss)
     - 0.000
     - within the clk figure
     - +0.240 (hand-off views, ss)
     - 0
     - 0 router markers, 0 antenna nets
     - no cell added or moved; 10 spare diodes connected
   * - E9
     - R8's B stepping, ECO and touch-up (flow of cc47310)
     - ECO stage (6,422 s), touch-up (4,943 s), frozen comparison and hand-off views repeat E8's figures; whole ECO sign-off started by hand in R8's build when make's waited on the lock; 27 checks passed, stopped at the session's end during ``drc``, no verdict (``runs/r8_release.rst``)
     - +1.130 (hand-off views, ss)
     - not read
     - within the clk figure
     - +0.279 (hand-off views, ss)
     - 0
     - 0 router markers
     - 507 of 68,395 cells moved
   * - A1-9
     - A1 stepping mapped again with repeaters (6e0df81) on R8's A database, in R8's build
     - six spare ``buf_4`` repeaters; clean route in five rounds (4,470 s), 17 kept nets rerouted, 15 spare diodes; ``make a1-compare`` passes (154 nets with new wires, all listed); own checks pass; first whole sign-off: ``electrical`` and ``slack`` pass, only the stale pending row failed; second whole sign-off fails ``lvs`` on one met1 short between ``a1_level_tap_4`` and ``a1_peak_5``, stopped after it
     - +0.158 (hand-off views, ss)
     - 0.000
     - within the clk figure
     - +0.240 (hand-off views, ss)
     - 0
     - 0 router markers, 0 antenna nets
     - no cell added or moved; 15 spare diodes connected
   * - R9
     - ``make gds`` then ``make handoff`` in the working checkout at 621b84f (A-stepping files of cc47310) with an empty build folder, on a new machine; the flow of R7
     - GDS and hand-off views (169 min to GDS); no sign-off run; the A1 mapping on it repeats A1-9's
     - +0.572 (hand-off views, ss)
     - 0.000
     - within the clk figure
     - +0.239 (hand-off views, ss)
     - 0
     - 104 li1 spacing markers inside cells by the router's stand-alone check, none from routing
     - 0.714
   * - E10
     - ``make eco`` on R9 (B-stepping flow files unchanged since E8), beside A1-10 at a lower CPU priority
     - ECO stage done in 5,995 s (295 cells added, 1,018 resized, 502 moved at most 21.0 um, as in E8 and E9); touch-up stopped after 33 minutes, so no final database, sign-off or ``rtl`` check
     - not timed
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - A1-10
     - A1 stepping routed with the route of 8fd2be2 (every net that a marker names routed again; end rule check against the base) on R9
     - clean route in three rounds (1 kept net rerouted, 13 spare diodes); end check 0 new markers; ``make a1-compare`` passes (138 nets with new wires, all listed); own checks pass; whole sign-off ``SIGNOFF PASS kutno_uwd-a1: 30 passed`` with ``--record`` (``lvs`` 11 of 11)
     - +0.158 (hand-off views, ss)
     - 0.000
     - within the clk figure
     - +0.240 (hand-off views, ss)
     - 0
     - 0 router markers, 0 antenna nets; 0 new markers by the router's stand-alone check
     - no cell added or moved; 13 spare diodes connected
   * - C14
     - ``make cts`` on one placement of the A stepping (flow and RTL of aebc44a), delay line clustered by place
     - tree and repair; delay line hold at ff +0.045 ns after repair; clk 3.170 / 0.360 ns at ss (placement parasitics)
     - +0.704 (after repair, ss)
     - not read
     - within the clk figure
     - +0.041 (ff)
     - not routed
     - not run
     - not read
   * - C15
     - as C14, delay line in stage order, bit then stage (``flow/cts.tcl`` of 4724624)
     - tree and repair; 423 hold buffers; clk 3.638 / 1.152 ns at ss, over the limits; stage order dropped
     - +0.942 (after repair, ss)
     - not read
     - within the clk figure
     - +0.040 (ff)
     - not routed
     - not run
     - not read
   * - C16
     - as C15, gate copies grouped by place (not committed)
     - tree and repair; 272 hold buffers; clk 3.370 / 0.835 ns at ss, over the skew limit
     - +0.706 (after repair, ss)
     - not read
     - within the clk figure
     - +0.038 (ff)
     - not routed
     - not run
     - not read
   * - R10
     - the mended RTL (8ce4fc3 and later) with the flow of 93a03c0; ``make place``, ``make gds``, ``make handoff`` in the working checkout with an empty build folder on a new machine
     - detailed route clean (6,199 s); the repair stage on extracted parasitics resized 1 cell, added 7 hold buffers and routed every net again, still running at the landing and ended with the session; no GDS; the placement stage alone run again with the margins held hard (7a427d3) passes the floorplan check and ``signoff run --early``
     - +0.81 (extracted, ss, before repair)
     - 0.000
     - within the clk figure
     - -0.041 (extracted, ff, before repair; +0.044 after)
     - 0
     - 0 router violations, 0 antenna nets
     - about 0.76 (2,473,525 um2 with the macros, less the macros' 1.71 mm2 of the synthesis report)
   * - R11
     - the RTL of 4585285 with the flow of 767de82; ``make synth``, ``make cts``, ``make gds``, ``make handoff``, ``make measure``, ``make gate-checks`` in the working checkout on R10's machine, every stage again from the floorplan
     - GDS; no miss on extracted parasitics, so the routing was kept (repair stage 177 s); own checks pass; first whole sign-off SIGNOFF FAIL on ``rtl`` alone (29 passed), ``rtl`` alone on the same build passed 7 of 7, and the second whole sign-off on the same build and files ended with SIGNOFF PASS (30 passed)
     - +0.429 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.025 (sign-off, ff)
     - 0
     - 0 router violations, 0 antenna nets
     - 0.704 (``scripts/utilization.tcl``)
   * - A1-11
     - A1 stepping on R11: mapping of b717a11 (level bit 1 built on three spares), route of 8fd2be2
     - route clean in two rounds (2,693 s; one DRT-1231 retry, 3 spare diodes); end check 0 new markers; ``make a1-compare`` passes (141 nets with new wires, all listed); own checks pass; first whole sign-off SIGNOFF FAIL on ``rtl`` alone (29 passed), and ``rtl`` alone on the same build passed 7 of 7; second whole sign-off on the same build SIGNOFF PASS (30 passed), the same figures
     - +0.005 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.025 (sign-off, ff)
     - 0
     - 0 router markers, 0 antenna nets; 0 new markers by the router's stand-alone check
     - no cell added or moved; 86 spares used
   * - E11
     - ``make eco`` on R11 with ``flow/eco.tcl`` of b717a11 (every signal net ripped up, clock nets too)
     - repairs as E12; detailed route of every net 0 violations in 1 h 29 min; antenna repair stopped on ODB-0373 (diode for the don't-touch clock net ``clk_tap_5_net``); no database saved
     - +0.471 (ECO stage, sign-off extraction of R11 and estimates, ss)
     - not read
     - not read
     - +0.014 with 60 ps (ECO stage, ff)
     - not read
     - 0 router violations; antenna repair stopped
     - 315 cells added, 1,059 resized
   * - E12
     - ``make eco`` on R11 with ``flow/eco.tcl`` of 81457f5 (clock nets' wiring kept)
     - ECO database saved after 5,223 s (0 violations, 0 antenna nets); the sign-off's extraction of it failed on 7 clock trunk nets read as unrouted or open, whose kept wiring the router had changed; no touch-up, comparison or sign-off
     - +0.471 (ECO stage, ss)
     - not read
     - not read
     - +0.014 with 60 ps (ECO stage, ff)
     - not read
     - 0 router violations, 0 antenna nets
     - 315 cells added, 1,059 resized
   * - E13
     - ``make eco`` on R11 with the kept clock wiring held FIXED (91c3406), the clock nets over changed cells routed again (b6e1f2e), the held nets' flag set to ROUTED for the antenna repair (f93891a)
     - first route 44 markers against held clock leaves, stopped; second 0 violations, then ANT-0016 on a held clock net; third 0 violations in about 64 min, antenna rounds 30, 4, 1 nets, one signal net (``_03695_``, met1 side ratio 680 against 400) left after three rounds; no final database
     - +0.471 (ECO stage, ss)
     - not read
     - not read
     - +0.014 with 60 ps (ECO stage, ff)
     - not read
     - 0 router violations; 1 antenna net left
     - 315 cells added, 1,059 resized
   * - E14
     - ``make eco`` on R11 with a buffer for a signal net still over the antenna ratio after three rounds (6e37dea), then with the routed check naming its nets (c48f7c1)
     - both routes 0 violations and 0 antenna nets (``_03695_`` buffered); the first stopped on unrouted nets unnamed; the second named six held clock nets without wiring in the database (``axi_clk_root_net`` and five leaves), with their guides, which one more detailed route did not route; their held wiring copied back shorted with other nets (43 router markers); database kept, no final database
     - +0.471 (ECO stage, ss)
     - not read
     - not read
     - +0.014 with 60 ps (ECO stage, ff)
     - not read
     - 0 router violations, 0 antenna nets; 6 held nets without wiring
     - 315 cells added by the ECO stage, then 146 diodes and one antenna buffer; 1,059 resized
   * - E15
     - ``make eco`` on R11 at 5bfc2ae (held nets' flag FIXED for every detailed route)
     - E14's figures again, and the same six held clock nets without wiring; stopped, database kept
     - +0.471 (ECO stage, ss)
     - not read
     - not read
     - +0.014 with 60 ps (ECO stage, ff)
     - not read
     - 0 router violations, 0 antenna nets; 6 held nets without wiring
     - as E14
   * - R11 again
     - ``make eco`` on a new machine at 693f116: R11 rebuilt from committed files before E16
     - routed, GDS; ``make handoff measure gate-checks`` pass with R11's figures; no sign-off of its own
     - +0.43 (repair stage)
     - not read
     - not read
     - +0.03 (repair stage)
     - 0
     - 0 router violations
     - as R11
   * - E16
     - ``make eco`` on R11, rebuilt on a new machine, at 693f116 (held wiring copied across each global-router step)
     - final database and GDS; round 1's global repair destroyed the six held nets' wire and the copies were attached again (one more in round 2); touch-up cleared 21 transition pins and routed again; ``make eco-compare`` and ``make eco-measure`` pass; two whole sign-offs at 28ba42f each ``SIGNOFF FAIL kutno_uwd-eco: 29 passed; failed: rtl`` (the same 205 merged RTL registers without a partner), every other check passed
     - +0.525 (sign-off, func, ss)
     - not read
     - not read
     - +0.013 (sign-off, func, ff, 60 ps uncertainty)
     - not read
     - 0 router violations, 0 antenna nets, every net wired
     - as E14
   * - R12
     - the RTL of 4585285 with the flow of 7cc54ff: tree stage splitting a buffer over its level's slew limit, antenna-buffer stage; ``make place``, ``make gds``, ``make handoff``, ``make measure``, ``make gate-checks`` from an empty build folder on a new machine
     - GDS; ``axi_clk_branch_0`` split in the tree stage; one antenna net buffered (two DRT-1231 retries); repair stage hold -0.01 ns at 5 endpoints, 6 hold buffers and every net routed again; own checks pass, the transition check with every clock pin at most 0.4878 ns against 0.6 ns; first whole sign-off SIGNOFF PASS (30 passed, 71 min) (``runs/r12_layout.rst``)
     - +0.471 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.027 (sign-off, ff)
     - 0
     - 0 router violations, 0 antenna nets
     - 0.705 (``scripts/utilization.tcl``)
   * - A1-12
     - A1 stepping on R12: mapping of 6214701 (the clear_seen flop found through a hold buffer), route of 3393dd3 (global route allowed over capacity)
     - route clean in four rounds (2,355 s; two DRT-1231 retries, 5 spare diodes); end check 0 new markers; ``make a1-compare`` passes (168 nets with new wires, all listed); own checks pass, the transition check with every clock pin at most 0.4878 ns; first whole sign-off stopped unfinished after 72 min; second whole sign-off at 8a44d69 SIGNOFF PASS (30 passed, 3 h 3 min) (``runs/r12_layout.rst``)
     - +0.020 (sign-off, ss)
     - 0.000
     - within the clk figure
     - +0.026 (sign-off, ff)
     - 0
     - 0 router markers, 0 antenna nets; 0 new markers by the router's stand-alone check
     - no cell added or moved; 86 spares used
   * - E17
     - B stepping on R12: ``make eco`` at 8a44d69
     - final database and GDS; ECO 318 cells added, 1,056 resized; route 4,299 s; touch-up cleared 2 pins over 1.0 ns and routed again (4,623 s); ``make eco-compare`` and ``make eco-measure`` pass (worst clock pin 0.4821 ns); whole sign-off SIGNOFF FAIL (28 passed; failed: routing, drc), both on one met3 pair, ``outq_ack`` 0.23 um from the held trunk ``clk_center_2_net`` (``runs/r12_layout.rst``)
     - +0.477 (sign-off, func, ss)
     - 0.000
     - within the clk figure
     - +0.006 (sign-off, func, ff, 60 ps uncertainty)
     - 0
     - 0 router violations, 0 antenna nets; 1 ``m3.2`` marker in the kit deck
     - 0.713 (``compare_frozen.py``'s cell area)
   * - E18
     - E17's final database with the spacing stage of 4b2176f (``make eco-spacing``)
     - ``outq_ack`` routed again clear of the trunk (428 s, 0 markers, 0 antenna nets); the spacing check passes; ``make eco``, ``make eco-compare``, ``make handoff-eco``, ``make eco-measure`` pass with E17's figures; whole sign-off SIGNOFF FAIL (29 passed; failed: rtl, the run-dependent failure, on a netlist byte-identical to E17's, which passed it), ``routing`` 6 of 6 and ``drc`` 3 of 3
     - +0.478 (sign-off, func, ss)
     - 0.000
     - within the clk figure
     - +0.006 (sign-off, func, ff, 60 ps uncertainty)
     - 0
     - 0 router markers, 0 antenna nets; spacing check pass; kit deck clean
     - as E17

Records
-------

* ``p1_tie_cells.rst``: the legalizer could not place the port-1 tie cells of
  a corner macro.
* ``p3_desc_ready.rst``: the late ``desc_ready`` input against the output
  queue's level counter, over runs P3 to P5.
* ``p5_place_timing.txt``: the head of the timing report of run P5.
* ``c1_clock_tree.rst``: five clock-tree structures against the insertion and
  skew limits.
* ``c2_clock_tree.rst``: the stage budget for 3.5 ns and the scripted tree,
  over structures C6 to C12.
* ``g1_power_grid.rst``: the probe buffer that made the grid read as cut off
  after global routing, and the first IR-drop figures.
* ``s2_rtl_check.rst``: register arrays mapped word by word, after which the
  rtl check passes.
* ``r1_route.rst``: global and detailed routing of run R1, the strap ends at
  the SRAM pin edges, and the ECO attempt that stopped.
* ``r1_own_checks.txt``: the own checks on the final database of run R1.
* ``s1_rtl_check.rst``: the sign-off rtl check against the netlist, with and
  without state-machine recoding.
* ``r2_route.rst``: run R2 from synthesis to detailed routing, the router
  markers at the output queue and their cause, and the post-route stage.
* ``r2_signoff_excerpts.txt``: the partial sign-off run on R2's routed
  database, the worst paths of each mode, and the clock report on its
  extracted parasitics.
* ``r2_clock_tree.png``: R2's clock trees, sinks coloured from blue (early) to
  red (late) by their arrival at ss on extracted parasitics.
* ``r2_routed.png``: the detailed-routed design of run R2.
* ``r3_route.rst``: run R3 from synthesis to its whole sign-off run, the
  post-route repair's second route and its minimum-area faults, and the late
  SRAM clock pins.
* ``r3_signoff_excerpts.txt``: the worst setup and hold paths of each mode
  and the worst IR points in run R3's sign-off.
* ``r3_clock_tree.png``: R3's clock trees, sinks coloured from blue (early) to
  red (late) by their arrival at ss on the hand-off SPEF; each SRAM's clock pin
  is drawn at the macro's centre.
* ``r3_routed.png``: the final database of run R3.
* ``e2_eco.rst``: the B-stepping ECO on run R3's base and its whole sign-off
  run.
* ``r4_route.rst``: run R4 from synthesis to its whole sign-off run, its
  post-route repair saved before extraction, and its own checks.
* ``r4_signoff_excerpts.txt``: the worst setup and hold paths of each mode
  and the worst IR points in run R4's sign-off, written by
  ``scripts/signoff_excerpts.py``.
* ``r4_clock_tree.png``: R4's clock trees, sinks coloured from blue (early) to
  red (late) by their arrival at ss on the hand-off SPEF.
* ``r4_routed.png``: the final database of run R4.
* ``e4_eco.rst``: the B-stepping ECO on run R4's base, its frozen-design
  comparison, and its sign-off run that ran out of memory.
* ``r5_release.rst``: run R5, ``make signoff`` from a clean clone, its
  identity with R4, its base release run, and E5's two slew nets.
* ``e6_touchup.rst``: the ECO touch-up on E5's routed database and the
  B stepping's sign-off.
* ``e6_signoff_excerpts.txt``: the worst setup and hold paths of each mode
  and the worst IR points in run E6's ECO sign-off.
* ``e6_routed.png``: the final database of run E6, the B stepping.
* ``r6_release.rst``: run R6 and its ECO E7, ``make signoff`` from a clean
  clone for both revisions, their identity with R5 and E6, and the release
  runs of Release 1.0.
* ``signoff.csv``: the figures of the latest whole sign-off runs, written by
  ``signoff run --record`` (``kutno_uwd`` from run R7, the A stepping with
  spares; before it from runs R4, R5 and R6, whose
  figures are the same, ``kutno_uwd-eco`` from runs E6 and E7, likewise).
* ``routed.png``: the routed design of run R1.
* ``r7_spares.rst``: run R7, the A stepping rebuilt with spare cells, its
  stops in the spare stage, and its sign-off; ``r7_signoff_excerpts.txt`` and
  ``r7_routed.png`` (spares in navy).
* ``e8_eco.rst``: run E8, the B stepping on R7, its frozen comparison and
  sign-off; ``e8_signoff_excerpts.txt``.
* ``a1_eco.rst``: runs A1-1 to A1-7, the A1 stepping's mapping and
  metal-only route: the router's moves of kept clock trunks (A1-1), the kept
  wiring held as fixed metal (A1-2 to A1-5), one round a session (A1-6) and
  the clean route (A1-7); ``a1_1_routed.png`` and ``a1_7_routed.png`` are the
  final databases of A1-1 and A1-7, and ``a1_7_worst_paths.txt`` the output
  queue's worst setup path on A's and A1's hand-off views
  (``scripts/queue_path.tcl``); A1-7's whole sign-off did not finish in the
  session, so it has no excerpts.
* ``r8_release.rst``: run R8, ``make signoff`` from a clean clone for three
  revisions, with its B stepping E9 and A1 stepping A1-8, the A1 sign-off's
  missing design file, its A1 sign-off's transition miss, and the stage
  times; ``a1_8_routed.png`` is A1-8's final database and
  ``a1_8_signoff_excerpts.txt`` the worst paths and IR points of its sign-off.
* ``a1_9.rst``: run A1-9, the A1 stepping mapped with repeaters, its route,
  comparison, own checks and sign-off, and the ``--release`` runs of the A
  and B steppings on R8's build; ``a1_9_routed.png`` is A1-9's final
  database, and ``a1_9_worst_paths.txt`` the output queue's worst setup path
  on A's and A1-9's hand-off views (``scripts/queue_path.tcl``), in place of
  sign-off excerpts, since no A1-9 sign-off ran to its end.
* ``a1_10.rst``: run R9, the A stepping built again on a new machine, the
  cause of A1-9's short, the mended A1 route with its end rule check, and
  run A1-10 with its sign-off; ``a1_10_routed.png`` is A1-10's final
  database and ``a1_10_signoff_excerpts.txt`` its sign-off's worst paths.
* ``c14_delay_line_order.rst``: runs C14 to C16, the delay line's clock tree
  clustered by place and in stage order after ``make cts`` on one placement;
  ``delay_line_stage_order_excerpts.txt`` holds their tree lines and figures.
* ``r10_mended_rtl.rst``: run R10, the first layout of the RTL with the
  realignment and strobe mends, the faults and their bench cases, and how
  far the layout reached; ``r10_routed.png`` is its detailed route's
  database before the repair stage.
* ``r11_layout.rst``: run R11, the A stepping of the head's RTL to GDS, the
  global-route rule for reset pins with little removal margin, the stages,
  the own checks and the sign-off with its ``rtl`` run alone, its rebuild on
  a new machine, and runs A1-11 and E11 to E16 on it; ``r11_routed.png`` is R11's final database and
  ``r11_signoff_excerpts.txt`` the worst paths and IR points of its
  sign-off; ``e16_routed.png`` is the final database of E16, the B
  stepping on R11, and ``e16_signoff_excerpts.txt`` the worst paths and
  IR points of its sign-off.
* ``r12_layout.rst``: run R12, the A stepping rebuilt with clock trees
  under the SDC's 0.6 ns clock-path limit, the transition check that reads
  that limit, the antenna-buffer stage, the stages and the own checks, and
  runs A1-12, E17 and E18 on it, with the B stepping's spacing stage;
  ``r12_routed.png`` is R12's final database, ``a1_12_routed.png``
  A1-12's (a metal-only change, so it shows the same cells) and
  ``e17_routed.png`` E17's (E18's picture, made the same way, is
  byte-identical to it); ``a1_12_signoff_excerpts.txt`` and
  ``e17_signoff_excerpts.txt`` hold the worst paths and IR points of
  A1-12's and E17's whole sign-offs, and ``e18_signoff_excerpts.txt``
  E18's.
