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

The check was then run on the committed tree of 6ad0518, RTL included, with
``--only lock,design,bench,mutants``::

    PASS  mutants      2 of 2 items passed, 853 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
      survivors: 2, 13 (all); 90, 91, 108 (control)

Mutant 26 was set aside by the tool's rule this time and redrawn. Control
survivor 108 is the same change as 106 of the earlier draw. A run of the same
check on the frozen RTL and the current bench gives the same figures and the
same five survivors (2140 s with ``-j 2``).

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
     - Proved equivalent, in two parts (see below)
   * - 12 (first draw)
     - Early write block taken from the raw reset pin
     - Not observable at the ports. It only blocks a memory write at the
       first edge after ``rst_n`` falls, where a plan write answers SLVERR and
       may leave the old or the new word, and history or queue words written
       then are never read back. Redrawn once the synchronizer changed
   * - 13
     - History wrapper ``rvalid`` of ``u_hist2`` loses its reset
     - Proved equivalent
   * - 26
     - Estimator tag compare for theta with bit 5 stuck at 1
     - Proved equivalent, in two parts joined by an argument (see below).
       The compare then also matches tag 8, which only rotations carry, and
       those are excluded by the same test
   * - 90 (control)
     - Output skid counter loses its reset
     - Not equivalent. After a core reset that finds the skid buffer
       occupied, ``desc_data`` changes while ``desc_valid`` is low
   * - 91 (control)
     - Queue window read overlaps another
     - Not equivalent. The queue macro performs repeated reads for one
       window access
   * - 106 / 108 (control)
     - Estimator read address bit 0 stuck at 1 in the load state
     - Proved equivalent

Proofs of the survivors
-----------------------

``scripts/mutants/prove_equivalent.py`` replaces the arguments with formal
checks. For each entry of ``scripts/mutants/mutants.toml`` it copies
``rtl/``, applies the tool's mutation as a source edit, and compares the
mutant with the original using Yosys (``read_slang``) and ABC. Run it from the
project's root, with a work folder of your own::

    python3 scripts/mutants/prove_equivalent.py --work /tmp/mutant_proofs -j 2

A line reads PASS when the verdict is the one recorded in the list, and the
script exits with 1 on any other verdict, a proof that runs out of time
included. The list also holds a visible change (``108-visible``), so every
run shows the check finding a difference, and a failing variant of the lemma
for mutant 26 (``26-tags-visible``). Given a list that records mutant 90
and that change as equivalent, the script prints FAIL for both and exits
with 1.

The tool mutates the netlist that Yosys reads from the RTL, and names the
source line, the cell and the pin in ``mutants/mutants.csv``. Each edit in
the list makes the same change in the source. A stuck or inverted bit on
pin B of a branch's mux becomes an assignment in that branch (for mutant 2,
``word_q[7] <= ~word_q[7]`` where the fault branch holds ``word_q``). A
register that is never reset moves to a process without reset, because the
tool ties its reset input inactive. Mutant 13 sits in one of the four history
wrappers, so its edit goes into a renamed copy of the wrapper that only
``u_hist2`` instantiates.

The check works on this model:

* Both copies start from zeros, as in the tool's own proof. Both resets are
  asserted for three cycles at power-up. Later resets of either domain come
  in any cycle and last at least three cycles, as the interface requires.
  ``test_mode`` and ``scan_en`` are 0, and ``axi_clk`` rises on every other
  ``clk`` edge.
* Each SRAM macro is cut out. Its read data is a free value shared by both
  copies, and its select, write enable, and, while selected, its address and
  data are compared.
* A proof keeps the units named in its entry. Every other unit is replaced
  by free inputs, and its inputs are compared. This only adds
  behaviour, so a proof of equivalence holds for the whole block, while a
  difference found this way is read in its trace.
* Registers that the mutated signal cannot reach are matched by name and
  proved equal by induction. ABC then searches 30 cycles for a difference and
  otherwise proves the remaining outputs with latch correspondence and PDR.

Mutant 2 is proved in two parts. The first keeps the intake, product,
correlator, threshold and history wrappers, and compares the estimator's
``flag_word`` input only while ``flag_valid`` is high, because the flipped
bit lives only in samples that are not accepted. The second shows on the
original RTL, with one extra input for the free value, that the estimator and
the history wrappers give the same outputs when ``flag_word`` is replaced by
that value whenever ``flag_valid`` is low. Together they cover every path of the mutated bit.

Mutant 26 is also proved with a lemma, which keeps only the estimator. The
mutated compare matches tag 40 and tag 8, and it is evaluated only while
``cordic_out_valid`` is high and ``cordic_out_rotate`` is low. Lemma
``26-tags`` adds to both copies a register ``tag_fault``, loaded with
``cordic_out_valid && !cordic_out_rotate && (cordic_out_tag == 6'd8)``, and
brings it out on ``scan_out[0]``, which the RTL ties low. The mutant copy loads
``1'b0`` instead, so the copies are equal exactly when the RTL never delivers
a valid vectoring result with tag 8. The flag is a register rather than a
wire, because a wire tied to a constant loses its fan-out at elaboration, and
``scan_out`` would then be matched by name and fail the merge. PDR proves the
lemma with an invariant of 19 clauses. The estimator loads the CORDIC with
rotate low only for tag 40 or tags 41 to 43, and the tags travel with valid
and rotate through the 16 stages.

Entry 26 then adds the guard ``cordic_out_tag != 6'd8`` to the theta compare
in both copies, and applies the stuck bit on top in the mutant. The tool
proves the guarded copies equal. In the original the guard changes nothing,
because tag 40 is not 8. The step from the guarded mutant to the mutant
itself is an argument and not a tool result. The guard alters the mutant only
in a cycle with a valid vectoring result of tag 8, which the lemma shows the
RTL never has. From any state of the RTL the mutant therefore takes the same
step as the guarded mutant, and so as the RTL, and by induction from the
common start it never leaves the states of the RTL.

Entry ``26-tags-visible`` is the lemma with tag 40, which every job that is
not skipped vectors, and it must come out different. It shows in every run
that the flag reaches a compared output, because a flag that reached none
would pass as "no output is reached", and ``108-visible`` does not use that
path.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Entry
     - Units kept
     - Result
     - Evidence
   * - 2
     - intake, product, correlator, threshold, history wrappers
     - equivalent
     - PDR invariant of 1039 clauses over 1383 latches, 34 s
   * - 2-estimator
     - estimator, history wrappers
     - equivalent
     - latch correspondence merges every register, and the remaining
       combinational check holds
   * - 13
     - estimator, history wrappers
     - equivalent
     - as for 2-estimator
   * - 26
     - estimator
     - equivalent, with the guard in both copies
     - latch correspondence merges every register, and the remaining
       combinational check holds. BMC finds no difference in the 29 or 30
       cycles that it reaches in 90 s
   * - 26-tags
     - estimator
     - equivalent
     - PDR invariant of 19 clauses over 605 latches, 0.1 s
   * - 108
     - estimator, history wrappers
     - equivalent
     - PDR invariant of 90 clauses over 931 latches
   * - 90
     - output queue and its wrapper, estimator
     - different
     - ``desc_data`` differs in cycle 25 while ``desc_valid`` is low in
       both copies
   * - 91
     - output queue and its wrapper, estimator, registers
     - different
     - the queue macro is selected in cycle 18 where the original leaves it
       idle
   * - 108-visible
     - estimator, history wrappers
     - different
     - the address of ``u_hist0`` differs in cycle 15
   * - 26-tags-visible
     - estimator
     - different
     - ``scan_out`` differs in cycle 34, found by PDR because BMC stops at
       30 cycles

The whole list takes 305 s with ``-j 2``, against about 5 minutes before
entry 26 and about 30 minutes with its first version. Its output, one line
per entry::

    python3 scripts/mutants/prove_equivalent.py --work /var/cache/kutno/mutant26c -j 2

    PASS  mutant 2            equivalent (expected equivalent): PDR found an inductive invariant
    PASS  mutant 2-estimator  equivalent (expected equivalent): register correspondence left a combinational check, which holds
    PASS  mutant 13           equivalent (expected equivalent): register correspondence left a combinational check, which holds
    PASS  mutant 26           equivalent (expected equivalent): register correspondence left a combinational check, which holds
    PASS  mutant 26-tags      equivalent (expected equivalent): PDR found an inductive invariant
    PASS  mutant 90           different  (expected different): desc_data differs in cycle 25
    PASS  mutant 91           different  (expected different): dut.u_outq.u_macro.u_port.active differs in cycle 18
    PASS  mutant 108          equivalent (expected equivalent): PDR found an inductive invariant
    PASS  mutant 108-visible  different  (expected different): dut.u_hist0.u_macro.u_port.addr differs in cycle 15
    PASS  mutant 26-tags-visible different  (expected different): scan_out differs in cycle 34
    10 passed, 0 failed

Entry 26 was added once the tool drew that mutant again. Its first version
replaced ``cordic_out_tag`` by ``{1'b1, cordic_out_tag[4:0]}`` in the theta
compare that sets ``theta_valid``, and nowhere else, and compared the copies
directly. It was run alone with the visible change, in 25 minutes with
``-j 2``::

    python3 scripts/mutants/prove_equivalent.py --work /var/cache/kutno/mutant26 --only 26 108-visible -j 2

    [26] 1251 wires reached from dut.u_estimator.theta_valid
    [26] abc bmc after 90 s
    [26] abc pdr after 1404 s

    FAIL  mutant 26           undecided  (expected equivalent): the prover reached its limit
    PASS  mutant 108-visible  different  (expected different): dut.u_hist0.u_macro.u_port.addr differs in cycle 15
    1 passed, 1 failed

ABC's own lines for the PDR step::

    /var/cache/kutno/mutant26/26/proof: i/o = 2290/   23  lat = 6653  and =  63962  lev = 36
    Reached timeout (1200 seconds) in frame 9.
    Property UNDECIDED.  Time =  1200.08 sec

Because ``theta_valid`` gates every rotation, 1251 wires of the estimator lay
in its reach and were not matched by name, so PDR had to find the tag
invariant along the CORDIC across both copies at once. The split moves that
invariant into the lemma, where every register except the flag is matched by
name. The three entries were then run alone::

    python3 scripts/mutants/prove_equivalent.py --work /var/cache/kutno/mutant26b --only 26 26-tags 26-tags-visible -j 2

    [26-tags] 4 wires reached from dut.u_estimator.tag_fault
    [26-tags] abc pdr after 1 s
    [26] 1133 wires reached from dut.u_estimator.theta_valid
    [26] abc bmc after 88 s
    [26] abc pdr after 2 s
    [26] abc cec after 2 s

    PASS  mutant 26           equivalent (expected equivalent): register correspondence left a combinational check, which holds
    PASS  mutant 26-tags      equivalent (expected equivalent): PDR found an inductive invariant
    PASS  mutant 26-tags-visible different  (expected different): scan_out differs in cycle 34
    3 passed, 0 failed

This run took 118 s. Entry 26 spends most of it in BMC, and each lemma
entry takes about 20 s. Entry 26 with the history wrappers kept gave the same
verdict in the same time, so all three entries keep only the estimator, and
the history read data becomes a free input as well.

ABC's lines for the lemma and for entry 26 in the run of the whole list::

    /var/cache/kutno/mutant26c/26-tags/proof: i/o = 2294/    1  lat =  605  and =   2990  lev = 17
    Verification of invariant with 19 clauses was successful.  Time =     0.00 sec
    Property proved.  Time =     0.08 sec

    /var/cache/kutno/mutant26c/26/proof: i/o = 2294/   11  lat =    0  and =      0  lev =  0
    The network has no latches. Running CEC.
    UNSATISFIABLE  Time =     0.01 sec

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Survivor
     - Before
     - After
   * - 2, 13, 108
     - argued equivalent
     - proved equivalent
   * - 90, 91
     - argued unobservable
     - shown not equivalent, still survivors
   * - 26
     - argued equivalent
     - proved equivalent, with a lemma and an argument

The sign-off check does not read these proofs, so every survivor it draws
stays in its list. Mutant 26 is among them again in the all draw.

Open weaknesses
---------------

* Mutant 90 is not equivalent and no test from the specification can catch
  it. The interface defines ``desc_data`` only while ``desc_valid`` is high,
  and the mutant differs only while it is low. A proof that compares
  ``desc_data`` only while ``desc_valid`` is high was not completed: with the
  estimator replaced by free inputs it reports a difference that needs a push
  during reset, which the estimator never makes, and with the estimator kept
  PDR was still undecided after 814 s when it was stopped.
* Mutant 91 is not equivalent at the queue macro. The mutant repeats a window
  read while the first is in flight, although the interface has the ``clk``
  side perform a window access once. At the ports this can delay the read-out
  by a few cycles, or return a word written by a descriptor after the first
  read, and neither is bounded by the specification, so no test catches it.
  Whether the ports can differ was not decided. A run that compared only the
  block's ports, with the estimator also replaced, found ``s_axil_rdata``
  different in cycle 44, but the macro's read data is free there, so the
  difference may come from the free data alone.
* The proof of mutant 26 ends in an argument, as that of mutant 2 does.
  The tool proves the lemma and the guarded copies, but not the step from
  the guarded mutant to the mutant itself, which is the induction over
  cycles given above.
* The difference of ``26-tags-visible`` lies beyond the 30 cycles of BMC
  and is found by PDR. If a change to the estimator made jobs start later,
  PDR would still report it, but within the 1200 s limit only.
* The proofs cover a start from zeros followed by a reset. Registers without
  reset that power up with other values are not covered, as in the tool.
* The test for mutant 20 depends on a swap landing in a cycle that returns a
  scrub result, and only one of the three swept delays on bank 0 hits it now.
