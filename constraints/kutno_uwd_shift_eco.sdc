# Kutno-UWD scan shift mode, B stepping

# Clocks
# The tester shifts both domains at 20 MHz from one source, in phase
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
# The extended-life grade adds 20 ps of hold margin for ageing
set_clock_uncertainty -hold 0.06 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they take a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Select scan shift and bypass the reset synchronizers
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds both resets released for the whole shift
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit transitions
# Data nets are held to 1.0 ns for hot-carrier lifetime
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Scan chains on clk
set_input_delay {*}$clk_reference -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]

# Functional ports on clk
set clk_in [get_ports {smp_valid smp_i[*] smp_q[*] smp_carrier[*] sf_strobe desc_ready}]
set clk_out [get_ports {smp_ready det_valid det_carrier[*] desc_valid desc_data[*]}]
set_input_delay {*}$clk_reference -max 20.0 $clk_in
set_input_delay {*}$clk_reference -min 0.0 $clk_in
set_output_delay {*}$clk_reference -max 20.0 $clk_out
set_output_delay {*}$clk_reference -min 0.0 $clk_out

# Functional ports on axi_clk
set axi_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$axi_reference -max 20.0 $axi_in
set_input_delay {*}$axi_reference -min 0.0 $axi_in
set_output_delay {*}$axi_reference -max 20.0 $axi_out
set_output_delay {*}$axi_reference -min 0.0 $axi_out
