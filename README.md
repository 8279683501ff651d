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

The picture shows the final database of run R5 (`make signoff` from a clean
clone of commit 238df5b), which is identical to that of run R4: the plan
banks and two history macros along the north edge, two history macros and
the output queue along the south edge, and the logic in the central band
coloured by unit, with the clock-tree buffers in black.

## Status

**A stepping (base, `kutno_uwd`): signed off.** Run R5 (`runs/r5_release.rst`)
is `make signoff`, one command, in a clean clone of main at commit 238df5b.
It wrote the GDS after 2 h 22 min, and its whole base sign-off run ended with
`SIGNOFF PASS kutno_uwd: 29 passed; not applicable: lock, frozen, levels,
faults, record` (in the clone, `lock` found no locked originals to compare
with). `signoff run signoff/kutno_uwd.toml --release` on R5's build then
passed with `lock` and `record` included: `SIGNOFF PASS kutno_uwd: 31 passed;
not applicable: frozen, levels, faults`. The own checks pass on R5's final
database. Run R4 (`runs/r4_route.rst`), made first with the same flow, gave a
bit-identical database and the same figures. While R5 was in detailed
routing, its clone was fast-forwarded to 7b9bed7, which only took rows out of
`signoff/pending` and changed documents; no stage was rebuilt for it.

**B stepping (ECO, `kutno_uwd-eco`): signed off, but not from one clean
command.** R5's `make signoff` built the ECO (run E5, identical to R4's E4),
and its ECO sign-off failed `electrical`: 15 pins over the B stepping's
1.0 ns, worst 1.053 ns, on two nets whose transitions grew in the ECO's full
reroute or after the repair had judged them (`runs/r5_release.rst`). A
touch-up stage (`flow/eco_touchup.tcl`) was added; it repairs only the nets
within 10% of the limit on the sign-off's extraction of the routed ECO, and
routes again from the kept guides. It ran in R5's build as run E6
(`runs/e6_touchup.rst`) by `make eco eco-compare handoff-eco` at commit
fa79b71, which did not rerun the ECO stage. E6's whole sign-off run ended
with `SIGNOFF PASS kutno_uwd-eco: 30 passed; not applicable: rebuilt, levels,
faults, record`, and its `--release` run with `SIGNOFF PASS kutno_uwd-eco: 31
passed; not applicable: rebuilt, levels, faults`. A single `make signoff`
from a clean clone with the touch-up in it has not been run.

**Release 1.0: not made.** See the section of that name below.

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | met | sign-off run of R5, 238df5b |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | met | sign-off run of R5, 238df5b |
| estimate time (`estimate_cycles`) | at most 160 | 99 (at most 109) | met | sign-off run of R5, 238df5b |
| bench runs, RTL and both netlists | all pass | 16 of 16 on the RTL; 24 of 24 gate-level runs | met | sign-off run of R5, 238df5b |
| coverage (lines / branches) | 90% / 90% | 99.87% / 99.40%, no exclusion | met | sign-off run of R5, 238df5b |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20; survivors 2, 13 and 108 proved equivalent, 90 and 91 listed | met | sign-off run of R5, 238df5b; `make mutant-proofs` |
| equivalence, RTL registers | proved | `equiv` 6 of 6; `rtl` 7 of 7, 4 of 44,750 compare points resting on 64 random runs of 20,000 cycles | met | sign-off run of R5, 238df5b |
| standard cells | about 38,000 | 59,377 after synthesis; 67,353 placed, 704,433 um2 | open: over the plan's size | sign-off run of R5, 238df5b |
| outline | about 1.6:1, die at most 5,260,000 um2 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um, 5,248,723 um2 | met | sign-off run of R5, 238df5b |
| utilization | 44% at the start | 44.1% at the floorplan, 47.95% routed | met | `scripts/utilization.tcl`, R5, 238df5b |
| setup slack, func (ss / tt / ff) | met | +0.579 / +3.168 / +4.356 ns | met | sign-off run of R5, 238df5b |
| hold slack, func (ss / tt / ff) | met | +0.147 / +0.065 / +0.032 ns | met | sign-off run of R5, 238df5b |
| setup / hold slack, shift (ss / tt / ff) | met | +22.813 / +23.640 / +23.850 ns; +0.289 / +0.081 / +0.032 ns | met | sign-off run of R5, 238df5b |
| clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | 2.817 ns, 0.490 ns over 13,783 registers and latches and 7 SRAM clock pins | met | `scripts/clock_report.tcl` on R5's hand-off SPEF, 238df5b |
| axi_clk insertion, skew (ss); gap between the clocks' means | at most 3.5 ns, 0.6 ns; 0.6 ns | 2.398 ns, 0.209 ns; 0.248 ns | met | `scripts/clock_report.tcl`, R5, 238df5b |
| clock-pin slew at typical; clock nets | at most 150 ps; 0.6 ns | 119.6 ps worst; `clocks` 16 of 16 | met | sign-off run of R5, 238df5b |
| hold buffers | at most 8% of cell area | 49 cells, 0.07% | met | `scripts/hold_buffers.tcl`, R5, 238df5b |
| data slew and capacitance | Liberty and 1.5 ns | worst 1.363 ns; `electrical` 19 of 19 | met | sign-off run of R5, 238df5b |
| power (estimate, typical SRAM views) | none | 141.7 mW | no limit | sign-off run of R5, 238df5b |
| IR drop | at most 3% per rail | 1.77 mV (0.10%) VPWR, 2.15 mV (0.12%) VGND at 5 mW per SRAM, fed at the met5 crossings (estimate) | met | sign-off run of R5, 238df5b |
| DRC (kit deck) | clean | clean | met | sign-off run of R5, 238df5b |
| routing | clean | clean, 0 of 62,822 nets open | met | sign-off run of R5, 238df5b |
| LVS | clean | clean | met | sign-off run of R5, 238df5b |
| antenna | clean | clean | met | sign-off run of R5, 238df5b |
| power grid | connected | connected | met | sign-off run of R5, 238df5b |
| scan chains | 8, balanced, shift clean | 8 chains of 1819 or 1820 flops, one lockup latch, all 8 shift through | met | `scripts/scan_shift.py`, R5, 238df5b |
| control outputs after reset | known | 9 of 9 known in a four-state run | met | `scripts/x_check.py`, R5, 238df5b |

Power and IR figures rest on the SRAMs' typical Liberty views and are
estimates, as are timing paths through the SRAMs. The worst paths of each
mode and the worst IR points are in `runs/r4_signoff_excerpts.txt`.

| B-stepping target | specification | measured | status | run, commit |
|---|---|---|---|---|
| frozen design | outline, pins, tree, flops kept; at most 2% moved | all kept; 521 of 67,360 cells moved (0.773%); 407 cells added, 1,044 resized | met | `make eco-compare` and `frozen` 6 of 6, E6, fa79b71 |
| equivalence to the frozen netlist | proved | `equiv` 6 of 6 against the base's final netlist; `rtl` 7 of 7 | met | ECO sign-off run of E6, fa79b71 |
| setup, func (ss / tt / ff) | met | +0.775 / +3.412 / +4.550 ns | met | ECO sign-off run of E6, fa79b71 |
| hold with 60 ps uncertainty, func (ss / tt / ff) | met | +0.146 / +0.055 / +0.021 ns | met | ECO sign-off run of E6, fa79b71 |
| data transition | at most 1.0 ns | worst 0.921 ns at ss; `electrical` 19 of 19 | met | ECO sign-off run of E6, fa79b71 |
| clock nets; clock-pin slew at typical | 0.6 ns; at most 150 ps | `clocks` passed; 119.0 ps worst | met | ECO sign-off run of E6, fa79b71 |
| routing, DRC, LVS, antenna | clean | clean | met | ECO sign-off run of E6, fa79b71 |
| IR drop, power (estimates) | at most 3% per rail; none | 0.10% / 0.12%; 142.0 mW | met | ECO sign-off run of E6, fa79b71 |
| hold buffers | at most 8% of cell area | 49 cells, 0.07%, none added by the ECO | met | `scripts/compare_frozen.py`, E6, fa79b71 |
| bench, gate-level, coverage, mutants | as the base | 16 of 16; 24 of 24; passed; 28 of 30 and 17 of 20 | met | ECO sign-off run of E6, fa79b71 |

The B stepping's worst paths and IR points are in `runs/e6_signoff_excerpts.txt`,
and its final database is pictured in `runs/e6_routed.png`.

## Release 1.0

Release 1.0 is not made. Both revisions have passed a whole sign-off run
and a `--release` run on the build of run R5, whose `make signoff` started
from a clean clone of 238df5b and wrote the base's GDS after 2 h 22 min
(3 h 51 min in all, to its failing ECO sign-off). What stands against a
release is that the B stepping passed only after the touch-up was added and
run on that build as a second command, so no single `make signoff` from a
clean checkout has yet ended with both revisions passing. The candidate is
the current head, whose build differs from R5's only by the touch-up stage,
the ECO's final folder and the sign-off lock; its clean run is the next
step. Its figures would be those
in the two tables above if it repeats R5 and E6, since the flow and thread
counts are fixed.

## Open items

* Release 1.0 and the single clean `make signoff` for both revisions: see
  above.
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
* The loop that rips up every signal wire stands three times, in
  `flow/route_repair.tcl`, `flow/eco.tcl` and `flow/eco_touchup.tcl`, and the
  touch-up repeats the ECO stage's cell snapshot and its closing lines.
  Sharing them means a file that every stage reads, which would rerun them
  all, so it was left. `build/kutno_uwd/power_sources.toml` has two writers
  (`make checks` and the rule before the whole sign-off), whose output is the
  same today.
* The touch-up's route of the changed nets alone, every other wire kept,
  did not converge (DRT-1231, then 323 markers); it routes every net again
  from its guides instead, which costs about 35 minutes and moves the setup
  slack at ss from +0.935 to +0.775 ns.
* A whole sign-off run's Python process holds up to 20 GB: two at once ran a
  47 GB machine out of memory once. `make signoff` runs them one after the
  other through a lock.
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
| `make eco`, `make handoff-eco`, `make eco-compare` | the B-stepping ECO on the routed base into `build/kutno_uwd-eco`, its touch-up on the sign-off's extraction into `build/kutno_uwd-eco/final`, its views in `build/handoff/kutno_uwd-eco`, and the frozen-design comparison |
| `make signoff` | everything from a clean checkout to GDS for both revisions, the hand-off views, the own checks and the whole sign-off runs of `kutno_uwd` and `kutno_uwd-eco` with `--record`; three sign-off targets run at a time after the GDS, the two whole sign-off runs one after the other |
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
