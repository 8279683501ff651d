# Metal-only route of the QUEUE_PEAK change, A1 stepping

source flow/setup.tcl
set a1_dir $build_dir/kutno_uwd-a1
set final_dir $a1_dir/final
set a1_reports $a1_dir/reports
file mkdir $final_dir $a1_reports
set started [clock seconds]

read_db $a1_dir/a1_mapped.odb
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the touched nets
set f [open $a1_dir/touched_nets.txt]
set touched [lsort -unique [split [string trim [read $f]] \n]]
close $f
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "touched net $name is not in the database"
    }
}
puts "[llength $touched] touched nets"

# Time the change on placement estimates
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Route the touched nets globally
# Their old wires go, and global routing gives them new guides; every other net keeps its wires.
# The incremental router sees only edits made after it starts, and the spares were connected in the
# mapping session, so each pin of a touched net is taken off and put back on it here. Without that,
# the guides of the net spare_5_hi missed its tie pin (DRT-0222).
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]

    # Make the change's own nets again, since the incremental router routes no net made before it
    # started (run A1-1 left all 78 unrouted)
    if {[string match a1_* $name]} {
        set pins [$net getITerms]
        foreach iterm $pins {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        foreach iterm $pins {
            $iterm connect $net
        }
        foreach iterm $pins {
            [$iterm getInst] setDoNotTouch [string match spare_* [[$iterm getInst] getName]]
        }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_held
    }
    $net setDoNotTouch $held
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $a1_reports/congestion.rpt

# Route in detail
# On 8 threads, fixed as in the base's routing stage, so that a rerun repeats exactly.
set_thread_count 8
set route_args [list -output_drc $a1_reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args
puts "routed in [expr {[clock seconds] - $started}] s"

# Mend antennas with spare diodes
# base_layers keeps every cell, so repair_antennas may not add diodes. A violating net takes the
# nearest free spare diode at each of its input pins instead, and the net and the tie net that
# the diode leaves are routed again.
proc spare_diodes {} {
    global block
    set free {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_diode_\d+$} [$inst getName]]} {
            set net [[$inst findITerm DIODE] getNet]
            if {$net ne "NULL" && [regexp {^spare_\d+_lo$} [$net getName]]} {
                lappend free $inst
            }
        }
    }
    return $free
}

proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set f [open $report]
    foreach line [split [read $f] \n] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $f
    return [lsort -unique $nets]
}

set round 0
set diodes_used 0
while {[llength [set violators [antenna_nets $a1_reports/antenna_$round.rpt]]] > 0} {
    if {$round == 3} {
        error "antenna violations remain after $round rounds: $violators"
    }
    incr round
    set free [spare_diodes]
    set reroute {}
    global_route -start_incremental
    foreach name $violators {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_distance 0
            foreach diode $free {
                lassign [$diode getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $diode
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "no free spare diode for $name"
            }
            set free [lsearch -all -inline -not -exact $free $best]
            set tie [[$best findITerm DIODE] getNet]
            $best setDoNotTouch 0
            $tie setDoNotTouch 0
            [$best findITerm DIODE] disconnect
            [$best findITerm DIODE] connect $net
            $tie setDoNotTouch 1
            $best setDoNotTouch 1
            lappend reroute $tie $net
            incr diodes_used
            puts [format "round %d: %s takes %s, %.1f um from %s" $round $name [$best getName] \
                [expr {$best_distance / double($dbu)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach net [lsort -unique $reroute] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched [$net getName]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
set touched [lsort -unique $touched]
puts "antenna rounds $round, spare diodes used $diodes_used"
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    write_db $a1_dir/a1_unrouted.odb
    error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

# Record the rerouted nets
set f [open $a1_reports/rerouted_nets.txt w]
puts $f [join $touched \n]
close $f
puts "nets_rerouted [llength $touched]"

# Time the change on the new wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Write the database, the DEF and the netlist
write_db $final_dir/6_final.odb
write_def $final_dir/kutno_uwd.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} $final_dir/kutno_uwd.v
puts "saved $final_dir/6_final.odb in [expr {[clock seconds] - $started}] s"
