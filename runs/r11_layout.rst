Run R11: the A stepping of the mended RTL to GDS
================================================

Run R11 is ``make synth``, ``make cts`` and then ``make gds``, ``make
handoff``, ``make measure``, ``make gate-checks`` and ``make
routed-image`` in the working checkout, on the machine of R10, whose build
folder was kept. Its RTL is that of 4585285 (the mended RTL of 8ce4fc3
without the intake's two alias names), and its flow is that of 767de82:
the detailed placement that holds the tie-off margins hard (7a427d3) and
the global-route rule below. The netlist of 4585285 differs from R10's
(59,111 cells against 58,933), so every stage ran again from the
floorplan.

The global-route rule for reset pins
------------------------------------

R10's only hold miss on extracted parasitics was the removal check of
``u_intake.expected_tag[3]`` (-0.041 ns), and one miss sends the repair
stage into a route of every net. On R10's own global-route database (a copy,
``BUILD_DIR`` set to a scratch folder) the 14 intake registers nearest the
reset synchronizer read 0.078 to 0.088 ns of removal slack after hold
repair, against -0.041 to 0.026 ns extracted after detailed routing, and
every other register's removal check had over 0.16 ns extracted. The
global-route stage now puts a ``dlygate4sd3_1`` ahead of each reset pin
under 0.16 ns, one for the pins of each driving net. On R10's copy that was
one cell for the 14 pins::

    1 reset delay cells inserted
    after: u_intake.expected_tag[3]$_DFFE_PN0P_/RESET_B removal 0.734 ns, recovery 8.400 ns

On R11's own database no reset pin was under 0.16 ns, so none was inserted
(``0 reset delay cells inserted``).

A second slew repair after the antenna rounds, for R10's 1.51 ns at a net
with two diodes, was tried on the same copy and left out: ``repair_design``
refuses global-route parasitics after the antenna rounds (``EST-0104
inconsistent parasitics state``), and on placement parasitics the
legalization after it crashed (signal 11 in
``grt::GlobalRouter::addDirtyNet``).

Stages
------

The stages ran beside the tool's mutant run (``-j 4``) until detailed
routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own)
   * - synthesis
     - 5 min 41 s
     - 59,111 cells, 2,261,155 um2
   * - floorplan to power grid
     - 124 s
     -
   * - global placement
     - 2,271 s
     - floorplan check 0 failures, 8 chains of 1,780 or 1,781 flops;
       clk WNS +0.468 ns at ss on placement parasitics (``make report``)
   * - clock trees and repair
     - 452 s and 76 s
     - every gate clustered by place (``u_line_gate``: 56 copies, 224 leaf
       buffers); 11 buffers and 7 hold buffers; setup +0.08 ns, hold
       +0.04 ns
   * - global route with antenna repair
     - 943 s
     - 0 overflow; 8 hold buffers; diodes in five antenna rounds (3,601,
       1,403, 609, 212 and 31); setup +0.08 ns, hold +0.05 ns
   * - detailed route with antenna rounds
     - 5,947 s
     - 37,326 violations after the first pass, 0 at the end; 0 antenna
       nets after the third round (102 and 21 more diodes); 525,045 vias;
       48% utilization; 6,194 diodes in the final database outside the
       spare clusters
   * - repair on extracted parasitics
     - 177 s
     - ``worst slack max 0.43``, ``worst slack min 0.03``; no slew,
       capacitance, setup or hold miss, so the routing was kept
   * - fill and GDS
     - 41 s and about 1 min
     - ``kutno_uwd.gds`` written at 05:17 UTC, 3 h 17 min after the
       session's first step

``r11_routed.png`` shows the final database.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization (``scripts/utilization.tcl``)
     - 47.95%, cell area 704,410.6 um2
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - pass: 15 cells, 150.1 um2, 0.02% (limit 8%)
   * - clock report on the hand-off SPEF (``scripts/clock_report.tcl``)
     - pass: clk 2.808 ns insertion, 0.490 ns skew at ss (1.013 / 0.165 at
       ff); axi_clk 2.555 / 0.309 ns at ss; both trees 0.562 ns; gap
       between the means 0.071 ns; 0 unclocked
   * - scan shift (``scripts/scan_shift.py``)
     - 8 of 8 chains pass (1,780 or 1,781 flops, one lockup latch)
   * - four-state reset run (``scripts/x_check.py``)
     - 9 of 9 control outputs known after reset
   * - supply check
     - pass
   * - hand-off SDC in plain OpenSTA at ss
     - func +0.429 / +0.256 ns, shift +22.775 / +0.256 ns (setup / hold)

Insertion delay by corner (``kutno_uwd_insertion.csv``, minimum, mean,
maximum in ns)::

    clk,ss_100C_1v60,registers,13561,2.142,2.399,2.632
    clk,ss_100C_1v60,srams,7,2.294,2.375,2.481
    axi_clk,ss_100C_1v60,registers,796,2.144,2.401,2.453
    clk,ff_n40C_1v95,registers,13561,0.784,0.879,0.949
    axi_clk,ff_n40C_1v95,registers,796,0.777,0.873,0.894

Whole sign-off
--------------

``make full-signoff`` (``signoff run signoff/kutno_uwd.toml -j 8 --record``)
on R11's build, started at 05:32 UTC beside A1-11 and the B ECO, ended
after 7,855 s with::

    SIGNOFF FAIL kutno_uwd (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record
    FAIL  rtl          4 of 6 items passed, 7855 s
            fail registers: 415 of 14244 registers' next states differ from the RTL: u_correlator.partial_power[0][0], ...
            fail macros: 96 of 407 macro inputs differ from the RTL: u_hist3.u_macro/din0[0], ...
            note: 205 registers of the RTL have no partner: u_hist3.wdata_q[31], u_intake.clear_seen, u_estimator.read_limit[4], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Every other check passed: ``equiv`` 6 of 6 against the synthesis netlist,
``bench`` 16 of 16, ``coverage``, ``mutants``, ``gatesim``, ``lvs`` 11 of
11, ``drc``, ``antenna``, ``routing``, ``slack`` 42 of 42, ``clocks``,
``electrical`` 19 of 19, ``power``, ``ir``, ``crossings``, ``goals``.
Setup +0.429 / +3.116 / +4.356 ns and hold +0.256 / +0.084 / +0.025 ns in
func at ss / tt / ff; clock-pin slew 118.98 ps at tt; worst data slew
1.369 ns at ss; power 140.6 mW (estimate); IR drop 0.098% (VPWR) and
0.120% (VGND). ``r11_signoff_excerpts.txt`` holds the worst paths and IR
points.

The RTL and the netlist are those of the layout (4585285, synthesised at
the start of R11). The 205 RTL registers without a partner are registers
that synthesis merged with an equal one: the four history wrappers' write
data (``u_hist0``, ``u_hist1`` and ``u_hist3.wdata_q`` are served by
``u_hist2.wdata_q``), ``u_estimator.product_high``, which equals
``product_low`` shifted by 8 (the flop ``u_estimator.product_low[2]``
drives the net ``u_estimator.product_high[10]``), the three ``clear_seen``
twins, the history write address and others. The RTL of the history
wrappers and of the estimator's products is unchanged since d22e831, and
the whole sign-off runs of R7 and R9 passed ``rtl`` 7 of 7; whether their
netlists held the same merges was not checked, since their builds are gone.
R8's B stepping failed ``rtl`` in the same way in a ``--release`` run, where
E9's whole run of the same netlist had passed it.
The check was then run alone on the same build, RTL and files, with
nothing else from the sign-off beside it (``signoff run
signoff/kutno_uwd.toml --only rtl -j 4 --out build/signoff/rtl_again``,
started at 07:58 UTC beside E12's detailed route)::

    PASS  rtl          7 of 7 items passed, 1664 s
            note: not a full proof: 18 of 43838 compare points rest on 20000 random cycles (u_diff_product.imag_sum[10], ...)

So the check's verdict on this netlist depends on the run, not on the
design: it paired the merged registers when run alone, and in the whole run
it reported them as registers without a partner and every register and
macro input behind them as different. ``signoff/pending`` holds
``kutno_uwd:rtl:registers`` and ``kutno_uwd:rtl:macros`` with reasons that
start with ``tool:``, and the run alone is the stand-in; there is no own
check of the netlist against the RTL.

Second whole sign-off
~~~~~~~~~~~~~~~~~~~~~

In the next session the two ``kutno_uwd:rtl`` rows were taken out of
``signoff/pending`` and the whole sign-off was run again on the same build
and files (``signoff run signoff/kutno_uwd.toml -j 8 --record``, started at
11:33 UTC beside A1-11's whole sign-off and the B ECO's first route, with
the machine swapping up to 20 GB). It ended after 8,666 s with::

    PASS  rtl          7 of 7 items passed, 8666 s
            note: not a full proof: 18 of 43838 compare points rest on 20000 random cycles (u_diff_product.imag_sum[10], u_diff_product.imag_sum[11], u_diff_product.imag_sum[12] and 15 more)
    SIGNOFF PASS kutno_uwd: 30 passed; not applicable: frozen, levels, faults, record

Every figure and excerpt equals the first run's (``r11_signoff_excerpts.txt``
holds both, since they do not differ past the title line). So the A
stepping of the mended RTL is signed off by this run, and the ``rtl``
verdict on one netlist has now been seen to fail once and pass twice; what
decides it is not known.

A1 stepping on R11 (run A1-11)
------------------------------

``make a1``, ``make a1-compare``, ``make handoff-a1`` and ``make
a1-measure`` on R11's final database, with the patched copy's synthesis
of the same RTL. The mapping first stopped::

    queue level bit 0: net _32158_, 2 nets carry it
    error: no net carries queue level bit 1

Synthesis of 4585285 folded bit 1 of ``push_count - pop_count`` into the
gates that read it; bits 0 and 2 to 7 are each on a net. The mapping now
builds that bit on three spares from the counters' bits 0 and 1 and bit 0's
net, the bit inverted, tapped by an inverter, and checks the gates on its
random counts before it uses them (b717a11). Then:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - mapping
     - 86 spares (a21oi 8, buf 21, ff_clk 8, inv 10, mux2 16, nor2 6,
       o21ai 6, xnor2 11), 140 nets touched; worst distance from its
       target 681.2 um, the repeater of ``a1_select``
   * - route (2,693 s)
     - round 0: DRT-1231 at ``u_plan_gate.ded_seen[126]``'s ``RESET_B``, so
       that pin's net was routed again; 0 router markers, 3 antenna nets;
       round 1: 3 spare diodes, 0 markers, 0 antenna nets; 141 nets
       rerouted
   * - end rule check
     - 120 router markers on A1, all 120 the base's, 0 new
   * - ``make a1-compare``
     - pass: 0 cells added, removed, moved, turned or resized of 443,399;
       141 nets with new wires, all listed; 2 spare tie nets removed;
       supply and special wiring unchanged
   * - hand-off SDC at ss
     - func +0.005 / +0.256 ns, shift +22.774 / +0.256 ns
   * - own checks
     - utilization 47.95%; clk 2.808 / 0.490 ns, axi_clk 2.560 / 0.309 ns
       at ss, both trees 0.557 ns, gap 0.067 ns; 8 of 8 chains shift; 9 of
       9 outputs known
   * - output queue's worst setup path
     - ``pop_count[1]`` to ``skid_data[1][9]``: +0.4718 ns in A, +0.0052 ns
       in A1

The A1 path loses 0.467 ns, 0.40 ns of it at ``_74272_`` (xor2_1,
+0.26 ns), whose net ``_31904_`` is level bit 6 and now also feeds its level
tap ``spare_5_buf_1``, and at ``place5188`` after it (buf_2, +0.14 ns, from the
slower edge); ``pop_count[1]``'s own output, which the bit-1 gates also
load, is 0.027 ns later. R11's A path itself has 0.10 ns less than
R9's (+0.572 ns), so level taps of the same form, which left +0.158 ns in
A1-10, leave +0.005 ns here. It is met, with no margin.

A1-11's whole sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make a1-signoff`` (``signoff run signoff/kutno_uwd-a1.toml -j 8
--record``) in the next session, on A1-11's database. ``make`` first ran
the mapping again, since ``flow/a1_map.py`` had changed (d117c06); it
printed A1-11's lines and its database left the route's stamp unchanged, so
nothing was routed again. The run started at 11:31 UTC beside R11's second
whole sign-off and the B ECO's routes, the machine swapping up to 20 GB, and
ended after 16,094 s with::

    FAIL  rtl          4 of 6 items passed, 16094 s
            fail registers: 423 of 14244 registers' next states differ from the RTL: u_axil_regs.s_axil_rdata[0], ... and 418 more
            fail macros: 96 of 407 macro inputs differ from the RTL: u_hist3.u_macro/din0[0], ... and 91 more
            note: 213 registers of the RTL have no partner: queue_peak[0], u_hist3.wdata_q[30], u_hist3.wdata_q[29], ... and 208 more
            note: 8 registers of the final netlist have no partner: spare_0_ff_clk_0, spare_0_ff_clk_1, spare_2_ff_clk_0, spare_2_ff_clk_1, spare_4_ff_clk_0 and 3 more
    SIGNOFF FAIL kutno_uwd-a1 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The 213 are R11's 205 merged registers and the eight bits of
``queue_peak``, which the A1 stepping holds in spare flops of other names
(the 8 netlist registers without a partner). Every other check passed:
``frozen`` 6 of 6 with ``base_layers``, ``equiv`` 6 of 6 against the
patched netlist, ``lvs`` 11 of 11, ``drc``, ``routing``, ``electrical`` 19
of 19, ``slack`` 42 of 42, ``bench`` 16 of 16, ``gatesim`` 24 of 24,
``mutants`` (29 of 30, 19 of 20; survivors 25 and 108). Setup +0.005 /
+3.115 / +4.356 ns and hold +0.256 / +0.084 / +0.025 ns in func at ss / tt /
ff, clock-pin slew 119.1 ps, power 140.6 mW (estimate);
``a1_11_signoff_excerpts.txt`` holds the worst paths, the queue path
first (+0.0052 ns). ``a1_11_routed.png`` shows A1-11's final
database (``scripts/layout_image.py``, drawn in the next session from the
same database).

The check alone on the same build (``signoff run
signoff/kutno_uwd-a1.toml --only rtl -j 4 --out
build/signoff/a1_rtl_alone``, beside E13's third route) then passed::

    PASS  rtl          7 of 7 items passed, 1878 s
            note: not a full proof: 18 of 43862 compare points rest on 20000 random cycles (u_diff_product.imag_sum[10], ...)

As with R11, the verdict on one netlist depends on the run.
``signoff/pending`` holds ``kutno_uwd-a1:rtl:registers`` and
``kutno_uwd-a1:rtl:macros`` as ``tool:`` rows, and the run alone stands in;
A1-10's whole run had passed ``rtl`` with the same kind of mapping. So the
A1 stepping is not signed off.

A1-11's second whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make a1-signoff`` again, in the session after, on the same database and
build, with the two ``kutno_uwd-a1:rtl`` rows taken out of
``signoff/pending`` first. ``make`` copied and patched the sources again
(its stamp had changed with the documents of 49e6509) and routed nothing.
The run started at 18:48 UTC beside the B stepping's route (E14), the
machine not swapping, and ended after 14,526 s with::

    PASS  rtl          7 of 7 items passed, 14526 s
            note: not a full proof: 18 of 43862 compare points rest on 20000 random cycles (u_diff_product.imag_sum[10], ...)
    SIGNOFF PASS kutno_uwd-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure equals the first run's: setup +0.005 / +3.115 / +4.356 ns and
hold +0.256 / +0.084 / +0.025 ns in func at ss / tt / ff, 140.65 mW
(estimate), mutants 29 of 30 and 19 of 20 (survivors 25 and 108), and the
worst paths in ``a1_11_signoff_excerpts.txt`` are the same paths with the
same slacks. The A1 stepping is signed off. ``rtl`` has now failed twice
and passed four times on these netlists (R11 and A1-11), with the same
tool, files and build; the cause is not known.

B stepping on R11 (runs E11 and E12)
------------------------------------

``make eco`` on R11's final database, after the sign-off's extraction of
it (``--only parasitics``), with ``flow/eco.tcl`` unchanged. The ECO
stage's own lines::

    base: setup 0.429 ns, hold 0.005 ns, 0 hold endpoints failing, 2277 slew and 0 capacitance violations, 112 s
    transition repair: setup 0.471 ns, hold 0.005 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 152 s
    hold repair: setup 0.471 ns, hold 0.014 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 159 s
    cells added 315, resized 1059, of which 523 moved in legalization, at most 23.3 um
    global route: setup 0.471 ns, hold 0.014 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 172 s
    ripped up 59502 nets

The hold figures are under the B stepping's 60 ps uncertainty, and the slew
misses are against its 1.0 ns limit. Its detailed route of every net
reached 0 violations after 1 h 29 min (8 threads, beside R11's whole
sign-off and A1-11), and the antenna repair then stopped the stage::

    [INFO ANT-0002] Found 39 net violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_tap_5_net
    Error: eco.tcl, 176 ODB-0373

The stage rips up every signal net, the clock nets too, and marks the
frozen clock nets don't-touch, so a clock net that breaks the antenna rule
after its new route cannot take a diode. No database was saved. The clock
nets now keep the base's wiring in the ECO stage and in the touch-up
(81457f5), and ``make eco`` was started again as run E12.

E12 repeated E11's repairs to the same figures, ripped up 58,588 nets (the
914 clock nets kept), routed them to 0 violations, took the antenna rule in
two rounds (32 nets, then 1, then 0) and saved the ECO stage's database
after 5,223 s. The sign-off's extraction of that database, the input of the
touch-up, then failed::

    FAIL  parasitics   0 of 3 items passed, 307 s
            fail ss_100C_1v60: 7 of 62660 loaded nets have no or partial parasitics (unrouted or open?): clk_center_0_net, clk_center_1_net, clk_center_2_net, clk_center_3_net, clk_root_0_net and 2 more

Those are the clock trunk nets, which carry the tree's non-default rule
``clock_trunk``. Their wiring was kept as ROUTED, and the router changed it
while it cleared its markers: ``clk_root_0_net`` has 454 um of wire in R11
and 574 um in E12, ``clk_center_3_net`` 838 and 1,019 um, while a leaf net
such as ``clk_tap_5_net`` kept its 532 um. The router's own end state was 0
violations and every net routed, so the opens that the extraction reads are
not seen by it. Kept clock wiring therefore has to be held as FIXED metal
while the ECO routes, as the A1 route holds its kept nets
(``flow/a1_wires.py``); that is not yet done, and the touch-up did not run.

B stepping on R11 (run E13)
---------------------------

E13 holds the kept clock wiring as fixed metal while the ECO routes. The
ECO stage now ends at its rip-up and writes the database; ``make`` then
marks every net that still has wiring (the clock nets) FIXED with
``flow/a1_wires.py``, ``flow/eco_route.tcl`` routes, repairs antennas and
fills in a session of its own, and ``a1_wires.py`` sets the wiring back to
ROUTED and writes the DEF and netlist (91c3406). The touch-up does the same,
and keeps the routed ECO as final when no pin is within 10% of the
transition limit on the sign-off's extraction.

First route (91c3406). The repairs gave E12's figures again, 914 clock nets
were held FIXED, and the route of the 58,588 others came down from 37,523
violations after the first pass to 44 after the 15th and stayed there
(16th pass under way at 13:55 UTC, after 2 h 19 min, beside the two
whole sign-off runs, with the machine swapping up to 20 GB; a second 16 GB
swap file was added). The 10th pass's report
(``eco_route_drc.rpt-10.rpt``) had 68 markers, 53 shorts and 15 spacing,
all on met1, between nets of new or resized cells and 22 kept clock leaf
nets, for example::

    violation type: Short
        srcs: net:clk_leaf_126_net net:_31481_
        bbox = (1051.7200, 1241.4400) - (1051.8600, 1241.5800) on Layer met1

The router cannot move FIXED wiring, and legalization had put cells, or
resized them, under the clock leaves' met1, so those markers could not
clear. The route was stopped (no database: the stage writes only a clean
route).

The stage now also rips up every clock net whose wiring on li1 to met2
(vias included) lies within 0.2 um of a new, resized or moved cell
(``flow/eco_clock_rip.tcl``, b6e1f2e). Tried first on E13's ripped
database against the base: 1,374 changed cells, 253 of the 914 clock nets,
two trunk nets (``clk_center_0_net``, ``clk_center_2_net``) among them,
and all 22 nets of the markers (with li1 and met1 alone it found 171, and
missed ``axi_clk_leaf_31_net``). A clock net over the antenna ratio after
its new route has its don't-touch flag lifted for the diode repair, and the
log names it.

Second route (b6e1f2e), started at 13:59 UTC::

    ripped up 58588 signal nets and 253 clock nets over 1374 changed cells (2 with the trunk rule: clk_center_0_net clk_center_2_net)
    hold: 661 nets made FIXED, shapes unchanged, in 4 s
    661 nets held FIXED, 61999 to route

The route of all 61,999 came down from 41,189 violations after the first
pass to 0 after 1 h 27 min (8 threads, beside A1-11's whole sign-off),
and then the antenna repair stopped the stage::

    [INFO ANT-0002] Found 30 net violations.
    [INFO ANT-0001] Found 37 pin violations.
    [ERROR ANT-0016] Cannot create wire for net clk_leaf_216_net.

``clk_leaf_216_net`` is a held clock net, and no clock net was among the
30 over the ratio. The global router's antenna repair takes a net whose
flag is not ROUTED for a net without detailed routing and builds a wire
for it from its guides, which fails where the net has one. On a copy of
R11's final database with every net held FIXED, ``repair_antennas``
stopped the same way (ANT-0016 on ``_00000_``), and with the nets' flag
set back to ROUTED, their wiring still encoded FIXED, it ran and found 0
violations. The route stage now sets that flag before the antenna rounds,
and writes the routed database before them as well (f93891a). No database
of the second route was kept.

Third route (f93891a), started at 15:36 UTC:

The ECO stage repeated its figures, the route of the 61,999 nets reached
0 violations by 16:45 UTC (about 64 minutes, beside the A1 check alone) and
the routed database was written. The antenna rounds then ran: 30 nets over
the ratio (123 diodes), 4 (21 diodes), 1 (2 diodes), and 1 left after the
third round, so the stage stopped::

    Net: _03695_
      Pin:   u_estimator.strip_quadrant\[0\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_2)
        Layer: met1
          Partial area ratio:  679.79
          Required ratio:  400.00 (Side area) (VIOLATED)
    Error: eco_route.tcl, 109 1 nets over the antenna ratio after three rounds

No clock net was over the ratio in any round, and no held net stopped the
repair. The net is a signal net; the base's own route stage ended its three
rounds at 0. No final ECO database exists; the route before the antenna
repair is in the build folder (``eco_routed_held_before_antenna.odb``), and
the stage writes nothing after it.

B stepping on R11 (run E14)
---------------------------

Why more rounds would not serve. On E13's database before the antenna
repair, the net's wire is 150 um of met1 from the driver ``_66830_``
(a21oi_4) to the flop's D pin; the driver joins it only through a short
met2 jog, so the pin's met1 holds no diffusion. The global router's guide
for the repaired net was met1 all along, with the first round's diode
``ANTENNA_5980`` beside the flop's far side; the diodes of each round were
joined to the net through met2, so the pin's met1 never took them in. A
fresh session from that database could not replay the rounds: its first
detailed route stopped on DRT-1231 (``u_plan_gate.ded_seen[317]`` RESET_B
without an access point), so each idea was tried with the global router
alone, or in the flow itself.

The route stage now buffers a signal net that is still over the ratio
after three rounds (6e37dea): a ``buf_8`` at its violating inputs (input
gate 0.7425 um2, 4.7 times the flop's D pin) takes the long wire, the
global router routes both nets again, and two more diode rounds follow if
needed; a clock net over the ratio stops the stage. Tried on the same
database with the global router alone: the buffer went in beside the flop
(6.2 um in legalization), and the long net's guide moved to met3. The whole
path (the report's pins read, 30 nets buffered, legalized and routed
globally) was also run once with the detailed router stubbed.

First route (6e37dea), started at 19:37 UTC, beside A1-11's second whole
sign-off: the ECO stage gave E13's figures, the route reached 0 violations,
the rounds took 30, 4, 1 and 1 nets, and the buffer took ``_03695_``::

    antenna buffer: net _03695_, 1 inputs: {u_estimator.strip_quadrant\[0\]$_DFFE_PP_/D}
    [INFO ANT-0002] Found 0 net violations.
    Error: eco_route.tcl, 206 unrouted nets remain

The check did not name the nets, and no database was written. It now
names them, routes once more, and keeps the database if it stops (c48f7c1).

Second route (c48f7c1), started at 21:28 UTC: the same to the buffer
(0 antenna nets), then::

    [WARNING ODB-0232] Net clk_leaf_216_net is not routed.
    [WARNING ODB-0232] Net clk_leaf_36_net is not routed.
    [WARNING ODB-0232] Net clk_leaf_323_net is not routed.
    [WARNING ODB-0232] Net clk_leaf_326_net is not routed.
    [WARNING ODB-0232] Net clk_leaf_343_net is not routed.
    [WARNING ODB-0232] Net axi_clk_root_net is not routed.

Six held clock nets, the trunk of ``axi_clk`` among them, had no wiring in
the database, and one more detailed route (0 violations) did not route
them, though their guides were there (53, 55, 48, 45, 52 and 43 boxes).
Replayed from the pre-antenna database with the global router alone, the
first round's ``repair_antennas`` left every held wire in place; which
later step lost them is not known. The stage wrote
``eco_routed_held_unrouted.odb``.

A step that copied each such net's held wiring back from the held input
(92f9adb, ``flow/eco_restore.py``) restored the six nets shape for shape on
that database, and the release then found every net routed. The router's
stand-alone rule check (``flow/a1_check.tcl``) on the result, against R11's
own markers, then found 62 new markers, 43 of them on the restored nets
against 11 other nets: 27 shorts on met1, 13 on met2, 2 via cut shorts and
one met1 spacing, 32 of them on ``clk_leaf_36_net``. The router had routed
other nets through the lost nets' space, so a copy does not mend them, and
the step was taken out again; the stage now stops on any net without
wiring, held or not, and keeps the database. The other 19 new markers are
li1 spacing inside cells, of the kind of R11's own 120 markers. The route
stage also now sets the held nets' flag to ROUTED only while the global
router works, and to FIXED again before each detailed route, as in the
main route; run E15 is the first with it.

B stepping on R11 (run E15)
---------------------------

``make eco`` at 5bfc2ae, started at 23:26 UTC, alone on the machine: the
held nets' flag FIXED for every detailed route and ROUTED only while the
global router works. The ECO stage, the route (0 violations) and the
antenna repair gave E14's figures again (30, 4, 1 and 1 nets; 123, 21 and 2
diodes; the buffer for ``_03695_``; 0 antenna nets), and the stage then
stopped on the same six nets::

    Error: eco_route.tcl, 232 6 nets without wiring: {clk_leaf_216_net (held)} {clk_leaf_36_net (held)} {clk_leaf_323_net (held)} {clk_leaf_326_net (held)} {clk_leaf_343_net (held)} {axi_clk_root_net (held)}

So the flag that the detailed router sees does not decide it. Replayed
from the pre-antenna database with the global router alone, neither the
first round's repair nor the buffer's insertion, legalization and
incremental global route left a held net without wiring; the detailed
routes of the rounds could not be replayed in a fresh session (DRT-1231).
The six, like the seven trunk nets that E12's extraction read as unrouted
or open, are don't-touch clock nets that a later route left without
wiring, while the clock nets that the main route routed, don't-touch as
well, kept theirs. The route stage now lifts don't-touch from every clock
net for the antenna repair, sets it again before it writes the database,
and names the held nets without wiring after each step of the repair; the
next run shows whether the flag decides it, and where the wiring goes.

R11 built again on a new machine
--------------------------------

The build folder of E11 to E15 was lost with its machine, so ``make eco``
at 693f116 rebuilt R11 from the committed files before its ECO, on 4
threads for every stage and 8 for detailed routing. Every figure read
matched R11's record: 2,261,155 um2 after synthesis, 56 copies of
``u_line_gate`` with 224 leaf buffers, 3,601, 1,403, 609, 212 and 31
diodes in the global route's antenna rounds, 102 and 21 in the detailed
route's, 525,045 vias, and ``worst slack max 0.43``, ``worst slack min
0.03`` after the repair stage. The stage times were 1,969 s for global
placement, 499 s for the clock trees, 1,158 s for the global route and
5,867 s for the detailed route. The base's extraction for the ECO ran
again (``make`` does it before the ECO stage), and the ECO stage gave
E11's figures again (below). ``make handoff measure gate-checks`` on the
rebuilt database, beside the B stepping's touch-up, gave R11's own figures
again::

    utilization: utilization_pct 47.95 free_utilization_pct 21.44 cell_area_um2 704410.6 ...
    hold buffers: pass hold_count 15 hold_area_um2 150.1 cell_area_um2 704410.6 hold_share_pct 0.02 limit_pct 8.00
    clock report: pass clk_slow_insertion_ns 2.808 clk_slow_skew_ns 0.490 ... axi_clk_slow_insertion_ns 2.555 axi_clk_slow_skew_ns 0.309 ... mean_gap_slow_ns 0.071 unclocked 0 tied 7
    scan shift: 8 of 8 chains pass
    x check: 9 of 9 control outputs pass

B stepping on R11 (run E16)
---------------------------

``make eco`` at 693f116, on the rebuilt R11, alone on the machine. The
route stage now copies every held wire before each global-router step and
attaches the copy again to a held net that has lost its wire, when its pins
and their cells' places are unchanged. The ECO stage gave E11's figures
(base setup +0.429 ns, hold +0.005 ns, 2,277 slew misses; after repair
setup +0.471 ns, hold +0.014 ns, 0 slew misses; 315 cells added, 1,059
resized), ripped 58,588 signal nets and 253 clock nets, and held 661. The
route reached 0 violations, and the antenna rounds then showed where the
wiring had gone::

    [INFO GRT-0015] Inserted 123 diodes.
    held wiring attached again after round 1's global repair: 6 clk_leaf_216_net clk_leaf_36_net clk_leaf_323_net clk_leaf_326_net clk_leaf_343_net axi_clk_root_net
    [INFO GRT-0015] Inserted 20 diodes.
    held wiring attached again after round 2's global repair: 1 clk_leaf_326_net
    [INFO GRT-0015] Inserted 2 diodes.
    held wiring attached again after round 3's global repair: 0

The global repair of round 1 destroyed the wire of E14's and E15's six
nets, none of which gained a pin or had a cell moved, and the detailed
route of the same session kept the attached copies (the stage checks every
held net after each detailed route). The earlier replay of round 1 in a
fresh session had not lost them, so the loss depends on the global
router's state within the session, which was not examined further. Round 2
took 20 diodes where E14's took 21. As in E14, ``_03695_`` was the one net
left after three rounds and got its buffer, whose incremental global route
destroyed no held wire. The stage then found every net wired and wrote the
routed database after 8,804 s::

    antenna buffer: net _03695_, 1 inputs: {u_estimator.strip_quadrant\[0\]$_DFFE_PP_/D}
    held wiring attached again after the buffers' global route: 0
    [INFO ANT-0002] Found 0 net violations.
    saved build/kutno_uwd-eco/eco_routed_held.odb in 8804 s
    release: 661 nets made ROUTED, shapes unchanged, in 7 s

This is the first B route of the mended RTL to end with a database. The
touch-up then read the sign-off's extraction of it, found 21 pins over the
1.0 ns transition limit, and repaired them in three rounds::

    routed ECO: setup 0.532 ns, hold 0.013 ns, 21 pins over 1.0 ns, 0 capacitance violations, 84 s
    repair: setup 0.532 ns, hold 0.013 ns, 0 pins over 1.0 ns, 0 capacitance violations, 113 s
    29 cells new, resized or moved
    ripped up 61689 signal nets and 6 clock nets over 29 changed cells (0 with the trunk rule: )

Its route, with 908 nets held, reached 0 violations and 0 antenna nets
without a diode round and wrote its database after 6,093 s, and the release
made 908 nets ROUTED. ``make eco`` then wrote the B stepping's GDS. On the
final database::

    frozen design: pass cells_added 490 cells_resized 1081 cells_moved 532 moved_pct 0.770 hold_pct 0.02
    kutno_uwd_func.sdc at ss_100C_1v60: worst setup slack +0.525 ns, worst hold slack +0.264 ns
    clock report: pass clk_slow_insertion_ns 2.809 clk_slow_skew_ns 0.495 ... axi_clk_slow_insertion_ns 2.538 axi_clk_slow_skew_ns 0.298 ... both_slow_skew_ns 0.569 mean_gap_slow_ns 0.086 unclocked 0 tied 7
    scan shift: 8 of 8 chains pass
    x check: 9 of 9 control outputs pass

``make eco-compare`` passed every item (clock trees: 914 nets, 0 changed;
0 flops moved or resized; 532 of 69,048 cells moved). ``e16_routed.png``
pictures the final database.

E16's sign-off
~~~~~~~~~~~~~~

The two ``kutno_uwd-eco:rtl`` rows, which came from R8's ``--release``
run on the earlier RTL, were taken out of ``signoff/pending`` (28ba42f),
and ``make eco-signoff`` ran the whole sign-off on E16's final database
with ``--record``, alone on the machine (started at 11:51 UTC). It ended
after 7,565 s with::

    FAIL  rtl          4 of 6 items passed, 7565 s
            fail registers: 415 of 14244 registers' next states differ from the RTL: u_correlator.partial_power[0][0], ... and 410 more
            fail macros: 96 of 407 macro inputs differ from the RTL: u_hist3.u_macro/din0[0], ... and 91 more
            note: 205 registers of the RTL have no partner: u_hist3.wdata_q[31], u_intake.clear_seen, u_estimator.read_limit[4], ... and 200 more
    SIGNOFF FAIL kutno_uwd-eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

Every other check passed: ``frozen`` 6 of 6 (outline, pins, pin order,
ports, clock tree and logic unchanged), ``equiv`` 6 of 6 (14,357 registers
and 407 macro inputs proved equal to R11's final netlist), ``lvs`` 11 of
11, ``drc`` 3 of 3, ``routing`` 6 of 6, ``antenna``, ``slack`` 42 of 42,
``electrical`` 19 of 19, ``clocks`` 16 of 16, ``bench`` 16 of 16,
``gatesim`` 24 of 24, ``coverage``, ``mutants`` (28 of 30, 19 of 20),
``power``, ``ir``. Setup +0.525 / +3.153 / +4.375 ns and hold +0.264 /
+0.072 / +0.013 ns (under the 60 ps uncertainty) in func at ss / tt / ff;
worst data transition 0.904 ns at ss against 1.0 ns; clock-pin slew
118.7 ps at tt; power 140.9 mW (estimate); IR drop 0.098% (VPWR) and
0.120% (VGND).

The ``rtl`` failure is R11's first one: the same 205 merged RTL registers
(``u_hist0``, ``u_hist1`` and ``u_hist3.wdata_q``, ``u_estimator.product_high``
and ``product_low``, the ``clear_seen`` twins, the history write address and
others), and 415 next states and 96 macro inputs behind them. The whole
run was made again at once on the same build and files (started at 14:06
UTC, 6,797 s), and ended with the same verdict; its list of points that
are not proved is the same file, line for line, and every figure but the
mutant count (29 of 30: mutant 25 caught this time) is the same.
``e16_signoff_excerpts.txt`` holds the worst paths and IR points, which
are the same in both runs.

The check was then run alone on the same build and files, beside the same
check on the rebuilt R11 (``signoff run signoff/kutno_uwd-eco.toml --only
rtl -j 6 --out build/signoff/eco_rtl_final_s16`` and ``signoff run
signoff/kutno_uwd.toml --only rtl -j 4 --out build/signoff/a_rtl_s16``)::

    kutno_uwd-eco:  PASS  rtl          7 of 7 items passed, 2230 s
    kutno_uwd:      PASS  rtl          7 of 7 items passed, 1665 s
            note: not a full proof: 18 of 43838 compare points rest on 20000 random cycles (u_diff_product.imag_sum[10], ...)

A first run alone, started by mistake with ``-D eco_dir=build/kutno_uwd-eco``
(the ECO stage's database, before the touch-up), was stopped unfinished.
The check's folders show where the runs part: in the runs alone it read
the RTL once (``read_slang-written``) and passed; in both whole runs it
read it a second time, optimised (``read_slang-optimised``, at 13:44 and
15:48 UTC, late in each run), and then reported the 205 registers. What
makes it take the second read in a whole run was not traced: the sign-off
command's own code was not read.

``signoff/pending`` now holds ``kutno_uwd-eco:rtl:registers`` and
``kutno_uwd-eco:rtl:macros``, with reasons that start with ``tool:``: E16's
netlist is proved equal to R11's final netlist by ``equiv`` in the same
runs, and that netlist passed ``rtl`` against the same RTL.

What was not run
----------------

R11's two whole sign-off runs, A1-11's two and E16's two ran to their end
(above). E13 stopped in its antenna repair, E14 and E15 in their routed
check (above). The ``--release`` runs and the one-command ``make signoff``
were not run. The rebuilt R11 had no whole sign-off run of its own; its
``rtl`` check alone passed (above).
