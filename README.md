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

<img src="runs/placed.png" width="480" alt="placed kutno_uwd">

The picture shows the placed design of run P5 (commit 6ad0518): the plan
banks and two history macros along the north edge, two history macros and the
output queue along the south edge, and the logic in the central band, with the
registers coloured by unit.

## Status

The RTL, the testbench and the flow through detailed placement are in place
at full size. Clock-tree synthesis, routing, GDS and the full sign-off run are
not done yet, so the design is **not signed off**. The open items are listed
below. `signoff/pending` has no rows yet, because no full sign-off run has
been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput (`ingest_pct`) | 100 | 100 | bench workload, 6ad0518 |
| flag latency (`detect_latency_cycles`) | at most 12 | 11 | bench workload, 6ad0518 |
| estimate time (`estimate_cycles`) | at most 160 | 99 (109 at most over all runs) | bench workload, 6ad0518 |
| bench runs | all pass | 12 of 12 runs pass | `signoff --only design,bench`, 6ad0518 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | `signoff --only mutants`, 6ad0518 |
| standard cells | about 38,000 | 59,034 (0.558 mm2) at N = 6 | synthesis of run P5, 6ad0518 |
| starting utilization | 44% | 44.1% at the floorplan, 47% after placement | run P5, 6ad0518 |
| outline | about 1.6:1 | core 2871.8 x 1792.5 um (1.602:1), die 2891.9 x 1815.0 um | run P5, 6ad0518 |
| setup slack at placement, clk (ss_100C_1v60) | -0.625 ns or better at placement | +0.529 ns (TNS 0) | run P5, 6ad0518 |
| setup slack at placement, axi_clk | met | +3.313 ns | run P5, 6ad0518 |
| scan chains | 8, balanced | 8 of 1820 flops, one lockup latch | run P5, 6ad0518 |
| insertion delay, skew, hold, transitions, IR drop, DRC, LVS | see the specification | not measured yet | |

## Open items

* The standard-cell count is 59,034 against the planned 38,000. No legal N
  (6 to 12) comes near it with the synthesis settings that meet timing, so N
  is 6 and the plan's size is corrected to the measured one. A scratch
  synthesis with ORFS's stock ABC script gave about 40,500 cells at N = 6,
  but its ripple adders were not timed, so it is not used.
* The SRAM supply stripes reach the block's grid only through the chip's met5
  straps, because the kit's LEF obstructs met1 to met4 around the rings. The
  flow's supply check adds the met5 straps in its own session; the sign-off
  macros and grid checks will fail on it until the block joins the rings
  inside met4.
* The port-1 tie cells of the corner macros are legalized several hundred
  microns from their pins (run P1).
* `make test` took 36 minutes on a clean clone (global placement alone takes
  27), against the 20 minutes that CI aims at.
* Not run yet: clock trees, routing, GDS, the full sign-off in both modes,
  coverage, gate-level simulation, the four-state Icarus run, scan shift
  simulation, IR drop, DRC and LVS. The RTL is not frozen.
* The plan gate and register file do not elaborate in Icarus 13 (multi-
  dimensional packed arrays indexed in loops), so the four-state run will
  need the netlist or a rewrite of those lines.
* Mutant survivors 2, 13, 90, 91 and 108 are argued equivalent or
  unobservable in `runs/mutants.rst`; the tool proved none of them.

## Using the repository

The tools are those of the machine's image: OpenROAD, Yosys with read_slang,
Verilator, Icarus, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the
sky130A PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and is needed for the tests.

| command | what it does |
|---|---|
| `make test` | the test command: the model's tests, `signoff run --only lock,design,bench,mutants`, and the flow through placement with its checks and `signoff run --early` |
| `make synth` | ORFS synthesis into `build/orfs` |
| `make place` | the project's OpenROAD stages from floorplan to detailed placement, each saving a database in `build/kutno_uwd` |
| `make report`, `make image` | placed timing at ss_100C_1v60 and the layout picture |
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
