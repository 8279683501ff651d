# Global routing

source flow/setup.tcl
open_stage 4_2_repair
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve room on the lower layers
# met1 carries the rails and most pin access, and met2 the pin escapes, so those keep more spare
# tracks for detailed routing; met3 and met4 are nearly free above the logic.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# Route
pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# Repair with routed parasitics
# Extraction after detailed routing read up to 25% more slew than these estimates in run R2 (32 pins
# over 1.5 ns, worst 1.882 ns at an SRAM address), so slew and capacitance are repaired here with
# margins of that size, and the routed design should need no repair.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 30 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.04 -verbose

# Legalize and reroute what repair changed
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
detailed_placement -max_displacement {800 500}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Protect long nets with diodes
# Diodes go in while the routes are still global, so one detailed route takes them in.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/antenna_grt.rpt

# Report the result
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

global_connect
save_stage 5_1_grt
