# Detailed routing

source flow/setup.tcl
open_stage 5_1_grt
# Routing runs on 8 threads, fixed, so a rerun repeats exactly
set_thread_count 8

# Route
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list \
    -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by the detailed routes
repair_route_antennas $route_args 3 $report_dir/antenna_route.rpt
report_design_area

save_stage 5_2_route
