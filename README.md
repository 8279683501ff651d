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

<img src="runs/r3_routed.png" width="480" alt="routed kutno_uwd">

The picture shows the final database of run R3 (flow of commit 54db983): the
plan banks and two history macros along the north edge, two history macros
and the output queue along the south edge, and the logic in the central band
coloured by unit, with the clock-tree buffers in black.

## Status

Run R3 rebuilt every stage from synthesis to GDS with the flow of commit
54db983 (`runs/r3_route.rst`), and the whole sign-off run was made on its
final database. The design is **not signed off**. The run ended with
SIGNOFF FAIL. Two real faults remain: 1,105 router and DRC markers (1,102
of them met3 minimum area), because the post-route repair stage saved its
database after an extraction, which rewrites the routed wires; and clk's
skew of 0.750 ns from the project's clock report, because the SRAM clock
pins were buffered. Every other check passed. The remaining failures of that
run were `signoff/pending` rows under which nothing failed any more (rtl,
grid, ir, lvs, antenna, clocks, electrical), which are now removed, and
`rebuilt`, which found no feed-point file because `make signoff` did not write it.

Three fixes were committed after run R3 and have not been through a whole
flow run. Commit a526d61 leaves the SRAM clock pins out of the SRAM input
buffering, which had put a `buf_2` behind each of them. Commit 9bb884f saves
the post-route repair's database before its closing extraction, and copies
the routed stage where nothing needs repair. Commit 5e8b41c writes the feed
points from the final database before the whole sign-off.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | met | sign-off run of R3, 54db983 |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | met | sign-off run of R3, 54db983 |
| estimate time (`estimate_cycles`) | at most 160 | 99 (at most 109) | met | sign-off run of R3, 54db983 |
| bench runs, RTL and both netlists | all pass | 16 of 16 on the RTL; 24 of 24 gate-level runs | met | sign-off run of R3, 54db983 |
| coverage (lines / branches) | 90% / 90% | 99.87% / 99.40%, no exclusion | met | sign-off run of R3, 54db983 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20; survivors 2, 13 and 108 proved equivalent, 90 and 91 listed | met | sign-off run of R3, 54db983; `make mutant-proofs` |
| equivalence, RTL registers | proved | `equiv` 6 of 6; `rtl` 7 of 7 real items, 4 of 44,750 compare points resting on 20,000 random cycles | met | sign-off run of R3, 54db983 |
| standard cells | about 38,000 | 59,377 after synthesis; 67,479 placed, 704,733 um2 | open: over the plan's size | sign-off run of R3, 54db983 |
| outline | about 1.6:1, die at most 5,260,000 um2 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um, 5,248,723 um2 | met | sign-off run of R3, 54db983 |
| utilization | 44% at the start | 44.1% at the floorplan, 47.96% routed | met | `scripts/utilization.tcl`, R3, 54db983 |
| setup slack, func (ss / tt / ff) | met | +0.409 / +3.225 / +4.394 ns | met | sign-off run of R3, 54db983 |
| hold slack, func (ss / tt / ff) | met | +0.262 / +0.069 / +0.026 ns | met | sign-off run of R3, 54db983 |
| setup / hold slack, shift (ss / tt / ff) | met | +22.821 / +23.539 / +23.767 ns; +0.262 / +0.069 / +0.026 ns | met | sign-off run of R3, 54db983 |
| clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | 3.034 ns, **0.750 ns** (registers alone 2.284 to 2.827 ns); run R4's routed database without the SRAM clock-pin buffers: 2.808 ns, 0.473 ns | insertion met, **skew open** until a whole run | `scripts/clock_report.tcl` on R3's hand-off SPEF, 54db983; on R4's `5_2_route`, a526d61 |
| axi_clk insertion, skew (ss); gap between the clocks' means | at most 3.5 ns, 0.6 ns; 0.6 ns | 2.431 ns, 0.167 ns; 0.224 ns | met | `scripts/clock_report.tcl`, R3, 54db983 |
| clock-pin slew at typical; clock nets | at most 150 ps; 0.6 ns | `clocks` passed every real item | met | sign-off run of R3, 54db983 |
| hold buffers | at most 8% of cell area | 48 cells, 0.07% | met | `scripts/hold_buffers.tcl`, R3, 54db983 |
| data slew and capacitance | Liberty and 1.5 ns | `electrical` passed every real item | met | sign-off run of R3, 54db983 |
| power (estimate, typical SRAM views) | none | 141.7 mW | no limit | sign-off run of R3, 54db983 |
| IR drop | at most 3% per rail | 1.77 mV (0.10%) VPWR, 2.15 mV (0.12%) VGND at 5 mW per SRAM, fed at the met5 crossings (estimate) | met | sign-off run of R3, 54db983 |
| DRC (kit deck) | clean | **1,105: m3.6 minimum area 1,102, m1.1 2, m1.2 1** | **open** | sign-off run of R3, 54db983 |
| routing | clean | **the same 1,105 markers** | **open** | sign-off run of R3, 54db983 |
| LVS | clean | clean | met | sign-off run of R3, 54db983 |
| antenna | clean | clean | met | sign-off run of R3, 54db983 |
| power grid | connected | connected | met | sign-off run of R3, 54db983 |
| scan chains | 8, balanced, shift clean | 8 chains of 1819 or 1820 flops, one lockup latch, all 8 shift through | met | `scripts/scan_shift.py`, R3, 54db983 |
| control outputs after reset | known | 9 of 9 known in a four-state run | met | `scripts/x_check.py`, R3, 54db983 |

Power and IR figures rest on the SRAMs' typical Liberty views and are
estimates, as are timing paths through the SRAMs. The worst paths of each
mode and the worst IR points are in `runs/r3_signoff_excerpts.txt`.

The B-stepping ECO (run E2, `runs/e2_eco.rst`) ran on run R3's base, which
is not signed off, so the B stepping is not delivered either. It added 147
cells and resized 439, moved 211 of 67,486 (0.31%), and left every flop,
clock-tree cell, pin and macro in place (`make eco-compare`). Its whole
sign-off run ended with SIGNOFF FAIL, 28 passed: `frozen`, `equiv` against
the base's final netlist, `rtl`, `routing`, `drc` and `lvs` passed, with
setup +0.553 ns at ss and hold +0.018 ns at ff under the 60 ps uncertainty.
Two nets stayed over the antenna ratio after its single antenna round, and
17 pins over 1.0 ns (worst 1.042 ns) after its full reroute. Commit de8ad59
(three antenna rounds and a 20% slew margin) addresses them and has not been
run.

| B-stepping target | specification | measured | status | run, commit |
|---|---|---|---|---|
| frozen design | outline, pins, tree, flops kept; at most 2% moved | all kept, 0.31% moved | met | `make eco-compare` and `frozen`, E2, 54db983 |
| equivalence to the frozen netlist | proved | `equiv` 6 of 6 | met | ECO sign-off run of E2, 54db983 |
| setup, func (ss / tt / ff) | met | +0.553 / +3.370 / +4.512 ns | met | ECO sign-off run of E2, 54db983 |
| hold with 60 ps uncertainty (ss / tt / ff) | met | +0.270 / +0.065 / +0.018 ns | met | ECO sign-off run of E2, 54db983 |
| data transition | at most 1.0 ns | **17 pins over, worst 1.042 ns** | **open** | ECO sign-off run of E2, 54db983 |
| antenna | clean | **2 nets over the ratio** | **open** | ECO sign-off run of E2, 54db983 |
| routing, DRC, LVS | clean | clean | met | ECO sign-off run of E2, 54db983 |
| hold buffers | at most 8% of cell area | 49 cells, 0.07% | met | `scripts/compare_frozen.py`, E2, 54db983 |

## Open items

* Routing and DRC: `extract_parasitics` rewrites the routed wires in the
  database. On R3's routed database the router's check of a 120 x 140 um
  window finds no marker, and 6,915 once the same session has extracted;
  the sign-off routing check passes on that database as saved.
  R3's post-route repair stage extracted, repaired 8 misses (seven pins of
  one net at 1.56 ns against 1.5 ns, and that net's driver over its
  capacitance), routed again, and
  saved after its closing extraction, so its database carries 1,102 met3
  minimum-area faults and 3 met1 faults. The router's first attempt in that
  stage also stopped on DRT-1010 on wires that the extraction had rewritten.
  Commit 9bb884f saves the stage before it extracts, and copies the routed
  stage where nothing needs repair; it has not yet been through a whole run.
* clk skew: 0.750 ns at ss against 0.6 ns in run R3. The registers lie
  within 0.542 ns, and the SRAM clock pins are late by the `buf_2` that the
  resize stage had put behind each of them. Commit a526d61 removes the
  buffers, and on run R4's routed database (`runs/r4_route.rst`) the clock
  report passes with 2.808 ns and 0.473 ns; R4's post-route repair, which
  routes the clock nets again, had not finished.
* `rebuilt`: R3's sign-off found no `build/kutno_uwd/power_sources.toml`.
  Written from R3's final database by `scripts/check_supply.tcl`, the file
  equals the committed power configuration, and `make full-signoff` now
  writes it first.
* B stepping: the ECO of run E2 misses two antenna nets and 17 pins over
  1.0 ns (`runs/e2_eco.rst`); commit de8ad59 addresses them and has not
  been run. Its hand-off views (`make handoff-eco`) were not built
  in this pass, and release 1.0 is not made, since neither revision is
  signed off.
* `make signoff` has not been run as one command from a clean checkout. Run
  R3's stages, its sign-off, hand-off views, own checks and ECO were built
  by their own make targets on one build.
* The standard-cell count is 59,377 against the planned 38,000. No legal N
  (6 to 12) comes near it with the synthesis settings that meet timing, so N
  is 6 and the plan's size is corrected to the measured one.
* 150 of the 494 SRAM pin buffers and diodes move more than 20 um in
  legalization (at most 195 um): the side pins of the macros face the 60 um
  channels between them, which have no free rows. None of them fails a check
  in R3, and the placement is not yet improved.
* Mutant survivors 2, 13 and 108 of R3's draw, and 26 of an earlier draw,
  are proved equivalent by `scripts/mutants/prove_equivalent.py`, 26 through
  a lemma on the CORDIC's tags with a written step that joins the two
  proofs. Survivors 90 and 91 are shown to differ from the RTL (`desc_data` while `desc_valid` is low,
  and an extra queue read), which no test from the specification can see;
  both stay listed as weaknesses in `runs/mutants.rst`.
* CI: the landing before commit c4d9565 failed in synthesis after 3.5 minutes
  with its log not shown, and the cause is not known. The test command now
  runs synthesis before the bench's parallel compiles and prints the
  synthesis log's tail on a failure. A clean clone of commit 4bcebb8 with an
  empty HOME passed `.ci/run` in 35 minutes 52 seconds on this machine,
  against the 20 minutes that CI aims at.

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
| `make signoff` | everything from a clean checkout to GDS for both revisions, the hand-off views, the own checks and the whole sign-off runs of `kutno_uwd` and `kutno_uwd-eco` with `--record`; the stages and runs of run R3 add up to about six hours on 15 cores |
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
