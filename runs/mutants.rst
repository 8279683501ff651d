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

Mutants 90 and 91 then got tests of their own (see below). With that bench
and unchanged RTL, ``--only coverage,mutants -j 6`` caught both, and only the
three survivors that were then proved equivalent remained::

    PASS  coverage     3 of 3 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 826 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
      survivors: 2, 13 (all); 108 (control)

Coverage reached 99.865 % of lines and 99.398 % of branches in that run.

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
     - Not equivalent, because the word index runs on across a
       re-alignment. Caught by the realign_late case of the sequence run
       (see below)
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
       occupied, ``desc_data`` changes while ``desc_valid`` is low. Caught
       by the reset_first run, whose mid-traffic core reset now meets three
       queued descriptors, and by the bench's check that ``desc_data`` holds
       while ``desc_valid`` is low
   * - 91 (control)
     - Queue window read overlaps another
     - Not equivalent. The queue macro performs repeated reads for one
       window access. Caught by the reset_first and events runs, which count
       the queue macro's reads for one window read of an idle queue
   * - 106 / 108 (control)
     - Estimator read address bit 0 stuck at 1 in the load state
     - Proved equivalent

Mutant 2 and the running word index
-----------------------------------

The intake keeps the history word index j running across a re-alignment, and
at a sequence error it steps past a word that a broken odd round has written.
The survivor list of the tool's run on that RTL reads::

    survivor 2 (all): rtl/uwd_intake.sv:140: bit 7 of 'word_q + {15'd0, phase_q}' inverted in 'end else if (sequence_fault) begin', in the logic of u_intake.word_q (Yosys's $mux, pin B, bit 7 of 16)

The estimator takes the age of a waiting UW as the word index of the newest
accepted sample minus that of the flagged one, and gives status 2 above
D-40 = 216 words. With bit 7 of the new index inverted, the age of a
detection owed at the error grows by 128 words, or, when bit 7 of j was set,
goes negative and wraps to a large unsigned value. The mutant was proved
equivalent while a re-alignment still restarted j at 0.

The realign_history case flags at word 32 and re-aligns at word 34 while
carrier 1 waits, so the mutant only raises that age to 130 and the detection
is still estimated. The
realign_late case sets up the same wait with the UWs of carriers 0 and 1
starting 130 symbols after alignment. Both flag at word 162, and the intake
re-aligns at word 164, where the mutant moves the index to 36 and carrier 1
gets status 2. The reference model gives both detections status 0, and the
sequence run replays the case after realign_order.

The mutant was made by hand in a copy of ``rtl/`` (the new ``word_q``
XOR ``16'h0080`` in the sequence-fault branch), and the bench was built with
Verilator at ``-O0``. The sequence run (``+test=sequence +seed=3``) on that
copy ends in::

    ERROR cycle 44893: descriptor 1 is carrier 1 status 2 symbol 162 phase 1 frac 0 freq 0000 phase 0000 seq 0 (18028a0000000000)
      expected carrier 1 status 0 symbol 162 phase 1 frac -12 freq 0ef6 phase 83d2 seq 0 (10028ba077b41e90)
    BENCH FAIL (1 errors)

The sequence, realign_history and realign_order cases pass on the mutant in
that run. The same build on the unmutated RTL ends in BENCH PASS, and so do
all twelve runs of ``signoff run signoff/kutno_uwd.toml --only design,bench
-j 2``::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 2339 s

The tool's own mutant run on this bench and the RTL of 4585285,
``signoff run signoff/kutno_uwd.toml --only mutants -j 4``, caught it in the
sequence run (``mutants.csv``: ``2,all,caught,"test=sequence,seed=3"``)::

    PASS  mutants      2 of 2 items passed, 2658 s
      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
      note: all: set aside by rule, without proof, and redrawn: 25
      note: survivor 13 (all): rtl/uwd_sram_512x32.sv:40: u_hist2.rvalid is never reset
      note: survivor 108 (control): rtl/uwd_estimator.sv:633: u_estimator.read_addr[0] stuck at 1

The survivors are 13 and 108, both with proofs in the list below; 25, the
entry that the list keeps as 26, was set aside by the tool's rule in this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sequence run on the hand-mutated RTL
     - Before
     - After
   * - Cases that fail
     - none (sequence, realign_history and realign_order pass)
     - realign_late, 1 error
   * - Mutant 2
     - survivor
     - caught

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
pin B of a branch's mux becomes an assignment in that branch (for mutant 108,
``read_addr[0] <= 1'b1`` in the load state). A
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

Mutant 26 is proved with a lemma, which keeps only the estimator. The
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
   * - 13
     - estimator, history wrappers
     - equivalent
     - latch correspondence merges every register, and the remaining
       combinational check holds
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

The whole list, which then also held entries 2 and 2-estimator for the proof
of mutant 2, took 305 s with ``-j 2``, against about 5 minutes before entry
26 and about 30 minutes with its first version. Its output, one line per
entry::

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
   * - 13, 108
     - argued equivalent
     - proved equivalent
   * - 2
     - argued equivalent
     - proved equivalent, and no longer equivalent since the word index
       runs on across a re-alignment
   * - 90, 91
     - argued unobservable
     - shown not equivalent, still survivors
   * - 26
     - argued equivalent
     - proved equivalent, with a lemma and an argument

The sign-off check does not read these proofs, so every survivor it draws
stays in its list. Mutant 26 is among them again in the all draw, where it
is now numbered 25, while 13 and 108 keep their numbers::

    survivor 25 (all): rtl/uwd_estimator.sv:821: u_estimator.cordic_out_tag[5] stuck at 1 in 'cordic_out_tag == TAG_THETA'

The entries of ``scripts/mutants/mutants.toml`` still carry the earlier
numbers.

Tests for mutants 90 and 91
---------------------------

Neither mutant breaks the valid/ready or the AXI protocol at the ports, so
each got a check of a further rule of the interface document.

Mutant 90 drains the skid buffer into ``desc_data`` while the core reset
holds ``desc_valid`` low. The queue loads ``desc_data`` only at an edge after
which ``desc_valid`` is high, and the interface document now states that
``desc_data`` holds while ``desc_valid`` is low (Burst descriptors). The
bench checks this at every falling edge of ``clk``. It skips the first three
rising edges with ``rst_n`` low, because the reset takes effect just after
the third and may follow a load at that edge, and it judges nothing before
the first reset has acted, because gate-level runs start from random state.
The mid-traffic core reset of the reset_first run now stalls the lanes
(``desc_ready`` low) and reads QUEUE_LEVEL until three descriptors are queued
while a later flag is still outstanding. The output register and both skid
entries are then full when the reset is asserted. After the release the run
also checks that ``desc_data`` still shows the descriptor from before the
reset.

Mutant 91 issues the queue macro read in every cycle until ``outq_ack``
rises, four reads for one window access. At the ports this only delays the
read-out or returns a word written after the first read, and the
specification bounds neither, so the check is made at the macro. The window
access timing of the interface document has the ``clk`` side perform a window
access once. The model of the 256x32 macro in ``tb/models`` counts the port 0
reads of the instance whose name contains ``outq``, in the package
``sram_activity``. The RTL, the synthesized and final netlists and the tool's
mutated netlists all use that model, and only the form of the instance name
differs (``u_outq.u_macro``, ``\u_u_outq.u_macro``). The bench task
``queue_read_once`` makes one AXI read of a queue word, waits 8 cycles and
expects exactly one more read. It is used only where no descriptor waits
behind the output register, because the read-out then issues no reads: the
queue reads with slow responses in the events run, and the read of queue word
0 in the reset_first run, where the lanes hold ``desc_ready`` high.

Each mutant was reproduced with the tool's command file from the release run
of this RTL on run R5's build (``mutants/runs/90.log.cmd`` and ``91.log.cmd``
under ``build/signoff/release_kutno_uwd/``). The bench was
rebuilt with the same Verilator command (``bench0/build.log.cmd``, with the
tool's ``mutated.v``), pointed at the new bench and an output folder of its
own, and each command was repeated for three runs, with ``+signoff_mutant``
and without it::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 \
        /var/cache/kutno/mut5/mutbench/bench.sh +verilator+seed+1 +verilator+rand+reset+1 \
        +test=reset_first +period_ns=12.5 +signoff_mutant=90

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Run
     - No mutant
     - Mutant 90
     - Mutant 91
   * - ``test=workload,seed=1``
     - PASS
     - PASS
     - PASS
   * - ``test=events,seed=5``
     - PASS
     - PASS
     - FAIL, 2 errors
   * - ``test=reset_first``
     - PASS
     - FAIL, 2 errors
     - FAIL, 1 error

The lines of the failing runs::

    ERROR cycle 5511: desc_data changed from 5001b7b11be57c60 to 3001ca67adb8ff20 with desc_valid low (rst_n low for 4 edges)
    ERROR cycle 5551: desc_valid 0 and desc_data 3001ca67adb8ff20 after the core reset, held 5001b7b11be57c60 before it
    ERROR cycle 5801: queue read with a slow response: the read of 800 made 4 reads of the queue macro, expected 1
    ERROR cycle 13881: queue word 0: the read of 800 made 4 reads of the queue macro, expected 1

The sign-off check's own runs of the two mutants end in the same lines, both
in the reset_first run. The ``--release`` runs of Release 1.0 (commit 1274ebd,
``r6_release.rst``) drew the same mutants and caught 90 and 91 there too: 28
of 30 and 19 of 20 for each revision. On the unmutated design, ``--only design,bench -j 6``
passed all 12 runs in 5.0 s of simulation together, and ``--only gatesim -j 6``
passed all 24 items, on the synthesized and the final netlist of
``build/``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 671 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Control draw
     - Before
     - After
   * - Caught
     - 17 of 20
     - 19 of 20
   * - Survivors
     - 90, 91, 108
     - 108

Open weaknesses
---------------

* Mutant 90 was listed here as beyond any test, because the interface
  defined ``desc_data`` only while ``desc_valid`` was high. The interface now
  states that it holds while ``desc_valid`` is low, and the bench checks
  that. The check skips the first three rising edges of every core reset, so
  a change in those edges goes unseen. A proof that compares ``desc_data``
  only while ``desc_valid`` is high was not completed: with the estimator
  replaced by free inputs it reports a difference that needs a push during
  reset, which the estimator never makes, and with the estimator kept PDR was
  still undecided after 814 s when it was stopped.
* Mutant 91 was listed here as beyond any test at the ports, and that still
  holds. Whether the ports can differ was not decided. A run that compared
  only the block's ports, with the estimator also replaced, found
  ``s_axil_rdata`` different in cycle 44, but the macro's read data is free
  there, so the difference may come from the free data alone. The test counts
  reads at the macro through the SRAM model, so it depends on that model and
  on an instance name that contains ``outq``. A netlist that named the
  instance otherwise would count no reads and fail the runs rather than pass
  them.
* The proof of mutant 26 ends in an argument. The tool proves the lemma and the guarded copies, but not the step from
  the guarded mutant to the mutant itself, which is the induction over
  cycles given above.
* The difference of ``26-tags-visible`` lies beyond the 30 cycles of BMC
  and is found by PDR. If a change to the estimator made jobs start later,
  PDR would still report it, but within the 1200 s limit only.
* The proofs cover a start from zeros followed by a reset. Registers without
  reset that power up with other values are not covered, as in the tool.
* The test for mutant 20 depends on a swap landing in a cycle that returns a
  scrub result, and only one of the three swept delays on bank 0 hits it now.
