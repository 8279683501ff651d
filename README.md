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

<img src="runs/r2_routed.png" width="480" alt="routed kutno_uwd">

The picture shows the detailed-routed design of run R2 (flow of commit 19907ec):
the plan banks and two history macros along the north edge, two history
macros and the output queue along the south edge, and the logic in the
central band coloured by unit, with the clock-tree buffers in black.

## Status

The design has gone through every stage to GDS once (run R1, commit
d7273b4), and the whole sign-off run was made on it in both modes: 22 checks
passed and 8 failed. It is **not signed off**, and each miss is listed in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
0b992dd (see the plan's last section).

A second pass (run R2, the flow of commit 19907ec) carries the closure changes through detailed routing: synthesis that
keeps state machines and register arrays as written, the frozen outline,
straps ended short of the SRAMs, tie cells at their pins, buffers and diodes
at the SRAM pins, the scripted clock tree, and the probe buffers barred from
repair. Its post-route repair stage and its whole sign-off run were not
finished, so the table below still gives run R1's sign-off figures, with
R2's flow figures where they replace an estimate (`runs/r2_route.rst`).

| target | specification | measured | status | run, commit |
|---|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | met | sign-off run of R1, d7273b4 |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | met | sign-off run of R1, d7273b4 |
| estimate time (`estimate_cycles`) | at most 160 | 99 | met | sign-off run of R1, d7273b4 |
| bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL; 24 of 24 gate-level runs | met (R1) | sign-off run of R1, d7273b4 |
| coverage (lines / branches) | 90% / 90% | 99.87% / 99.40%, no exclusion | met | `signoff --only design,bench,coverage,mutants`, 97804e2 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | met (R1) | sign-off run of R1, d7273b4 |
| standard cells | about 38,000 | 59,384 after synthesis (R2); 729,456 um2 of cells routed (R1) | open: over the plan's size | synthesis of R2, 4428e20; sign-off run of R1, d7273b4 |
| outline | about 1.6:1 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um | met | run R1, d7273b4 |
| utilization | 44% at the start | 44.1% at the floorplan, 48.4% routed | met | `scripts/utilization.tcl`, R1, d7273b4 |
| setup slack, func (ss / tt / ff) | met | +0.468 / +3.231 / +4.396 ns (R1: +0.335 / +3.485 / +4.318) | met (partial run) | partial sign-off of R2's routed database, 19907ec |
| hold slack, func (ss / tt / ff) | met | +0.214 / +0.108 / +0.047 ns (R1: +0.227 / +0.067 / +0.018) | met (partial run) | partial sign-off of R2's routed database, 19907ec |
| setup / hold slack, shift (ss / tt / ff) | met | +22.848 / +23.612 / +23.822 ns; +0.299 / +0.108 / +0.047 ns | met (partial run) | partial sign-off of R2's routed database, 19907ec |
| clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | 2.907 ns, **0.769 ns** (R1's tree: 3.592 ns, 0.490 ns on its sign-off SPEF) | insertion met, **skew open** | `scripts/clock_report.tcl` on R2's extracted parasitics, 19907ec |
| axi_clk insertion, skew (ss); gap between the clocks' means | at most 3.5 ns, 0.6 ns; 0.6 ns | 2.436 ns, 0.237 ns; 0.182 ns | met | `scripts/clock_report.tcl` on R2's extracted parasitics, 19907ec |
| clock-pin slew at typical | at most 150 ps | met (`clocks` 16 of 16; R1: 166.75 ps) | met (partial run) | partial sign-off of R2's routed database, 19907ec |
| hold buffers | at most 8% of cell area | 246 cells, 0.34% | met (R1) | `scripts/hold_buffers.tcl`, R1, d7273b4 |
| data slew and capacitance | Liberty and 1.5 ns | **32 pins over 1.5 ns (worst 1.882 ns at u_plan1 addr0[2]), 6 over capacitance at ss**, before the post-route repair stage, which did not finish | **open** | partial sign-off of R2's routed database, 19907ec |
| power (estimate, typical SRAM views) | none | 156.9 mW | no limit | sign-off run of R1, d7273b4 |
| IR drop | at most 3% per rail | 0.10% VPWR, 0.12% VGND at 5 mW per SRAM, on R1's routed database with its probe buffer swapped (estimate) | met (estimate, R1's database) | `signoff --only grid,ir` on R1's database of d7273b4, probe swapped (runs/g1_power_grid.rst) |
| DRC (kit deck) | clean | 0 markers | met on R1; not run on R2 | sign-off run of R1, d7273b4 |
| routing, LVS | clean | **R2: 10 met4 shorts and 2 spacing faults at u_outq, from supply block pins left long (fixed in 5145c26, not yet rerun); LVS not run on R2** | **open** | partial sign-off of R2's routed database, 19907ec |
| antenna | clean | **2 nets over the ratio, into u_hist2 and u_hist3 din0 on met4** (R1: 5) | **open** | partial sign-off of R2's routed database, 19907ec |
| scan chains | 8, balanced, shift clean | 8 of 1820 flops, one lockup latch, all 8 shift through | met (R1) | `scripts/scan_shift.py`, R1, d7273b4 |
| control outputs after reset | known | 9 of 9 known in a four-state run | met (R1) | `scripts/x_check.py`, R1, d7273b4 |

Power and IR figures rest on the SRAMs' typical Liberty views and are
estimates, as are timing paths through the SRAMs. The partial sign-off of
run R2 ran `timing`, `routing` and `antenna` on its detailed-routed database
before the post-route repair stage and fill; its excerpts and the clock
report are in `runs/r2_signoff_excerpts.txt`, and R1's own checks in
`runs/r1_own_checks.txt`. Rows without R2 come from R1.

## Open items

Every failing sign-off item of run R1 is in `signoff/pending`. Run R2 (the
second pass, `runs/r2_route.rst`) carries the fixes below through routing;
its whole sign-off run has not been made, so the rows stay until it is.

* Function and logic: fixed in synthesis. `-nofsm` keeps the estimator's
  state machine as written, and the register arrays are mapped word by word
  before the memory passes can widen them, so every flip-flop keeps its RTL
  name. The `rtl` check passed 7 of 7 items on a floorplan database of this
  netlist (`runs/s2_rtl_check.rst`); it has not run on R2's final netlist.
* Power grid: the cut-off rails of run R1 came from one probe buffer
  (`probec_p_8`, supply pins on met5 only) that repair placed after global
  routing, which also made R1's second short and its LVS open
  (`runs/g1_power_grid.rst`). The probe buffers are now barred. On R1's
  database with that cell swapped, `grid` passed and `ir` read 1.77 mV (0.10%)
  on VPWR and 2.15 mV (0.12%) on VGND at 5 mW per SRAM.
* Routing: the core straps now end 8 um short of every SRAM, but the block's
  VGND and VPWR pins on those straps keep their old length, and R2's router
  left 13 markers where signal routes cross them at `u_outq`'s port-0 edge.
  The power-grid stage must cut the pins with the straps; that reruns every
  stage. Two nets are over the antenna ratio after three repair rounds.
* Timing and clocks: the scripted tree (`runs/c2_clock_tree.rst`) gives clk
  3.225 ns insertion and 0.588 ns skew, axi_clk 2.710 / 0.161 ns, with means
  0.281 ns apart, on placement parasitics; the figure from extracted
  parasitics of R2 is not yet measured. Electrical misses are repaired by
  the post-route stage on extracted parasitics.
* The standard-cell count is 59,384 against the planned 38,000. No legal N
  (6 to 12) comes near it with the synthesis settings that meet timing, so N
  is 6 and the plan's size is corrected to the measured one.
* `.ci/run` took 38 minutes on a clean clone of commit 828ecb3 with an empty
  HOME, against the 20 minutes that CI aims at; synthesis now takes about
  three minutes more.
* Mutant survivors 2, 13 and 108 are proved equivalent by
  `scripts/mutants/prove_equivalent.py`. Survivors 90 and 91 are shown to
  differ from the RTL (`desc_data` while `desc_valid` is low, and an extra
  queue read), which no test from the specification can see; both stay
  listed as weaknesses in `runs/mutants.rst`.
* The B-stepping ECO (`flow/eco.tcl`, `make eco`) was tried on R1's routed
  database only: 326 of 67,724 cells moved, no flop or tree change, `frozen`
  and `equiv` pass, 27 pins stay just over 1.0 ns. Its detailed route
  rerouted the whole design (2 hours on 4 threads). It has not run on a
  signed-off base.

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
| `make signoff` | everything from a clean checkout to GDS for both revisions, the hand-off views, the own checks and the whole sign-off runs of `kutno_uwd` and `kutno_uwd-eco` with `--record`; it takes about eight hours |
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
