# Repair after the clock trees

source flow/setup.tcl
open_stage 4_1_cts
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# Repair slew and capacitance on the new clock loads
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -max

# Repair setup, then hold at both corners
# Hold keeps the base revision's 40 ps margin, at the fast corner as at the slow one.
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.04 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize the new cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 500}
check_placement -verbose
report_design_area

global_connect
save_stage 4_2_repair
