# Kutno-UWD unique-word burst acquirer: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000 standard cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop per rail, flat block

[timing]
max_slew_ns = 1.5                  # data nets, base revision

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.04, 0.35]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.04, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.04, 0.35]

# Channelizer interface, west
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "sf_strobe"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Lane interface, east
[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AXI4-Lite and interrupt, north
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0

[routing]
top_layer = "met4"                 # met5 is chip power
top_supply_layer = "met4"

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_ingest_pct"
min = 100

[[goal]]
figure = "bench_detect_latency_cycles"
max = 12

[[goal]]
figure = "bench_estimate_cycles"
max = 160

# Outline at RTL freeze: 44% starting utilization of the synthesized cells and the seven
# macros, about 1.6:1, with a 10 um ring between core and die
[[goal]]
figure = "die_area_um2"
max = 5260000
