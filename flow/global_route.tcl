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

# Delay the asynchronous resets that have the least removal margin
# The removal checks of the intake registers nearest the reset synchronizer lost up to 0.12 ns
# from these estimates to the extraction after detailed routing (run R10's global-route
# database: 0.078 to 0.088 ns here after hold repair; extracted, -0.041 ns at
# u_intake.expected_tag[3] and 0.002 to 0.026 ns at 13 more), while every other register's
# check had over 0.16 ns extracted. Each reset pin whose removal slack at the fast corner is
# under the hold margin plus that loss, 0.16 ns, gets a delay cell ahead of it, one for the pins
# of each driving net; their removal and recovery slacks are printed after.
proc delay_reset_pins {} {
    set block [ord::get_db_block]
    set loads [dict create]
    foreach inst [$block getInsts] {
        foreach term {RESET_B SET_B} {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/$term]
            set slack [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
            if {$slack < 0.16} {
                dict lappend loads [[$iterm getNet] getName] $pin
                puts [format "reset pin %s removal slack %.3f ns" [get_full_name $pin] $slack]
            }
        }
    }
    set n 0
    dict for {net pins} $loads {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pins \
            -buffer_name reset_delay_$n -net_name reset_delay_net_$n
        incr n
    }
    puts "$n reset delay cells inserted"
    estimate_parasitics -global_routing
    foreach pins [dict values $loads] {
        foreach pin $pins {
            puts [format "after: %s removal %.3f ns, recovery %.3f ns" [get_full_name $pin] \
                [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}] \
                [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]]
        }
    }
}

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
delay_reset_pins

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
