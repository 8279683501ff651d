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

<img src="runs/routed.png" width="480" alt="routed kutno_uwd">

The picture shows the routed design of run R1 (figures from commit d7273b4):
the plan banks and two history macros along the north edge, two history
macros and the output queue along the south edge, and the logic in the
central band coloured by unit, with the clock-tree buffers in black.

## Status

The design has gone through every stage to GDS once (run R1), and the whole
sign-off run has been made on it in both modes. It is **not signed off**:
22 checks pass, 8 fail, and each miss is listed in `signoff/pending` with its
figure and cause. The RTL is frozen at commit 0b992dd (see the plan's last
section).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | sign-off run of R1, d7273b4 |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | sign-off run of R1, d7273b4 |
| estimate time (`estimate_cycles`) | at most 160 | 99 | sign-off run of R1, d7273b4 |
| bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL; 24 of 24 gate-level runs | sign-off run of R1, d7273b4 |
| coverage (lines / branches) | 90% / 90% | 99.87% / 99.40%, no exclusion | `signoff --only design,bench,coverage,mutants`, 97804e2 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | sign-off run of R1, d7273b4 |
| standard cells | about 38,000 | 59,027 after synthesis; 729,456 um2 of cells routed | sign-off run of R1, d7273b4 |
| outline | about 1.6:1 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um | run R1, d7273b4 |
| utilization | 44% at the start | 44.1% at the floorplan, 48.4% routed | `scripts/utilization.tcl`, R1 |
| setup slack, func (ss / tt / ff) | met | +0.335 / +3.485 / +4.318 ns | sign-off run of R1, d7273b4 |
| hold slack, func (ss / tt / ff) | met | +0.227 / +0.067 / +0.018 ns | sign-off run of R1, d7273b4 |
| setup / hold slack, shift (ss / tt / ff) | met | +20.996 / +22.492 / +23.068 ns; +0.227 / +0.067 / +0.018 ns | sign-off run of R1, d7273b4 |
| clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | **4.127 ns**, 0.487 ns | `scripts/clock_report.tcl`, R1 |
| axi_clk insertion, skew (ss) | at most 3.5 ns, 0.6 ns | 3.127 ns, 0.234 ns | `scripts/clock_report.tcl`, R1 |
| clock-pin slew at typical | at most 150 ps | **166.75 ps** (24 of 14,561 pins over) | sign-off run of R1, d7273b4 |
| hold buffers | at most 8% of cell area | 246 cells, 0.34% | `scripts/hold_buffers.tcl`, R1 |
| data slew and capacitance | Liberty and 1.5 ns | **46 pins over 1.5 ns (worst 1.753 ns), 8 over capacitance at ss, 3 SRAM outputs at tt** | sign-off run of R1, d7273b4 |
| power (estimate, typical SRAM views) | none | 156.9 mW | sign-off run of R1, d7273b4 |
| IR drop | at most 3% per rail | **not measured** (the grid check fails first) | sign-off run of R1, d7273b4 |
| DRC (kit deck) | clean | 0 markers | sign-off run of R1, d7273b4 |
| routing, LVS | clean | **2 met4 shorts with VPWR, 1 open** | sign-off run of R1, d7273b4 |
| antenna | clean | **5 nets over the ratio** | sign-off run of R1, d7273b4 |
| scan chains | 8, balanced, shift clean | 8 of 1820 flops, one lockup latch, all 8 shift through | `scripts/scan_shift.py`, R1 |
| control outputs after reset | known | 9 of 9 known in a four-state run | `scripts/x_check.py`, R1 |

Power and IR figures rest on the SRAMs' typical Liberty views and are
estimates. The clock figures of the own script use placement parasitics on
the routed database; the excerpts of every own check are in
`runs/r1_own_checks.txt`.

## Open items

Every failing sign-off item is in `signoff/pending`. By class:

* Function and logic: the `rtl` check finds 1,799 of 14,172 registers that
  differ from the RTL, because Yosys re-encodes the estimator's state machine.
  A scratch synthesis with `-nofsm` leaves 148, in registers that flat
  synthesis merged (`runs/s1_rtl_check.rst`). The bench passes on both
  netlists. The flow keeps its synthesis settings until the next full pass.
* Power grid: `check_power_grid` reads the rails south-west of `u_hist2` as
  cut off on every database saved from the global-route stage on, though the
  special wiring is the same as on the clock-tree database, where it reads
  whole. A rerun of that stage read the grid whole after every step up to the
  save, so the difference appears only when the saved database is read again.
  The cause is not found, and it is not shown to be the tool's. The IR drop
  could not be measured because of it.
* Routing: two met4 shorts with VPWR. One is a core strap that ends at the
  output queue's port-0 edge within 0.3 um of a pin; the straps must end a few
  microns short of the macro edges. An ECO stage that shortened them on the
  routed database stopped with DRT-1231 and is not part of the flow
  (`runs/r1_route.rst`). The other short's cause is not found. Five nets are
  over the antenna ratio after three repair rounds.
* Timing and clocks: clk's insertion delay is 4.127 ns against 3.5 ns after
  five tree structures (`runs/c1_clock_tree.rst`); 24 clock pins are over
  150 ps at typical; 46 data pins are over the 1.5 ns slew limit and 11 over
  capacitance. These call for a repair round with extracted parasitics, which
  is the hold and transition ECO revision's work.
* The standard-cell count is 59,027 against the planned 38,000. No legal N
  (6 to 12) comes near it with the synthesis settings that meet timing, so N
  is 6 and the plan's size is corrected to the measured one.
* `.ci/run` took 38 minutes on a clean clone of commit 828ecb3 with an empty
  HOME, coverage included, with global placement alone at about 30 minutes,
  against the 20 minutes that CI aims at.
* Mutant survivors 2, 13, 90, 91 and 108 are argued equivalent or
  unobservable in `runs/mutants.rst`; the tool proved none of them.
* The port-1 tie cells of the corner macros are legalized several hundred
  microns from their pins (run P1).

## Using the repository

The tools are those of the machine's image: OpenROAD, Yosys with read_slang,
Verilator, Icarus, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sky130A PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is needed for the tests.

| command | what it does |
|---|---|
| `make test` | the test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through placement with its checks and `signoff run --early` |
| `make synth` | ORFS synthesis into `build/orfs` |
| `make place` | the project's OpenROAD stages from floorplan to detailed placement, each saving a database in `build/kutno_uwd` |
| `make cts`, `make route` | the clock trees and repair, then global and detailed routing and fill |
| `make gds`, `make handoff` | the GDS, and the hand-off views (GDS, abstract LEF, Liberty and SPEF of each corner, netlist, SDC) in `build/handoff` |
| `make signoff` | everything from a clean checkout to GDS, the hand-off views, the own checks and the whole sign-off run with `--record`; it takes about four hours |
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
