Mutants
=======

``signoff run signoff/kutno_uwd.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic. The first run, on the bench of
commit 60eba19, caught 24 of 30 (the bar is 26) and passed the control draw::

    FAIL  mutants      1 of 2 items passed, 840 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Two survivors got a better test, and the others were read in the RTL. The run
with the bench of commit 6ad0518 passed both draws. Its RTL was that of
0b992dd except the output queue's level counter, which changed while it ran,
so the CI run of the landing repeats it on the committed tree::

    PASS  mutants      2 of 2 items passed, 855 s
      all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
      survivors: 2, 13, 26 (all); 90, 91, 106 (control)

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Verdict
   * - 17
     - CORDIC zero flag stuck at 0 (vectoring of (0,0))
     - Caught by the schedule case, which now has a burst whose first 17 UW
       symbols are silent, so the first-half sum is exactly zero
   * - 20
     - A read in flight across a bank swap is not made stale
     - Caught by the ecc run, which swaps while the scrub corrects 256 single
       errors and checks SEC_COUNT exactly
   * - 2
     - Intake word index bit 7 inverted on a sequence fault
     - Equivalent. After a fault nothing is taken until a tag-0 sample, which
       re-aligns with the word index forced to 0 before any use
   * - 12 (first draw)
     - Early write block taken from the raw reset pin
     - Not observable at the ports. It only blocks a memory write at the
       first edge after ``rst_n`` falls, where a plan write answers SLVERR and
       may leave the old or the new word, and history or queue words written
       then are never read back. Redrawn once the synchronizer changed
   * - 13
     - History wrapper ``rvalid`` loses its reset
     - Not observable. It follows a cleared signal and is 0 one edge into the
       reset, while its reader is held in reset for at least three edges
   * - 26
     - Estimator tag compare for theta with bit 5 stuck at 1
     - Equivalent. The compare then also matches tag 8, which only rotations
       carry, and those are excluded by the same test
   * - 90 (control)
     - Output skid counter loses its reset
     - Not observable with a legal reset. ``desc_valid`` is low in reset, so
       the skid drains one entry an edge and is empty within three edges
   * - 91 (control)
     - Queue window read overlaps another
     - Not observable. Repeated reads of one queue word return the same data,
       and the only effect is delay on internal reads, which no port bound
       covers
   * - 106 (control)
     - Estimator read address bit 0 stuck at 1 in the load state
     - Equivalent. The address is written again when the job starts, before
       any history read

The check was then run on the committed tree of 6ad0518, RTL included, with
``--only lock,design,bench,mutants``::

    PASS  mutants      2 of 2 items passed, 853 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
      survivors: 2, 13 (all); 90, 91, 108 (control)

Mutant 26 was set aside by the tool's rule this time and redrawn. Control
survivor 108 is the same change as 106 of the earlier draw.

The verdicts of equivalence rest on reading the RTL. The tool proved none of
them. The test for mutant 20 depends on a swap landing in a cycle that returns
a scrub result, and only one of the three swept delays on bank 0 hits it now.
