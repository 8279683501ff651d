# Antenna buffers on the routed design
# A signal net that the routing stage's three diode rounds leave over the antenna ratio gets a buf_8
# beside its violating inputs (flow/antenna_buffers.tcl); every other cell stays where it is, the
# global router routes the touched nets again, and the detailed router routes what that changed,
# followed by up to three more diode rounds. A design with no such net passes unchanged. A net still
# over the ratio stops the stage.

source flow/setup.tcl
source flow/antenna_buffers.tcl
open_stage 5_2_route
# Routing runs on 8 threads, fixed, so a rerun repeats exactly
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

set report $report_dir/antenna_buffers.rpt
if {[check_antennas -report_file $report] == 0} {
    puts "no net over the antenna ratio; routing kept"
    file copy -force $stage_dir/5_2_route.odb $stage_dir/5_2_antenna.odb
    # The copy keeps the routed stage's date, which make would read as older than this stage's stamp
    file mtime $stage_dir/5_2_antenna.odb [clock seconds]
    exit
}
set violating [antenna_pins $report]
if {[dict size $violating] == 0} {
    error "antenna report names no violating pin"
}

# Buffer the nets, moving only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
insert_antenna_buffers $block $violating
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {60 30}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again the nets of pins that an earlier try of this stage found without an access point
# Each pin is taken off its net and put back, so that the incremental global router sees the net,
# and the net's wire goes.
source flow/route_access.tcl
foreach entry [access_nets $block $report_dir/access_antenna.txt] {
    lassign $entry net pin
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "net [$net getName] is routed again, since pin $pin had no access point"
}
global_route -end_incremental

# Route and repair
set route_args [list -output_drc $report_dir/route_antenna_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
repair_route_antennas $route_args 3 $report_dir/antenna_route_antenna.rpt
set left [check_antennas -report_file $report_dir/antenna_route_antenna.rpt]
if {$left > 0} {
    error "$left nets over the antenna ratio after the buffers"
}
report_design_area

save_stage 5_2_antenna
