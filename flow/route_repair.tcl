# Repair on extracted parasitics

source flow/setup.tcl
open_stage 5_2_route
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Rename the clock nets that share their driver's name
# A SPEF reader takes NAME:NODE for a pin of the instance NAME where one exists, so the internal
# nodes of such a net are dropped and the clock net reads partly unannotated.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from their drivers"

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
# An incremental route can leave the design worse than it found it, so it runs only for a miss.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
if {$misses == 0} {
    puts "no slew, capacitance, setup or hold miss on extracted parasitics; routing kept"
    global_connect
    save_stage 5_3_repair
    exit
}
puts "$misses misses on extracted parasitics"

# Record every cell and connection
# The nets of new, resized or moved cells are rerouted afterwards, and only those.
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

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

# Find the nets to reroute
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        lappend changed_cells $name
    }
}
set reroute [dict create]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
puts "[llength $changed_cells] cells new, resized or moved; [destroy_wires [dict keys $reroute]] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231), or on a wire of an untouched net
# that it reads back as non-orthogonal (DRT-1010). The messages go to the stage's log only, so the
# nets and cells named there are read from it, their wires destroyed too, and the route run again.
set route_args [list -output_drc $report_dir/route_repair_drc.rpt -drc_report_iter_step 10 -verbose 1]
set stage_log $build_dir/logs/5_3_repair.log
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
    incr attempt
    if {$attempt > 3} {
        error "detailed routing failed after $attempt attempts: $message"
    }
    flush stdout
    set named {}
    if {[file isfile $stage_log]} {
        set handle [open $stage_log]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {DRT-1010\].* on net (\S+)} $line -> net_name]} {
                lappend named $net_name
            }
            if {[regexp {DRT-1231\]} $line]} {
                foreach word [regexp -all -inline {[^\s,:()]+} $line] {
                    set inst [$block findInst [lindex [split $word /] 0]]
                    if {$inst eq "NULL"} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            lappend named [[$iterm getNet] getName]
                        }
                    }
                }
            }
        }
        close $handle
    }
    set named [lsort -unique $named]
    if {$named eq {}} {
        error "detailed routing stopped and its log names no net or cell: $message"
    }
    puts "detailed routing stopped ($message); rerouting [destroy_wires $named] more nets"
    global_route -start_incremental
    global_route -end_incremental
}

# Repair antennas left by the reroute
repair_route_antennas $route_args 3 $report_dir/antenna_route_repair.rpt

# Report on fresh parasitics
extract_corners repaired
report_state "repaired, extracted"
report_design_area

global_connect
save_stage 5_3_repair
