# Kutno-UWD sign-off configuration, A1 stepping
include = ["signoff/kutno_uwd.limits.toml", "signoff/kutno_uwd.power.toml"]
design = "build/kutno_uwd-a1/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# QUEUE_PEAK is added on spare cells of the A stepping's routed database. The final netlist is proved
# against the synthesis of the patched copy, and the layout against the A stepping's final database.
[files]
synth = "build/kutno_uwd-a1/orfs/results/sky130hd/kutno_uwd/base/1_2_yosys.v"
odb = "build/kutno_uwd-a1/final/6_final.odb"
gds = "build/kutno_uwd-a1/final/kutno_uwd.gds"

[frozen]
start = "build/kutno_uwd/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "base_layers"]

# Modes
# The A1 stepping ships at the A stepping's grade, under its constraints.
[[mode]]
name = "func"
sdc = ["constraints/kutno_uwd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kutno_uwd_shift.sdc"]

# Ports that the specification gives no budget
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# SRAM run-time views, made by scripts/make_sram_views.py from the kit's typical views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*"]
reason = "the kit's SRAM views give address and mask pins a 0.04 ns transition limit that no sky130hd driver meets at ss (buf_16 gives about 46 ps into the bare pin); the run-time views drop it and the pins are held to the SDC's 1.5 ns"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the RTL ties scan_out low and leaves scan_in open"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"

# Resets
# Shift mode only moves the scan chains and is not searched, so the reset bypass of test mode needs no entry.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each domain's reset enters through a two-flop synchronizer on its own clock"
