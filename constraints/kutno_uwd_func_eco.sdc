# Kutno-UWD functional mode, B stepping

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
# axi_clk comes from the same root as clk, so both start at 0 and are timed together
create_clock -name axi_clk -period 25.0 [get_ports axi_clk]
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

# Hold scan and the reset bypass off in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# Channelizer on clk, west
set channelizer_in [get_ports {smp_valid smp_i[*] smp_q[*] smp_carrier[*] sf_strobe}]
set_input_delay {*}$clk_reference -max 5.0 $channelizer_in
set_input_delay {*}$clk_reference -min 0.0 $channelizer_in
set_output_delay {*}$clk_reference -max 5.0 [get_ports smp_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports smp_ready]

# Lanes on clk, east
set lanes_out [get_ports {det_valid det_carrier[*] desc_valid desc_data[*]}]
set_input_delay {*}$clk_reference -max 6.0 [get_ports desc_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports desc_ready]
set_output_delay {*}$clk_reference -max 6.0 $lanes_out
set_output_delay {*}$clk_reference -min 0.0 $lanes_out

# AXI4-Lite and interrupt on axi_clk, north
set axi_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$axi_reference -max 11.0 $axi_in
set_input_delay {*}$axi_reference -min 0.0 $axi_in
set_output_delay {*}$axi_reference -max 11.0 $axi_out
set_output_delay {*}$axi_reference -min 0.0 $axi_out

# Scan ports on clk, south
# The chains are stitched into the functional flops, so their ends stay timed here as well.
set_input_delay {*}$clk_reference -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]

# Resets, south
# Both resets are asynchronous and enter through two-flop synchronizers; bound the wire to the first stage instead of timing it to a clock.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
# The synchronizer samples the reset at any phase, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
