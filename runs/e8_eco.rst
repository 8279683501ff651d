Run E8: the B stepping on run R7
================================

Run E8 is the B stepping's hold and transition ECO (``flow/eco.tcl``) and its
touch-up (``flow/eco_touchup.tcl``), both unchanged since release 1.0, on run
R7's final database (the A stepping with spare cells), in R7's build. The
ECO stage ran in the first session of Release 1.1; the touch-up started
there and was stopped by the session's end, and was run again whole in the
next session by ``make eco`` (the ECO stage itself was not rerun, since
none of its inputs had changed). Then ``make eco-compare``, ``make
handoff-eco`` and ``make eco-signoff`` (commit d4474ed with uncommitted A1
route edits, which no B stage reads).

The ECO stage
-------------

::

    base: setup 0.269 ns, hold -0.004 ns, 4 hold endpoints failing, 2103 slew and 0 capacitance violations, 130 s
    transition repair: setup 0.247 ns, hold -0.004 ns, 4 hold endpoints failing, 0 slew and 0 capacitance violations, 169 s
    hold repair: setup 0.247 ns, hold 0.010 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 175 s
    cells added 295, resized 1018, of which 502 moved in legalization, at most 21.0 um
    ripped up 60009 nets
    saved build/kutno_uwd-eco/6_final.odb in 7249 s

The touch-up
------------

::

    routed ECO: setup 1.122 ns, hold 0.009 ns, 3 pins over 1.0 ns, 0 capacitance violations, 92 s
    round 1: 169 pins on 16 nets within 10% of the limit
    round 2: 6 pins on 1 nets within 10% of the limit
    round 3: 6 pins on 1 nets within 10% of the limit
    repair: setup 1.122 ns, hold 0.009 ns, 0 pins over 1.0 ns, 0 capacitance violations, 118 s
    15 cells new, resized or moved; 62942 nets ripped up
    saved build/kutno_uwd-eco/final/6_final.odb in 5847 s

Rounds 2 and 3 found the same 6 pins of one net within 10% of the limit and
changed nothing more; the stage then routed every net again from its guides,
as in release 1.0. It took 98 minutes on a machine that was also running
the A1 route and a CI rehearsal, against 36 minutes for E6.

Frozen-design comparison
------------------------

``make eco-compare`` against R7::

    pass  die and core unchanged
    pass  225 pins, 0 changed
    pass  7 macros, 0 moved
    pass  14753 flip-flops, latches and clock gates, 0 moved, resized or removed
    pass  clock trees: 933 nets, 931 cells, 14740 sinks; 0 nets, 0 cells and 0 sinks changed
    pass  0 cells removed
          444 cells added: 148 sky130_fd_sc_hd__diode_2, 128 sky130_fd_sc_hd__buf_4, 52 sky130_fd_sc_hd__buf_16, 47 sky130_fd_sc_hd__buf_6, 47 sky130_fd_sc_hd__buf_12, 10 sky130_fd_sc_hd__buf_8, 7 sky130_fd_sc_hd__dlygate4sd3_1, 5 sky130_fd_sc_hd__buf_2
          1032 cells resized
    pass  507 of 68395 cells moved, 0.741% (at most 2.0%)
    pass  46 hold buffers, 460.4 um2 (70.1 um2 added by the ECO), 0.06% of 722400.3 um2 of standard cells (at most 8.0%)
    frozen design: pass cells_added 444 cells_resized 1032 cells_moved 507 moved_pct 0.741 hold_pct 0.06

R7's 990 spare cells stand in E8 with the same masters and places, and no
spare output drives a load there (read from both final databases by a
one-off odb script, not kept).

Sign-off
--------

``make eco-signoff`` (the whole ``kutno_uwd-eco`` run with ``--record``)::

    SIGNOFF PASS kutno_uwd-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.130 / +3.419 / +4.552 ns and hold +0.279 / +0.057 / +0.013 ns
(func, ss / tt / ff, hold with the B stepping's 60 ps uncertainty); worst
data transition 0.953 ns at ss against 1.0 ns (``_74156_/A2``); clock-pin
slew 117.5 ps at typical; power 142.7 mW (estimate); mutants 28 of 30 and
19 of 20; ``frozen`` 6 of 6 against R7. The worst paths and IR points are
in ``e8_signoff_excerpts.txt`` (``scripts/signoff_excerpts.py``). The
tightest figure is hold at ff, +0.013 ns on the delay line
(``stage[304][9]`` to ``stage[311][4]`` through its scan input), tighter
than E7's +0.021 ns.

``make handoff-eco`` wrote the B stepping's views; its SDC check read
func +1.130 / +0.279 ns and shift +22.795 / +0.279 ns at ss in plain
OpenSTA, and its insertion table gives clk 2.405 ns mean (2.117 to 2.607)
over 13,879 registers and axi_clk 2.239 ns (2.054 to 2.304) at ss.
