Run R3: third pass to routing
=============================

Run R3 rebuilt every stage from synthesis, with the flow of commit 54db983,
and carried the fixes that run R2 left open: the supply block pins cut with
the straps in the power-grid stage, a buffer at each long SRAM input net with
its diode on the short stub, clock center buffers placed in their own parts
of the band with a root for each pair (tree C13), slew and capacitance
repaired with margins at global route, clock nets named apart from their
cells, and the post-route repair's detailed route run in a process of its
own. The whole sign-off run was made on its final database.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other figures
   * - ``3_3_resize``
     - not timed
     - not timed
     - 172 SRAM outputs and 247 SRAM inputs buffered, 247 diodes; 67 slew and 9 capacitance misses repaired; 47% utilization
   * - ``3_4_place``
     - not timed
     - not timed
     - largest displacement 195 um (SRAM side-pin buffers, see below)
   * - ``4_1_cts`` (placement parasitics)
     - -2.22 before repair
     - -0.02
     - leaf target 3.291 ns; roots 0.818 / 0.752 ns and 0.718 / 0.590 ns (clk), 0.704 / 0.686 ns (axi_clk), arrival / slew at ss
   * - ``4_2_repair``
     - +0.12
     - +0.04
     - 37 slew and 6 capacitance misses repaired, 19 hold buffers, 48% utilization
   * - ``5_1_grt``
     - -0.32
     - +0.03
     - no overflow (met1 22.8%, met2 20.9%, met3 18.0%, met4 6.9%); 3,821,116 um; 290 slew and 3 capacitance misses repaired; 1 antenna net left
   * - ``5_2_route``
     - not timed
     - not timed
     - 0 router markers after 7 passes (36,941 in the first); 27 antenna nets, 101 diodes, 0 after one round; 45 minutes
   * - ``5_3_repair``, extracted, before repair
     - +0.17
     - 0.00
     - 8 misses: 7 pins at 1.56 ns on ``place7293``'s net to ``u_axil_regs.plan_wdata[6]`` (4 diodes on it), and that driver at 0.21 pF against 0.20

Post-route repair
-----------------

The repair stage resized one cell and added 8 hold buffers at
``u_delay_line`` registers, moving 27 cells by at most 8.7 um. Its first
route attempt stopped before routing, on DRT-1010 for 50 nets::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2269.87, 1364.99) end=(2270.1, 1361.7), layer met4 on net net471
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2366.47, 776.73) end=(2366.01, 777.07), layer met1 on net net7711

The 53 named wires lie on met1 to met4, 17 of them met4 stubs between an
SRAM pin and the first track outside the macro, the rest in the logic band;
each joins two points that differ in both x and y by less than a few microns.
The stage had extracted parasitics just before, and the extraction rewrites
the routed wires in the database (see the sign-off section below), so the
router read wires that it had not written. The second attempt, in a new
process with those 50 nets' wires destroyed, started with 37,219 markers, as
many as a route from nothing.

The second attempt routed clean in eight passes (37,219, 19,633, 18,151, 3,425,
647, 103, 51, 10, 0 markers), and three antenna rounds added 32 and then 1
diode, routing clean each time and ending with no antenna violation. On fresh
extraction the stage ended at +0.16 ns setup and +0.03 ns hold, with no slew
or capacitance miss, at 2,473,567 um2 of cells and macros (48%).

Two faults of this run's handling are recorded so that they are not repeated.
The stage's log lines above were read while it ran. An edit of a comment in
``flow/route_repair.tcl`` during the stage shifted the file under the running
OpenROAD, which reads its script as it goes, so the stage failed after its
routing process had saved ``5_3_repair``; nothing was left to run in it. The
Makefile had also gained the routing process's two scripts as inputs of the
stage after the run began, so the next make started the stage again. That
second start was stopped within a minute and the saved database kept, since
its inputs' content was the one it had been built with; the restart
overwrote the stage's log. Later, ``make eco-signoff`` started the resize
stage again, because commit a526d61 had changed it; that was stopped before
the stage wrote its database, and the ECO sign-off was then run by the
``signoff`` command directly. R3's build is therefore stale against later
commits, and a make target on it rebuilds from the resize stage.

Own checks on the final database
--------------------------------

``make handoff measure gate-checks`` ran on ``6_final``. The clock report
reads the hand-off SPEF of each corner (OpenRCX, the kit's maximum and minimum
rules) with the functional SDC, whose clock ports have a ``buf_4`` driver:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Starting utilization (floorplan check)
     - 44.1%
     - 44%
     - pass
   * - Routed utilization
     - 47.96% (704,733 um2 of cells, 1,710,292 um2 of macros)
     - none
     - recorded
   * - clk insertion at ss, all sinks
     - 3.034 ns (``u_hist0.u_macro/clk0``)
     - 3.5 ns
     - pass
   * - clk skew at ss, registers and SRAM clock pins
     - 0.750 ns (registers alone 2.284 to 2.827 ns, 0.542 ns)
     - 0.6 ns
     - **fail**
   * - axi_clk insertion and skew at ss
     - 2.431 ns, 0.167 ns
     - 3.5 ns, 0.6 ns
     - pass
   * - Gap between the clocks' mean arrivals at ss
     - 0.224 ns
     - 0.6 ns
     - pass
   * - clk and axi_clk at ff
     - 1.104 / 0.268 ns, 0.888 / 0.072 ns
     - none
     - recorded
   * - Hold buffers
     - 48 cells, 480.5 um2, 0.07% of cell area
     - 8%
     - pass
   * - Scan shift, every chain
     - 8 of 8 chains, 1819 or 1820 cells each, one lockup latch
     - all shift
     - pass
   * - Control outputs after reset (four-state run)
     - 9 of 9 known
     - all known
     - pass

The clk skew comes from the SRAM clock pins. The SRAM input buffering of the
resize stage also took the seven ``clk0`` pins, which are still ordinary
nets before the tree is built, so each macro is clocked through a ``buf_2``
behind its leaf buffer::

    0.381    8.564 v clk_leaf_245/X (sky130_fd_sc_hd__clkbuf_16)
    0.001    8.565 v sram_in_buffer8182/A (sky130_fd_sc_hd__buf_2)
    0.307    8.872 v sram_in_buffer8182/X (sky130_fd_sc_hd__buf_2)
    0.001    8.874 v u_hist0.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)

The extra stage costs 0.21 to 0.33 ns at ss, and puts ``u_hist0`` at
3.034 ns and ``u_hist3`` at 2.940 ns against the latest register at
2.827 ns. Commit a526d61 leaves the clock pins out of that buffering (a trial
of the stage on this run's database buffers 240 inputs instead of 247).
Taking each buffer's delay off its macro's arrival gives 2.28 to 2.75 ns,
within the registers' spread, for a skew of about 0.55 ns. That is an
estimate from this run's paths, since the leaf buffers then drive the pins
directly; the fix has not been through a flow run.

Sign-off
--------

``make full-signoff`` ran the whole sign-off on ``6_final`` and the GDS, with
``--record`` (``signoff.csv``). It ended with SIGNOFF FAIL, 20 checks passed::

    SIGNOFF FAIL kutno_uwd (not signed off): 20 passed; failed: rtl, grid, routing, antenna, ir, drc, lvs, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record

Of the ten failed checks, seven failed only on ``signoff/pending`` rows of runs
R1 and R2 under which nothing failed any more (the command fails such a row),
so rtl, grid, ir, lvs, antenna, clocks and electrical passed every real item.
The rows are removed. ``rebuilt`` found no feed-point file, since only the
placement checks of CI wrote it; written from this database, it equals the
committed power configuration, and ``make full-signoff`` now writes it first
(5e8b41c). ``routing`` and ``drc`` found the same real faults::

    fail rules/Min_Area/met3: 1102 in .../routing/violations.txt: _00427_ at 256.118 1041.420 um, ...
    fail rules/Metal_Spacing/met1: 2 in .../routing/violations.txt: net7664 at 1365.895 1010.648 um, ...
    fail rules/NS_Metal/met1: 1 in .../routing/violations.txt: net6296 at 1945.765 896.715 um
    fail rule/m3.6: 1102 of 'm3.6 : min. m3 area : 0.240um²' at (1455.08, 1237.94) in kutno_uwd, ...

The router's own last pass in ``5_3_repair`` reported no marker. Its check on
a window of 120 x 140 um around the first marker (``drt::check_drc`` on the
saved databases) found none on ``5_2_route`` and 7,163 on ``5_3_repair``
(4,000 shorts, 2,283 spacing, 878 minimum area, 2 minimum hole); the
sign-off check, which reads the wires back through a DEF, finds fewer. The
cause is the extraction. Read ``5_2_route``, run ``extract_parasitics`` with
the maximum rules, and the same window holds 6,915 markers::

    read_db build/kutno_uwd/5_2_route.odb
    extract_parasitics -ext_model_file .../rules.openrcx.sky130A.max.calibre
    drt::check_drc -box {200000 1000000 320000 1140000} ...
    MARKERS 6915

The extraction rewrites the routed wires in the database, and the repair
stage saved ``5_3_repair`` after its closing extraction. The same stage with
its route in its own process (commit c4f458b, run on R3's ``5_2_route`` in a
scratch folder) gave the same 1,105 sign-off routing markers, since it also
saved after extracting. The ECO of run E2, which reads parasitics from SPEF
and extracts nothing, routed clean (``e2_eco.rst``). Commit 9bb884f saves
the repair stage before its closing extraction, and copies ``5_2_route``
where nothing needs repair. The sign-off routing check of R3's
``5_2_route`` itself, which no extraction has touched, passes (next
section).

Checks of the databases on each side of the extraction
-------------------------------------------------------

``signoff run --only routing,antenna`` on copies of the stage databases,
each through a configuration that names the copy as ``files.odb``:

.. list-table::
   :header-rows: 1

   * - Database
     - ``routing``
     - ``antenna``
   * - R3's ``5_2_route``, never extracted
     - pass, 6 of 6 items
     - pass
   * - R3's ``5_2_route`` through the repair stage of commit c4f458b (route
       from the guides in the same process, saved after the closing
       extraction), in a scratch folder
     - fail: the same 1,102 met3 minimum-area, 2 met1 spacing and 1 met1
       NS_Metal markers
     - pass

The sign-off figures of this run are in the README's table. Its worst paths
of each mode and its worst IR points are in ``r3_signoff_excerpts.txt``.

What was not run
----------------

``make signoff`` was not run as one command from a clean checkout: the
stages were built by ``make gds``, and the sign-off, hand-off views, own
checks and ECO by their own targets, on one build. The fixes of commits
a526d61, 9bb884f and 5e8b41c have not been through a whole flow run.
