Run E6: the ECO touch-up on run E5
==================================

Run E6 is the ECO touch-up (``flow/eco_touchup.tcl``, final form of commit
fa79b71) on run E5's routed ECO database, in R5's build. It was started by
``make eco eco-compare handoff-eco`` in R5's clone, fast-forwarded to that
commit; the ECO stage itself was not run again, since none of its inputs
had changed. Its parasitics are the sign-off's own extraction of E5's
database (``signoff run signoff/kutno_uwd-eco.toml --only parasitics -D
eco_dir=build/kutno_uwd-eco``).

The repair
----------

The stage's own lines::

    routed ECO: setup 0.935 ns, hold 0.017 ns, 15 pins over 1.0 ns, 0 capacitance violations, 38 s
    round 1: 135 pins on 15 nets within 10% of the limit
    repair: setup 0.935 ns, hold 0.017 ns, 0 pins over 1.0 ns, 0 capacitance violations, 47 s
    15 cells new, resized or moved; 62826 nets ripped up
    saved build/kutno_uwd-eco/final/6_final.odb in 2157 s

Read with the sign-off's extraction, the stage counts the same 15 pins over
1.0 ns as E5's sign-off. It marks every net but the 15 within 10% of the
limit dont-touch; the repair then resized 14 drivers and added one buffer,
and no pin was left within the margin, so one round sufficed.

Routing
-------

Three forms of the route were tried, in this order, each in a run of its
own that was stopped or failed:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - the 37 nets of the changed cells only, every other wire kept
     - stopped 40 s in on DRT-1231: ``u_axil_regs.cfg_pattern[6]``'s
       ``RESET_B`` had no access point among the kept wires
   * - the same, with every net of that cell ripped up too (43)
     - stalled at 323 markers: shorts between rerouted and kept nets, and
       spacing markers on the kept clock trunks (``clk_root_*``,
       ``clk_center_*``, ``axi_clk_root``); the antenna round then stopped on
       ODB-0373, a diode for the dont-touch ``clk_root_0_net``
   * - the same, with the 129 nets that the markers named ripped up too (151)
     - the same 323 markers in the next round; stopped
   * - every signal wire ripped up and routed again from the guides, of which
       only the changed nets' were new (fa79b71)
     - 42,009 markers in the first pass, 0 after the tenth; one antenna round
       (7 nets, 26 diodes), routed again to 0; no antenna net left

The frozen-design comparison (``make eco-compare``) passed every item::

    pass  die and core unchanged
    pass  225 pins, 0 changed
    pass  7 macros, 0 moved
    pass  14627 flip-flops, latches and clock gates, 0 moved, resized or removed
    pass  clock trees: 911 nets, 909 cells, 14616 sinks; 0 nets, 0 cells and 0 sinks changed
    pass  0 cells removed
    pass  521 of 67360 cells moved, 0.773% (at most 2.0%)
    pass  49 hold buffers, 490.5 um2 (0.0 um2 added by the ECO), 0.07% of 712353.2 um2 of standard cells (at most 8.0%)
    frozen design: pass cells_added 407 cells_resized 1044 cells_moved 521 moved_pct 0.773 hold_pct 0.07

Against E5, the touch-up added 27 cells (one buffer and 26 diodes) and
resized 14. ``make handoff-eco`` built the B stepping's views from E6.

Sign-off
--------

The whole ``kutno_uwd-eco`` sign-off run with ``--record`` and a
``--release`` run, side by side on R5's build (commit fa79b71)::

    SIGNOFF PASS kutno_uwd-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS kutno_uwd-eco: 31 passed; not applicable: rebuilt, levels, faults

The release run's ``record`` check compared its figures with
``signoff.csv``. ``signoff`` refuses ``--release`` and ``--record`` in one
run, so they are two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
     - E6
   * - pins over 1.0 ns at ss; worst data transition
     - 15; 1.053 ns
     - 0; 0.921 ns (``_74466_/B2``)
   * - setup, func ss / tt / ff (ns)
     - +0.935 / +3.409 / +4.547
     - +0.775 / +3.412 / +4.550
   * - hold with 60 ps, func ss / tt / ff (ns)
     - +0.140 / +0.051 / +0.017
     - +0.146 / +0.055 / +0.021
   * - power (estimate)
     - 141.96 mW
     - 141.97 mW
   * - cell area
     - 712,241 um2
     - 712,353 um2

``frozen`` (outline, pins, pin order, ports, clock tree, logic), ``equiv``
against the base's final netlist (6 of 6), ``rtl`` (7 of 7), ``routing``,
``drc``, ``lvs``, ``antenna``, ``clocks`` (119.0 ps worst clock-pin slew at
typical), ``ir`` (0.10% and 0.12%), ``bench``, ``gatesim`` and ``mutants``
passed. The full reroute moved the setup slack at ss by 0.16 ns, still met.

``e6_signoff_excerpts.txt`` holds the worst setup and hold paths of each
mode and the worst IR points of the ``--record`` run, written by
``scripts/signoff_excerpts.py``, and ``e6_routed.png`` shows E6's final
database (``scripts/layout_image.py``).
