Kutno-UWD design review
=======================

Before design work the plan was reviewed independently of its writing, by
working concrete cases through it step by step. Findings R1 to R13 come from
that review. A second reading of the revised plan found S1 to S6. Each finding
was checked against the plan, and the plan was changed as stated, except for
R13. The bench runs named below are runs of the top-level testbench, and the
sign-off checks are those of the whole sign-off run. The status column
gives the result of the covering run: bench runs at commit 60eba19 (under
``signoff run --only design,bench``), and sign-off checks in the whole
sign-off run of run R1 (commit d7273b4), or of run R4 (flow of commit
9bb884f) where a row names it. Run R4's whole sign-off run ended with
SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - An energy normalizer of sum(abs(I) + abs(Q)) scores a clean UW whose
       products all lie at 45 degrees at 0.5 instead of 1. With a threshold of
       0.6 the burst is found at zero offset and missed at 45 degrees a symbol
       (625 kHz at N = 8).
     - High
     - Compare 8*M > T_c*P with P the sum of I^2 + Q^2 over the 32 taps. An
       aligned UW scores 1 at any offset.
     - Bench run ``offsets``, one burst at 0, 15 and 45 degrees a symbol and at
       the largest offset allowed, all found at one threshold
     - passes
   * - R2
     - On a quiet carrier all products round to 0, so 0 >= T*0 passes on every
       sample of an open window. A lone nonzero tap scores 1 and passes any
       threshold.
     - High
     - Strict compare, a per-carrier power floor, a per-carrier product scale
       shift, symmetric saturation to -31..+31.
     - Bench run ``quiet``, idle carriers and a lone nonzero sample in open
       windows raise no flag
     - passes
   * - R3
     - The peak's right neighbour arrives N or 2N cycles after the first
       crossing. At N = 12 a serial schedule takes 157 to 174 cycles against
       the 160 allowed.
     - Medium
     - Start the 34-word UW read and the coarse vectoring at the flag, stream
       the de-rotation behind them, and budget the schedule as a function of
       N. The plan works it at N = 6, 8 and 12 (99, 99 and 104 cycles).
     - Bench run ``schedule``, figure ``estimate_cycles`` at most 160 over
       bursts whose first crossing is early and late
     - passes
   * - R4
     - A one-cycle ``clk`` event between two ``axi_clk`` edges is never
       captured by a register on ``axi_clk``, and an AXI write pulse lasts two
       ``clk`` cycles and acts twice.
     - Medium
     - Counters and status stay in the ``clk`` domain and are read as stable
       registers. AXI one-shots toggle a level that the ``clk`` domain
       edge-detects.
     - Bench run ``events``, events on both ``clk`` phases counted exactly,
       and a clear and an injection that act once
     - passes
   * - R5
     - Swapping banks at every strobe makes plans alternate between
       superframes, and a plan written across a strobe goes live half old and
       half new.
     - Medium
     - Swap only after a commit bit, which the swap clears, with a status bit
       and a swap interrupt. Plan writes while a commit is pending answer
       SLVERR.
     - Bench run ``commit``, two strobes after one commit and a plan write
       while the commit is pending
     - passes
   * - R6
     - A write is accepted and ``axi_rst_n`` asserts before BVALID. The
       response is lost and the master, not reset, waits forever.
     - High
     - ``axi_rst_n`` is the AXI interface reset, asserted together with the
       master's. During it all ready and valid outputs are low and transfers
       in flight are dropped. The integration notes state the rule.
     - Bench run ``axi_reset``, an AXI reset in mid-transfer and an access in
       the first cycle after release
     - passes
   * - R7
     - Bank 1 is active and bank 0 half written. A core reset selects bank 0
       with a mixed plan while detection stays enabled, and software cannot see
       it.
     - Medium
     - The active bank and the commit bit are kept through a core reset, and
       STATUS shows the active bank.
     - Bench run ``reset_first``, a core reset in mid-superframe and
       mid-traffic, the next windows checked, and an access in the first cycle
       after release
     - passes
   * - R8
     - A window read finds a single error in word 17, the strobe swaps the
       banks, software writes a new word 17, and the corrected old word is
       written back over it.
     - Medium
     - Each pending write-back carries bank and address and is voided by an
       AXI write to that word and by a swap.
     - Bench run ``ecc``, an injected single error whose write-back meets a
       swap and an AXI write to the same word
     - passes
   * - R9
     - An uncorrectable word is counted on every scrub pass, about 150,000
       times a second. A scrub read and a window read of the same word count
       one upset twice.
     - Medium
     - Count a double error once per word until software rewrites it. Do not
       count a word whose write-back is pending.
     - Bench run ``ecc``, an injected double error over several passes
       (count 1) and a single error met by both readers (count 1)
     - passes
   * - R10
     - The SRAM address and mask pins carry a 0.04 ns transition limit. A
       ``buf_16`` at ss gives about 46 ps into the bare pin, so the 88 driven
       pins fail at every slow-corner run.
     - High
     - The flow reads run-time views made by a committed script, with that pin
       limit removed from the Liberty and antenna gate area added to the LEF.
       Sign-off lists the pins with that reason, and SRAM figures are marked as
       estimates.
     - Sign-off checks ``electrical`` and ``antenna``
     - passes: the SRAM address and mask pins pass as listed macro pins, and in the whole sign-off run of run R4 ``electrical`` and ``antenna`` have no miss (R1: 46 slew and 11 capacitance misses, 5 antenna nets)
   * - R11
     - The port-1 tie pins lie on the top and right macro edges. met1 to met4
       are obstructed over the macro and met5 is chip power, so a macro flush
       with a core edge leaves them unreachable.
     - Medium
     - Each macro keeps at least 20 um to any core edge that its tie pins
       face.
     - Sign-off check ``routing`` (no opens) and the floorplan check in CI,
       which checks the margins
     - passes: no opens in ``routing`` (0 of 62,822 signal nets), no router or DRC marker, and a clean ``lvs`` in run R4's sign-off, and the CI floorplan check holds the margins; since run R2 the tie cells stand in the margin rows beside their pins, at most 112 um away
   * - R12
     - With 170 symbols a carrier, the span at N = 9 is 38 us, not 51 us, and
       history writes come every 6 to 8 cycles, not every N.
     - Low
     - State the need in symbols (about 130 of 170 with the 2N-entry
       detection queue) and list a choice of N above 8 as a departure from the
       256-symbol statement.
     - Bench run ``history``, a UW read back after the longest queue wait at
       the chosen N
     - passes
   * - R13
     - The chip's met5 drop adds to the block's drop at the feed points.
     - Medium
     - None. The block is one level and the 3% is its limit by the
       specification, and the chip grid has a separate budget. The drop is
       measured from realistic feed points, the crossings of the chip's met5
       straps with the block's met4 straps at the pitch in the integration
       notes.
     - Sign-off check ``ir`` with those feed points as sources
     - passes as an estimate in run R4's whole sign-off: 1.77 mV (0.10%) on VPWR and 2.15 mV (0.12%) on VGND at 5 mW per SRAM, fed at the met5 crossings (``runs/r4_signoff_excerpts.txt``)
   * - S1
     - An asynchronous core reset asserts while a plan write is on the macro
       pins. The wrapper's flops clear mid-cycle and the macro stores a word
       with a changed address or data.
     - High
     - Assert and release the reset synchronously, and block all SRAM writes
       one cycle before the reset takes effect.
     - Bench runs ``ecc`` and ``commit``, core resets while the scrub, the
       traversal and write-backs are active, with the plan checked after.
       RTL simulation cannot show a partial clear, so the timed reset paths
       of the first full sign-off run complete the check
     - passes: the reset paths are timed by ``slack`` (recovery and removal, both modes, three corners) and bounded by ``constrained``, in the whole sign-off runs of runs R1, R3 and R4
   * - S2
     - A scrub read of word 17 is in flight when software writes word 17. The
       read returns the old word with a single error, and its corrected
       write-back overwrites the new word.
     - Medium
     - Tag each read in flight with bank and address. A write to the word, or
       a swap, makes the read stale, so it neither counts nor writes back.
     - Bench run ``ecc``, an AXI write to a word whose scrub read is in flight
     - passes
   * - S3
     - After power-up the plan banks hold random data. The scrub and the
       traversal count false errors and open windows from words never
       written.
     - Medium
     - Loaded bits, set by the commit of a bank, allow scrub and traversal.
       Software writes all 256 words before the first commit.
     - Bench run ``commit``, no counts and no windows before the first commit,
       and the gate-level runs, which start from random memory contents
     - passes
   * - S4
     - An AXI reset alone returns the patterns to their defaults while
       detections are queued, and they are estimated with zero patterns.
     - Medium
     - Each detection outstanding during an AXI reset gets status 1
       (aborted), with no estimate, and still produces its descriptor.
     - Bench run ``axi_reset``, an AXI reset with detections queued
     - passes
   * - S5
     - A second detection on a carrier whose queue entry is occupied has no
       defined result, so flags and descriptors can stop matching.
     - High
     - Two detections outstanding per carrier, a 65-sample hold-off after a
       flag, and DET_OVERRUN for a refused crossing. Each flag produces one
       descriptor, in flag order per carrier.
     - Bench run ``overrun``, bursts on one carrier faster than the estimator
       serves them
     - passes
   * - S6
     - After re-alignment the correlator output becomes valid after 62N+1
       samples, but the products of the first 2N samples use samples from
       before the alignment, so 2N outputs are wrong.
     - Medium
     - Hold the output invalid until 64N+1 samples have been accepted.
     - Bench run ``sequence``, a sequence error followed by a UW placed at the
       first position that can be found
     - passes
   * - V1
     - The A1 stepping's reroute of long nets breaks the antenna rule, and
       ``repair_antennas`` would add diodes, which a metal-only change cannot
       have (``base_layers`` keeps every cell).
     - High
     - Every spare cluster carries three ``diode_2`` cells on its tie net. The
       A1 route stage connects the nearest free spare diode to each input pin
       of a violating net and routes the net again.
     - A1 route stage (antenna rounds) and ``antenna`` and ``frozen`` in the
       ``kutno_uwd-a1`` sign-off
     - passes in run A1-7: seven nets over the antenna ratio after the route took ten spare diodes in two rounds (one net needed a second diode, its nearest free one 103 um away), and ``frozen`` with ``base_layers`` passes; ``antenna`` in the whole A1 sign-off did not run to an end
   * - V2
     - One spare of each type at drive 1 cannot carry QUEUE_PEAK at ss. Its
       gate list needs 16 two-input multiplexers and 16 buffers, and a _1
       gate reaches the 1.5 ns transition limit at 42 to 50 fF, about one
       cluster pitch of wire.
     - High
     - The mix is derived from the gate list (Spare cells in the plan): two
       of each type at drive 2 (``buf_4`` for buffers) in every cluster, and
       dense groups beside the output queue and the register block's read
       data, where the change's logic stands.
     - A1 map stage (spares used, distance of each gate from its logic) and
       ``slack`` and ``electrical`` in the ``kutno_uwd-a1`` sign-off
     - run A1-8's sign-off: ``slack`` passes (42 of 42) and ``electrical`` fails, 19 pins over 1.5 ns at ss (worst 1.609 ns) and 2 over capacitance, on nets of the change that cross clusters from one drive-2 gate without a repeater (``a1_go``, ``a1_load``, ``a1_select``). The mapping now adds spare ``buf_4`` repeaters where a net's estimated load is over its driver's allowance (6e0df81). Run A1-9's first sign-off: ``electrical`` passes in both modes at every corner (worst 1.447 ns at ss) and ``slack`` 42 of 42; the transition miss is mended. Open: A1-9's second sign-off fails ``lvs`` on one met1 short between two new nets of the route (listed in ``signoff/pending``), so no A1 pass stands
   * - V3
     - ``axi_clk`` spare flip-flops spread over the band give the one-center
       ``axi_clk`` tree leaves across 2.8 mm, the shape that gave 0.769 ns of
       skew in run R2.
     - Medium
     - Only clusters in the register block's strip carry ``axi_clk``
       flip-flops. Every cluster carries two ``clk`` flip-flops.
     - ``scripts/clock_report.tcl`` on the rebuilt A stepping
     - passes in run R7: axi_clk skew 0.253 ns at ss (0.209 ns without spares in R6), clk 0.482 ns
   * - V4
     - Scan-type spare flip-flops are stitched into the chains, or fail the
       floorplan check's scan rules as scan flops outside every chain.
     - Medium
     - Spare flip-flops are non-scan ``dfrtp_1`` cells with D and reset tied
       inactive. The chains stay eight and balanced.
     - ``scripts/check_floorplan.py`` and ``scripts/scan_shift.py`` on the
       rebuilt A stepping
     - passes in run R7: 8 of 8 chains shift, and the floorplan check takes no spare flop
   * - V5
     - One clean ``make signoff`` that builds three steppings and runs three
       whole sign-off runs, followed by three release runs, does not fit in
       one working session of eight hours (a two-stepping run took 3 h 54 min).
     - Medium
     - The work is split: the A stepping with spares, the B stepping on it
       and the A1 stage are built and tried first; the clean ``make signoff``
       runs early in a later session, and the ``--release`` runs after it.
     - The run table in ``runs/README.rst``
     - split as planned: R7 and E8 were built and signed off and A1-7 built in a working build over two sessions (A1-7's whole sign-off did not finish); the clean run R8 took a session of its own and its A1 sign-off failed for a missing make dependence (mended in 82f02c0); the release runs follow
