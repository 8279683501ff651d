# Metal-only route of the QUEUE_PEAK change, A1 stepping

source flow/setup.tcl
set a1_dir $build_dir/kutno_uwd-a1
set final_dir $a1_dir/final
set a1_reports $a1_dir/reports
file mkdir $final_dir $a1_reports
set started [clock seconds]
source flow/a1_markers.tcl

# One round of routing a session
# Round 0 routes the touched nets; each later round mends what the round before it left: router
# markers first, then antenna violations. A round runs in a session of its own, because the detailed
# router keeps its own copy of the design from one call to the next in a session, and in it a net
# that was FIXED stays fixed with its old wire after that wire is destroyed: in run A1-5 the one
# marker of round 1 stood at the same place through two more rounds in one session, and the 18
# kept nets that those rounds routed again got no wire back.
set round $::env(A1_ROUND)
set rerouted_file $a1_reports/rerouted_nets.txt
if {$round == 0} {
    # Every kept net's wiring is FIXED in this database (flow/a1_wires.py), so the router routes
    # round it and rips up only the touched nets
    read_db $a1_dir/a1_held.odb
    set f [open $a1_dir/touched_nets.txt]
} else {
    # The round before's database with every routed net FIXED again (flow/a1_wires.py), so that
    # this round moves only the nets that it mends, not those that earlier rounds routed
    read_db $a1_dir/a1_round_[expr {$round - 1}]_held.odb
    set f [open $rerouted_file]
}
set touched [lsort -unique [split [string trim [read $f]] \n]]
close $f
if {$round == 0} {
    # Each round reads the reports of the round before, so none may be left from an earlier run
    file delete {*}[glob -nocomplain $a1_reports/route_drc_*.rpt $a1_reports/antenna_*.rpt]
}
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "touched net $name is not in the database"
    }
}
puts "round $round: [llength $touched] touched nets"

# Time the change on placement estimates
if {$round == 0} {
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}

# Marking a net for routing
# The incremental global router sees only edits made after it starts, so each pin of a net to be
# routed is taken off and put back on it, and its wire goes. Without that, the guides of the net
# spare_5_hi missed its tie pin (DRT-0222). dont_touch is lifted for the edit and put back.
proc mark_for_route {net} {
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
    release_wire $net
}

# Take a net's wire away, and mark the net ROUTED, so that no rerouted net keeps the hold's FIXED mark
proc release_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireType ROUTED
}

# The kept nets with a wire segment or via within margin of a box; clock nets stay as they are
proc kept_nets_near {box margin} {
    global block touched
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    set found {}
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0
            || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        set near 0
        while {!$near && [$itr getNextPath $path]} {
            while {[$itr getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend found $net
        }
    }
    return $found
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "the router names net $name, which is not in the database"
    }
    return $net
}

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

# The nets that an antenna report names
proc antenna_nets {report} {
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

# Route in detail
# On 8 threads, fixed as in the base's routing stage, so that a rerun repeats exactly. The kept
# wires are fixed metal to the router. In run A1-2 it came down to 6 markers in five passes, each a
# short or spacing between a new net and a kept wire beside a spare's pin, then to 2 after eleven
# and 1 after nineteen, where it stayed (the run was stopped there), so a pass ends after 20
# iterations.
set_thread_count 8
set route_args [list -output_drc $a1_reports/route_drc_$round.rpt -verbose 1 -droute_end_iter 20]
set diodes_used 0
global_route -start_incremental
if {$round == 0} {
    # Route the touched nets: their old wires go, and global routing gives them new guides; every
    # other net keeps its wires
    foreach name $touched {
        set net [$block findNet $name]

        # Make the change's own nets again, since the incremental router routes no net made before
        # it started (run A1-1 left all 78 unrouted)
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
        } else {
            mark_for_route $net
        }
    }
} else {
    lassign [route_markers $a1_reports/route_drc_[expr {$round - 1}].rpt] markers names boxes
    if {$markers > 0} {
        # Router markers: every signal net that a marker names is routed again, touched or kept,
        # and a kept one is listed among the rerouted nets. The round before's nets are all FIXED in
        # this database, and the router does not move a FIXED wire. Run A1-9 routed only the kept
        # nets beside a marker: its round 4 ended with no marker, yet the sign-off's lvs found a
        # short between two touched nets (a1_level_tap_4 and a1_peak_5) where round 3's one marker
        # had led round 4 to reroute kept nets; that round 3's marker was this short is reasoned
        # from that record, whose round reports were lost, not read.
        # Where the markers name touched nets only, the kept nets within 3 um of each marker, clock
        # nets apart, are routed again too (run A1-3 kept one such marker, a1_load against net6380
        # beside the output of spare_11_o21ai_0)
        set blockers {}
        foreach name $names {
            set net [find_net $name]
            if {[$net isSpecial]} {
                continue
            }
            if {[lsearch -exact $touched [$net getName]] < 0} {
                lappend blockers $net
            } else {
                mark_for_route $net
                puts "round $round: touched net [$net getName] is routed again"
            }
        }
        if {[llength $blockers] == 0} {
            foreach box $boxes {
                lappend blockers {*}[kept_nets_near $box [expr {3 * $dbu}]]
            }
            set blockers [lsort -unique $blockers]
        }
        if {[llength $blockers] == 0} {
            error "$markers router markers remain with no kept net near them: $names"
        }
        foreach net $blockers {
            mark_for_route $net
            lappend touched [$net getName]
            puts "round $round: kept net [$net getName] is routed again"
        }
    } else {
        # Antenna violations: base_layers keeps every cell, so repair_antennas may not add diodes. A
        # violating net takes the nearest free spare diode at each of its input pins instead, and the
        # net and the tie net that the diode leaves are routed again.
        set violators [antenna_nets $a1_reports/antenna_[expr {$round - 1}].rpt]
        if {[llength $violators] == 0} {
            error "round $round has nothing to mend"
        }
        set free [spare_diodes]
        set reroute {}
        foreach name $violators {
            set net [find_net $name]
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
            release_wire $net
            lappend touched [$net getName]
        }
    }
}
# Pins that the router found without an access point when this round was tried before (a1.mk
# writes them from the router's DRT-1231 and runs the round again, up to five tries in all): their nets
# are routed again too. In runs A1-6 and A1-7 the antenna round stopped on DRT-1231 at
# u_plan_gate.slot_valid[4]/RESET_B, of the reset net net6287 that round 0 had routed, whether the
# round held that net FIXED or not (flow/route_access.tcl).
source flow/route_access.tcl
set access_file $a1_reports/access_$round.txt
foreach entry [access_nets $block $access_file] {
    lassign $entry net pin
    if {[$net getWire] ne "NULL"} {
        mark_for_route $net
    }
    lappend touched [$net getName]
    puts "round $round: net [$net getName] is routed again, since pin $pin had no access point"
}
# The incremental global route may end over capacity, and the detailed router then has the last
# word: on R12, round 0's 86 rerouted nets left one met2 gcell edge over (GRT-0232 without this).
# The marker rounds and the end rule check judge what the detailed router leaves.
global_route -end_incremental -allow_congestion -congestion_report_file $a1_reports/congestion_$round.rpt
detailed_route {*}$route_args
set touched [lsort -unique $touched]
set f [open $rerouted_file w]
puts $f [join $touched \n]
close $f

# What the round leaves
lassign [route_markers $a1_reports/route_drc_$round.rpt] markers names boxes
set violators {}
if {$markers == 0} {
    check_antennas -report_file $a1_reports/antenna_$round.rpt
    set violators [antenna_nets $a1_reports/antenna_$round.rpt]
}
puts "round $round: $markers router markers, [llength $violators] antenna nets, spare diodes used $diodes_used,\
    in [expr {[clock seconds] - $started}] s"
if {$markers > 0 || [llength $violators] > 0} {
    write_db $a1_dir/a1_round_$round.odb
    exit
}

# Clean: every net routed, and the rerouted nets recorded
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
puts "nets_rerouted [llength $touched]"

# Time the change on the new wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Write the database; flow/a1_wires.py makes the kept wiring ROUTED again and writes the final views
write_db $a1_dir/a1_routed.odb
puts "round $round: clean; saved $a1_dir/a1_routed.odb"
