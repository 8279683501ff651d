# Kutno-UWD burst acquirer

Kutno-UWD finds the unique word (UW) of every burst on every carrier of an
MF-TDMA hub burst demodulator. It correlates the channelizer's time-interleaved
sample stream against each carrier's differential UW pattern, raises a
detection flag toward the demodulator lanes within 12 cycles of the UW's last
sample, and then sends the lane a 64-bit descriptor with the burst's timing,
frequency and phase. Search windows come from a burst plan held in two SRAM
banks under a Hsiao (32,26) SEC-DED code with scrubbing. The block is one flat
level, `kutno_uwd`, in sky130hd with seven OpenRAM macros, at 80 MHz, built for
N = 6 carrier contexts.

<img src="runs/r4_routed.png" width="480" alt="routed kutno_uwd">

The picture shows the final database of run R4 (flow of commit 9bb884f): the
plan banks and two history macros along the north edge, two history macros
and the output queue along the south edge, and the logic in the central band
coloured by unit, with the clock-tree buffers in black.

## Status

**A stepping (base, `kutno_uwd`): signed off.** Run R4 (flow of commit
9bb884f, `runs/r4_route.rst`) took the design from synthesis to GDS, and its
whole sign-off run ended with `SIGNOFF PASS kutno_uwd: 30 passed; not
applicable: frozen, levels, faults, record`. The own checks pass on its final
database. `signoff/pending` holds no row.

**B stepping (ECO, `kutno_uwd-eco`): open.** The ECO of run R4 (run E4) and
its whole sign-off run were still running when this was written. The last
finished ECO sign-off, that of run E2 on run R3's base, failed on two antenna
nets and 17 pins over 1.0 ns; commit de8ad59 addresses both and is in E4.

**Release 1.0: not made.** `make signoff` from a clean checkout runs as run
R5; R4 was built by the same make targets, but its stages up to detailed
routing ran in an earlier session.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | met | sign-off run of R4, 9bb884f |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | met | sign-off run of R4, 9bb884f |
| estimate time (`estimate_cycles`) | at most 160 | 99 (at most 109) | met | sign-off run of R4, 9bb884f |
| bench runs, RTL and both netlists | all pass | 16 of 16 on the RTL; 24 of 24 gate-level runs | met | sign-off run of R4, 9bb884f |
| coverage (lines / branches) | 90% / 90% | 99.87% / 99.40%, no exclusion | met | sign-off run of R4, 9bb884f |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20; survivors 2, 13 and 108 proved equivalent, 90 and 91 listed | met | sign-off run of R4, 9bb884f; `make mutant-proofs` |
| equivalence, RTL registers | proved | `equiv` 6 of 6; `rtl` 7 of 7, 4 of 44,750 compare points resting on 64 random runs of 20,000 cycles | met | sign-off run of R4, 9bb884f |
| standard cells | about 38,000 | 59,377 after synthesis; 67,353 placed, 704,433 um2 | open: over the plan's size | sign-off run of R4, 9bb884f |
| outline | about 1.6:1, die at most 5,260,000 um2 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um, 5,248,723 um2 | met | sign-off run of R4, 9bb884f |
| utilization | 44% at the start | 44.1% at the floorplan, 47.95% routed | met | `scripts/utilization.tcl`, R4, 9bb884f |
| setup slack, func (ss / tt / ff) | met | +0.579 / +3.168 / +4.356 ns | met | sign-off run of R4, 9bb884f |
| hold slack, func (ss / tt / ff) | met | +0.147 / +0.065 / +0.032 ns | met | sign-off run of R4, 9bb884f |
| setup / hold slack, shift (ss / tt / ff) | met | +22.813 / +23.640 / +23.850 ns; +0.289 / +0.081 / +0.032 ns | met | sign-off run of R4, 9bb884f |
| clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | 2.817 ns, 0.490 ns over 13,783 registers and latches and 7 SRAM clock pins | met | `scripts/clock_report.tcl` on R4's hand-off SPEF, 9bb884f |
| axi_clk insertion, skew (ss); gap between the clocks' means | at most 3.5 ns, 0.6 ns; 0.6 ns | 2.398 ns, 0.209 ns; 0.248 ns | met | `scripts/clock_report.tcl`, R4, 9bb884f |
| clock-pin slew at typical; clock nets | at most 150 ps; 0.6 ns | 119.6 ps worst; `clocks` 16 of 16 | met | sign-off run of R4, 9bb884f |
| hold buffers | at most 8% of cell area | 49 cells, 0.07% | met | `scripts/hold_buffers.tcl`, R4, 9bb884f |
| data slew and capacitance | Liberty and 1.5 ns | worst 1.363 ns; `electrical` 19 of 19 | met | sign-off run of R4, 9bb884f |
| power (estimate, typical SRAM views) | none | 141.7 mW | no limit | sign-off run of R4, 9bb884f |
| IR drop | at most 3% per rail | 1.77 mV (0.10%) VPWR, 2.15 mV (0.12%) VGND at 5 mW per SRAM, fed at the met5 crossings (estimate) | met | sign-off run of R4, 9bb884f |
| DRC (kit deck) | clean | clean | met | sign-off run of R4, 9bb884f |
| routing | clean | clean, 0 of 62,822 nets open | met | sign-off run of R4, 9bb884f |
| LVS | clean | clean | met | sign-off run of R4, 9bb884f |
| antenna | clean | clean | met | sign-off run of R4, 9bb884f |
| power grid | connected | connected | met | sign-off run of R4, 9bb884f |
| scan chains | 8, balanced, shift clean | 8 chains of 1819 or 1820 flops, one lockup latch, all 8 shift through | met | `scripts/scan_shift.py`, R4, 9bb884f |
| control outputs after reset | known | 9 of 9 known in a four-state run | met | `scripts/x_check.py`, R4, 9bb884f |

Power and IR figures rest on the SRAMs' typical Liberty views and are
estimates, as are timing paths through the SRAMs. The worst paths of each
mode and the worst IR points are in `runs/r4_signoff_excerpts.txt`.

## Open items

* B stepping: run E4 and its sign-off were running when this was written.
  The hand-off views of the B stepping have not been built from a signed-off
  base.
* Release 1.0: `make signoff` from a clean checkout (run R5) was running.
* The standard-cell count is 59,377 against the planned 38,000. No legal N
  (6 to 12) comes near it with the synthesis settings that meet timing, so N
  is 6 and the plan's size is corrected to the measured one.
* 150 of the 494 SRAM pin buffers and diodes move more than 20 um in
  legalization (at most 195 um): the side pins of the macros face the 60 um
  channels between them, which have no free rows. None of them fails a
  check, and the placement is not yet improved.
* Mutant survivors 2, 13 and 108 of the sign-off draw, and 26 of an earlier
  draw, are proved equivalent by `scripts/mutants/prove_equivalent.py`, 26
  through a lemma on the CORDIC's tags with a written step that joins the two
  proofs. Survivors 90 and 91 are shown to differ from the RTL (`desc_data`
  while `desc_valid` is low, and an extra queue read), which no test from the
  specification can see; both stay listed as weaknesses in `runs/mutants.rst`.
* `rtl`: 4 of its 44,750 compare points (`u_plan_gate.fifo_carrier`) rest on
  random simulation, not on a proof.
* The post-route repair's loop that rips up every signal wire is a near-twin
  of the one in `flow/eco.tcl`; `build/kutno_uwd/power_sources.toml` has two
  writers (`make checks` and the rule before the whole sign-off), whose output
  is the same today.
* CI: the landing before commit c4d9565 failed in synthesis after 3.5 minutes
  with its log not shown, and the cause is not known. The test command now
  runs synthesis before the bench's parallel compiles and prints the
  synthesis log's tail on a failure. A clean clone of commit 4bcebb8 with an
  empty HOME passed `.ci/run` in 35 minutes 52 seconds on this machine,
  against the 20 minutes that CI aims at; global placement alone takes 21 to
  23 minutes of it.

## Using the repository

The tools are those of the machine's image: OpenROAD, Yosys with read_slang,
Verilator, Icarus, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sky130A PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is needed for the tests.

| command | what it does |
|---|---|
| `make test` | the test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the formal proofs of the surviving mutants, and the flow through placement with its checks and `signoff run --early` |
| `make synth` | ORFS synthesis into `build/orfs` |
| `make place` | the project's OpenROAD stages from floorplan to detailed placement, each saving a database in `build/kutno_uwd` |
| `make cts`, `make route` | the clock trees and repair, then global and detailed routing, repair on extracted parasitics, and fill |
| `make gds`, `make handoff` | the GDS, and the hand-off views (database, GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC of each mode, insertion-delay table) in `build/handoff/kutno_uwd` |
| `make eco`, `make handoff-eco`, `make eco-compare` | the B-stepping ECO on the routed base into `build/kutno_uwd-eco`, its views in `build/handoff/kutno_uwd-eco`, and the frozen-design comparison |
| `make signoff` | everything from a clean checkout to GDS for both revisions, the hand-off views, the own checks and the whole sign-off runs of `kutno_uwd` and `kutno_uwd-eco` with `--record`; three sign-off targets run at a time, after the GDS |
| `make measure`, `make gate-checks` | the own checks on the final database: utilization, clock insertion and skew, hold-buffer share, scan shift through every chain, four-state reset run |
| `make report`, `make image`, `make routed-image` | placed timing at ss_100C_1v60 and the layout pictures |
| `python3 model/gen_cases.py --carriers 6` | regenerates the bench's cases in `tests/cases` |

`build/` holds everything that is built. A stage reruns when the content of
one of its inputs changes.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, budgets, arithmetic, memories, clocks, resets, floorplan, size |
| `doc/interface.rst` | ports, registers, formats, and the outcome where requests meet |
| `doc/design_review.rst` | the review table, R1 to R13 and S1 to S6, with the covering runs |
| `doc/integration.rst` | notes for the chip: clocks, resets, power feed, software rules |
| `runs/README.rst` | the table of runs and the records of those that decided something |
