Run R10: the first layout of the mended RTL
===========================================

Run R10 is ``make place``, then ``make gds`` and ``make handoff``, in the
working checkout on a new machine with an empty build folder. Its RTL is
that of 8ce4fc3 (4585285 later drops two alias names in the intake, proved
equivalent by Yosys), and its flow files are those of
93a03c0 and later (the clock-tree script's stage-order proc removed, runs
C14 to C16). Nothing of R9's build was left on this machine.

What changed in the RTL
-----------------------

Three faults were found after run R9. Each has a bench case that failed on
the RTL before its mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Mend
     - Bench case, and its failure before the mend
   * - A detection owed at a realignment was estimated from history that the
       new alignment had written again, because the intake restarted the word
       index at 0, and reported as estimated, because its age came from
       ``sym_free``.
     - The word index runs on across a realignment and steps past a word
       that a broken odd round has written. The estimator counts ages in
       history words. ``sym_free`` had no reader left and is removed.
     - ``realign_history`` in the ``sequence`` run: descriptor 1, carrier 1,
       freq 0xdf9d where 0xe105 is expected, status 0.
   * - Two detections owed at a realignment took each other's records,
       because records went to detections in arrival order and the new
       alignment completes carrier 0's first.
     - Each record carries its carrier and goes to the one detection of that
       carrier still waiting for a record. A record that a realignment cuts
       short is sent at once, marked cut, and gives P = m and status 2.
     - ``realign_order`` in the ``sequence`` run: carrier 5's descriptor with
       sequence 3 and carrier 0's with 5, both status 0, where 5 and 3 with
       status 2 are expected.
   * - A crossing accepted in the last cycles before a strobe found its
       window cleared, because the plan gate cleared its slots one edge after
       the strobe while the sample was still in the pipeline.
     - The slots are kept to the end of the sixth cycle after the strobe,
       when every sample of the old superframe has been asked, and cleared
       then. No slot is loaded before that.
     - The ``commit`` run's strobe rounds: no flag for k = 1 to 6 cycles
       before the strobe, 18 flags where 24 are expected.

The plan, the interface and the integration notes say what the mended design
does (Intake and time base, Peak capture, Status, Windows and traversal;
Burst descriptors; software rule 5).

Tests on the mended RTL
-----------------------

``make function`` at 8ce4fc3: ``lock`` 2 of 2, ``design`` 14 of 14, ``bench``
16 of 16, ``coverage`` 3 of 3 (99.866% of lines, 99.387% of branches),
``mutants`` 2 of 2 (27 of 30, 19 of 20). Its survivors were 2, 13, 25 and 108.
Survivor 2, bit 7 of the new word index flipped at a sequence error, is no
longer equivalent now that the index runs on. It got the case ``realign_late``
(329b5be), which a run on hand-mutated RTL shows failing
(``runs/mutants.rst``), and its formal proof was retired.
``make mutant-proofs`` at 4afd61a passes 8 of 8. The QUEUE_PEAK copy's
bench, ``signoff run signoff/kutno_uwd-a1.toml --only design,bench``, passed
16 of 16 on the patch of bef6b4c.

Layout
------

The stages ran on this machine's 15 cores beside the bench and mutant runs
of the mended RTL, so their times are longer than R9's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own)
   * - synthesis
     - about 12 min
     - 58,933 cells, 2,260,821 um2 (R9's RTL: 59,377)
   * - global placement
     - 2,295 s
     - 44% utilization at the floorplan
   * - clock trees and repair
     - 635 s and 81 s
     - every gate clustered by place (``u_line_gate``: 57 copies, 226 leaf
       buffers); 11 hold buffers; setup +0.52 ns, hold +0.04 ns
   * - global route with antenna repair
     - 1,231 s
     - 0 overflow on every layer; setup +0.32 ns, hold +0.04 ns; the
       detailed-route database holds 6,066 diodes outside the spare
       clusters (counted on a copy of it during R11)
   * - detailed route with antenna rounds
     - 6,199 s
     - 37,576 violations after the first pass, 0 at the end; 0 antenna nets;
       523,676 vias; 48% utilization

The repair stage (``flow/route_repair.tcl``) then extracted the routed
design and found 8 misses::

    == routed, extracted
    worst slack max 0.81
    worst slack min -0.04
    _79594_/A                               1.50    1.51   -0.01 (VIOLATED)
    place7245/X                             0.20    0.20   -0.00 (VIOLATED)
    8 misses on extracted parasitics
    [INFO RSZ-0046] Found 25 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.041 |  -0.041 | u_intake.expected_tag[3]$_DFFE_PN0P_/RESET_B
        final |       1 |       7 |            0 |    +0.0% |   0.044 |   0.000 | u_delay_line.stage[269][8]$_DFF_P_/SCD
    13 cells new, resized or moved; 62202 nets ripped up

It resized one cell and added seven hold buffers, which sends every signal
net through detailed routing again, as in R6 and R7. That route was still
running when this record was written, so R10 has no final database, GDS,
hand-off views or own checks yet. ``r10_routed.png`` shows the detailed
route's database (``5_2_route``), before the repair.

Floorplan check
---------------

``make checks`` on R10's placement, run at the end of the session, failed
the floorplan check::

    FAIL  H2 keep-out clear (1 cells, e.g. wire8322)
    FAIL  P0 keep-out clear (1 cells, e.g. place3998)
    floorplan check: 2 failures

Both cells are repair buffers (a ``buf_16`` at y = 19.0 um under ``u_hist2``
and a ``buf_2`` at y = 1797.9 um above ``u_plan0``) that the legalizer put in
the tie-off margins, which are soft blockages and so invisible to it. The
detailed placement now covers each margin with a hard blockage while it
legalizes; the margins' taps and decaps are LOCKED and their tie cells FIRM,
so they stay. With that, the placement stage alone run again on R10's
database gives ``floorplan check: 0 failures`` (maximum displacement
238 um), ``make report`` gives clk WNS +1.038 ns at ss with placement
parasitics, and ``signoff run --early`` on it passes 5 of 5. R10's later stages were built on the placement before this change,
so the next layout starts again from the placement.

What was not run
----------------

No whole sign-off ran on R10. The B stepping's ECO and touch-up and the A1
stepping's mapping and route were not run on it, nor their sign-offs, nor
``make eco-measure``. ``make signoff``, the one command for all three
revisions, was not run.
