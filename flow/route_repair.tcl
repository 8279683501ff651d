# Repair on extracted parasitics

source flow/setup.tcl
open_stage 5_2_route
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Rename any net that shares a cell's name
# A SPEF reader takes NAME:NODE for a pin of the instance NAME where one exists, so the internal
# nodes of such a net are dropped and the net reads partly unannotated. The tree stage now names its
# nets apart from their cells, so this finds none on its databases; it stays as a guard.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from their drivers"

source flow/route_common.tcl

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
puts "[llength $changed_cells] cells new, resized or moved; [destroy_wires [dict keys $reroute]] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt

# Route the changed nets in a fresh process
# The router stops on a pin without an access point (DRT-1231), and on some of the wires that it
# wrote itself, which it reads back as non-orthogonal (DRT-1010). Each attempt runs in
# an OpenROAD process of its own on the saved database, so that a stop leaves no half-read router
# behind: a stopped attempt destroys the wires of the nets that its log names, saves the database
# and exits with code 3. A route started on a saved database rips up and reroutes every net in its
# first pass (37,219 markers in run R3), so a stop costs a whole route either way. The fourth
# attempt destroys every signal wire and routes from the guides.
flush stdout
write_db $stage_dir/5_3_unrouted.odb
set attempt 0
while 1 {
    incr attempt
    set ::env(ROUTE_ATTEMPT) $attempt
    puts "detailed route, attempt $attempt"
    flush stdout
    if {![catch {exec openroad -no_init -exit -threads 8 flow/route_repair_route.tcl >@ stdout 2>@ stderr} message]} {
        break
    }
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3 || $attempt >= 4} {
        error "detailed routing failed in attempt $attempt: $message"
    }
}
