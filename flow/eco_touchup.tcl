# ECO touch-up on the sign-off's extraction of the ECO, B stepping
#
# The ECO repairs transitions on the base's parasitics and then routes every signal net again.
# In run E5 that left 15 pins over 1.0 ns (worst 1.053 ns) on the sign-off's own extraction: a
# 535 um net whose reroute added a third to its wire capacitance (0.789 ns on the base, 1.017 ns
# after), and a net whose load the repair upsized after the net itself had been judged (0.944 ns,
# then 1.053 ns). This stage reads the sign-off's extraction of the ECO's routed database and
# repairs only the nets within 10% of the limit, then rips up every signal net but the clock nets,
# which flow/eco_route.tcl routes again from their guides, of which only the changed cells' nets
# have new ones. With no pin within 10% of the limit, the routed ECO is final as it stands.

source flow/setup.tcl
set eco_dir $build_dir/kutno_uwd-eco
set final_dir $eco_dir/final
set eco_reports $eco_dir/reports
file mkdir $final_dir $eco_reports
set parasitics_dir $eco_dir/route_signoff/parasitics
set started [clock seconds]

# Open the routed ECO with the revision's constraints
read_db $eco_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func_eco.sdc
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*df*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__*dlclkp* */sky130_fd_sc_hd__clk*
    */sky130_fd_sc_hd__conb*}]
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $parasitics_dir/ss_100C_1v60.spef
read_spef -corner fast $parasitics_dir/ff_n40C_1v95.spef
set data_limit 1.0

# Pins over a transition limit
# The limit is lowered for the report alone and set back to the specification's.
proc slew_violators {limit report} {
    global data_limit
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $data_limit [current_design]
    set pins {}
    set f [open $report]
    foreach line [split [read $f] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "unparsed line in $report: $line"
        }
    }
    close $f
    return [lsort -unique $pins]
}

proc report_step {step} {
    global started data_limit eco_reports
    set over [llength [slew_violators $data_limit $eco_reports/touchup_slew.rpt]]
    puts [format "%s: setup %s ns, hold %s ns, %d pins over %.1f ns, %d capacitance violations, %d s" $step \
        [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3] \
        $over $data_limit [sta::max_capacitance_violation_count] [expr {[clock seconds] - $started}]]
    if {$over != [sta::max_slew_violation_count]} {
        error "$over pins parsed over the limit, against [sta::max_slew_violation_count] counted"
    }
}
report_step "routed ECO"

# Record every cell and the nets marked dont-touch
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [snapshot]
set touch_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend touch_nets $net
    }
}

# Keep the routed ECO when no pin is within 10% of the limit
# It is then final as it stands: the database, DEF and netlist are copied, and nothing is routed again.
file delete -force $eco_dir/touchup_ripped.odb
if {[llength [slew_violators [expr {0.9 * $data_limit}] $eco_reports/touchup_candidates_0.rpt]] == 0} {
    foreach {from to} [list 6_final.odb 6_final.odb kutno_uwd.def kutno_uwd.def kutno_uwd.v kutno_uwd.v] {
        file copy -force $eco_dir/$from $final_dir/$to
    }
    puts "no pin within 10% of the limit: the routed ECO is final, copied to $final_dir"
    exit
}

# Repair the nets within 10% of the limit, and nothing else
# Every other net is marked dont-touch, so that the repair can only resize the drivers of those
# nets or buffer them. Cells stay free, since a buffer in front of some loads reconnects them
# (RSZ-3006 with the loads marked too). Resizing a driver loads its own input net, so the search
# is repeated until no pin is within the margin, three rounds at most.
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators [expr {0.9 * $data_limit}] $eco_reports/touchup_candidates_$round.rpt]
    if {[llength $pins] == 0} {
        break
    }
    set nets [dict create]
    # The database escapes the brackets of register names, so pins are found through the timer.
    foreach pin $pins {
        if {[string first / $pin] < 0} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        }
        dict set nets [$net getName] $net
    }
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {![dict exists $nets [$net getName]]}]
    }
    puts "round $round: [llength $pins] pins on [dict size $nets] nets within 10% of the limit"
    repair_design -slew_margin 20 -cap_margin 20
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net $touch_nets {
    $net setDoNotTouch 1
}
report_step "repair"

# Legalize the new and resized cells
# Every other cell is locked, so that nothing else moves.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {60 30}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $eco_reports/touchup_congestion.rpt

# Count the changed cells
set changed {}
dict for {name entry} [snapshot] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        lappend changed $name
    }
}
if {[llength $changed] == 0} {
    error "the touch-up changed no cell"
}

# Rip up every signal wire, and the clock wires over changed cells
# A route of the changed cells' nets alone, every other wire kept, was tried in run E6: it stopped
# on DRT-1231 (a pin without an access point among the kept wires), and with that cell's nets
# ripped up too it stalled at 323 markers (shorts between rerouted and kept nets, and spacing on
# the kept clock trunks), which stayed when the nets they named were ripped up as well. The ECO
# stage's own such route stalled at some 6,800. Every signal net is therefore routed again from
# its guides; only the changed nets have new ones. The clock nets keep their wiring, as in the ECO
# stage, held FIXED by flow/a1_wires.py for flow/eco_route.tcl, which routes the rest, but for
# those whose low-layer wiring lies over a changed cell (flow/eco_clock_rip.tcl).
source flow/eco_clock_rip.tcl
set changed_insts {}
foreach name $changed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend changed_insts $inst
    }
}
puts "[llength $changed] cells new, resized or moved"
rip_up_for_eco $block $changed_insts

write_db $eco_dir/touchup_ripped.odb
puts "saved $eco_dir/touchup_ripped.odb in [expr {[clock seconds] - $started}] s"
