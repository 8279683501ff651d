Run E4: B-stepping ECO on run R4's base
=======================================

Run E4 is the hold and transition ECO (``flow/eco.tcl`` of commit de8ad59,
unchanged up to 9bb884f) made by ``make signoff`` on run R4's final database,
whose base sign-off passed (``r4_route.rst``). Its parasitics are the base
sign-off's own extraction, run alone into the ECO's folder.

The ECO
-------

The stage's own lines::

    base: setup 0.212 ns, hold 0.012 ns, 0 hold endpoints failing, 2165 slew and 0 capacitance violations, 61 s
    transition repair: setup 0.208 ns, hold 0.012 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 84 s
    hold repair: setup 0.208 ns, hold 0.012 ns, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 87 s
    cells added 276, resized 1030, of which 516 moved in legalization, at most 15.9 um
    ripped up 59908 nets
    saved build/kutno_uwd-eco/6_final.odb in 3543 s

The 2,165 slew misses at the start are the B stepping's 1.0 ns limit on the
base. The repair, with its 20% margin, found 1,247 slew and 2 capacitance
misses on its own estimate, resized 1,030 cells and added 276 buffers; the
hold repair found nothing to do at 60 ps. Every signal net was then routed
again from its guide: 42,711 router markers in the first pass and none after
the seventeenth. Three antenna rounds followed: 26 nets and 94 diodes, 1 net
and 10 diodes, then none, each with its own detailed route to 0 markers.

The frozen-design comparison (``make eco-compare``,
``scripts/compare_frozen.py``) passed every item::

    pass  die and core unchanged
    pass  225 pins, 0 changed
    pass  7 macros, 0 moved
    pass  14627 flip-flops, latches and clock gates, 0 moved, resized or removed
    pass  clock trees: 911 nets, 909 cells, 14616 sinks; 0 nets, 0 cells and 0 sinks changed
    pass  0 cells removed
          380 cells added: 120 sky130_fd_sc_hd__buf_4, 104 sky130_fd_sc_hd__diode_2, 54 sky130_fd_sc_hd__buf_16, 47 sky130_fd_sc_hd__buf_6, 45 sky130_fd_sc_hd__buf_12, 7 sky130_fd_sc_hd__buf_8, 3 sky130_fd_sc_hd__buf_2
          1030 cells resized
    pass  516 of 67360 cells moved, 0.766% (at most 2.0%)
    pass  49 hold buffers, 490.5 um2 (0.0 um2 added by the ECO), 0.07% of 712240.6 um2 of standard cells (at most 8.0%)

``make handoff-eco`` built the B stepping's views. Its insertion table
differs from the A stepping's by at most 0.016 ns (``axi_clk`` at ss): the
ECO changed no clock-tree cell or connection, and the figures move with the
rerouted wires.

Sign-off
--------

The whole ``kutno_uwd-eco`` sign-off run of E4 was killed by the kernel's
out-of-memory killer 30 minutes in (its Python process held 20 GB), while
run R5's base sign-off and ECO ran beside it. By then ``lock``, ``frozen``,
``antenna``, ``bench``, ``lvs``, ``equiv``, ``crossings``, ``placement``,
``design``, ``size`` and ``structure`` had passed. E4 has no verdict; the
whole ECO sign-off is that of run E5.
