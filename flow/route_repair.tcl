# Repair on extracted parasitics

source flow/setup.tcl
open_stage 5_2_antenna
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Check that no net shares a cell's name
# A SPEF reader takes NAME:NODE for a pin of the instance NAME where one exists, so such a net
# would read partly unannotated. The tree stage names its nets apart from their cells.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] shares its name with a cell"
    }
}

# Extract each corner's parasitics
# The slow corner takes the kit's maximum RC rules and the fast corner its minimum, as sign-off does.
# New and moved nets fall back to global-route estimates until the next extraction.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_corners {tag} {
    global rules stage_dir
    define_process_corner -ext_model_index 0 X
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $stage_dir/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/${tag}_$corner.spef
    }
}

# Report slack and electrical misses
proc report_state {label} {
    puts "== $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_corners routed
report_state "routed, extracted"

# Keep the routed design where nothing needs repair
# Extraction rewrites the routed wires in the database, and the router and the sign-off checks
# then read them wrongly (run R3: DRT-1010 on 53 wires, and 1,102 met3 minimum-area faults in a
# database saved after extraction). So the routed stage's file is copied, never this session's
# database.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
if {$misses == 0} {
    puts "no slew, capacitance, setup or hold miss on extracted parasitics; routing kept"
    file copy -force $stage_dir/5_2_antenna.odb $stage_dir/5_3_repair.odb
    # The copy keeps the routed stage's date, which make would read as older than this stage's stamp
    file mtime $stage_dir/5_3_repair.odb [clock seconds]
    exit
}
puts "$misses misses on extracted parasitics"

# Record every cell
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [snapshot]

# Repair slew and capacitance, then setup and hold
# Unchanged cells are locked through legalization, so that only new and resized cells move.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.04 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check the placement without the tie padding
# Diodes that the router's antenna rounds placed can stand beside a tie cell; those spots are
# judged by the DRC deck instead.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Count the changed cells
set cells_after [snapshot]
set changed_cells 0
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        incr changed_cells
    }
}

# Rip up every signal wire
# The extraction above has rewritten every routed wire, so every signal net is routed again from
# its guide, as in the routing stage.
set ripped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
puts "$changed_cells cells new, resized or moved; $ripped nets ripped up"
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt

# Route, and repair antennas
set route_args [list -output_drc $report_dir/route_repair_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
repair_route_antennas $route_args 3 $report_dir/antenna_route_repair.rpt

global_connect
save_stage 5_3_repair

# Report on fresh parasitics
# After the database is saved, since extraction rewrites the wires.
extract_corners repaired
report_state "repaired, extracted"
report_design_area
