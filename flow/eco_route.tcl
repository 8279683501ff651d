# Detailed route of the B stepping's ECO stage and of its touch-up
#
# The database holds the clock nets' wiring alone, marked FIXED by flow/a1_wires.py, so the router
# routes every other signal net from its guides round the clock trees and never rips them up.
# The route runs in a session of its own, since the FIXED mark is read when the database is.
#
#     ECO_ROUTE_IN=DB ECO_ROUTE_OUT=DB ECO_ROUTE_NAME=NAME openroad flow/eco_route.tcl
#         NAME prefixes the reports in the ECO's reports folder (route_drc, antenna)

source flow/setup.tcl
set eco_reports $build_dir/kutno_uwd-eco/reports
file mkdir $eco_reports
set name $::env(ECO_ROUTE_NAME)
set started [clock seconds]

read_db $::env(ECO_ROUTE_IN)
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func_eco.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Count the held and the unrouted nets
set held 0
set held_nets {}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr held
        lappend held_nets $net
        if {[$net getWireType] ne "FIXED"} {
            error "net [$net getName] has wiring that is not FIXED"
        }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$held == 0} {
    error "no held wiring in $::env(ECO_ROUTE_IN)"
}
puts "$held nets held FIXED, $unrouted to route"

# Route in detail
# On 8 threads, fixed as in the base's routing stage, so that a rerun repeats exactly.
set_thread_count 8
set drc_report $eco_reports/${name}_route_drc.rpt
file delete -force {*}[glob -nocomplain $drc_report*]
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
proc check_markers {report} {
    set f [open $report]
    set markers [regexp -all {violation type:} [read $f]]
    close $f
    if {$markers > 0} {
        error "detailed route left $markers markers"
    }
}
check_markers $drc_report

# Save the route before the antenna repair
write_db [file rootname $::env(ECO_ROUTE_OUT)]_before_antenna.odb

# Repair antennas
# The antenna repair takes a net whose flag is not ROUTED for a net without detailed routing and
# builds its wire from the guides, which stopped run E13 on a held clock net (ANT-0016, cannot
# create wire for clk_leaf_216_net). The held nets' flag is set to ROUTED while the global router
# works, and to FIXED again before each detailed route. The wiring stays encoded FIXED throughout.
proc flag_held {type} {
    foreach net $::held_nets {
        $net setWireType $type
    }
}

# Keep the held wiring across each global-router step
# The global router destroys the wire of every net that it marks dirty in an incremental route (a
# net with a new pin, a moved cell or changed pin access), held nets among them, and the detailed
# router never writes back, in the same session, a net that it first read as FIXED: so runs E14 and
# E15 lost six held clock nets. Each held wire is copied before a global-router step and attached
# again after it when the net's pins and their cells' places are unchanged. The detailed router
# still holds the same shapes for the net and keeps them.
proc held_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc copy_held {} {
    set copies {}
    foreach net $::held_nets {
        set copy [odb::dbWire_create $::block]
        $copy append [$net getWire]
        dict set copies $net [list $copy [held_pins $net]]
    }
    return $copies
}
proc restore_held {copies step} {
    set restored {}
    dict for {net entry} $copies {
        lassign $entry copy pins
        if {[$net getWire] ne "NULL"} {
            # A copy that is not attached warns when destroyed (ODB-0062, wire has no net)
            suppress_message ODB 62
            odb::dbWire_destroy $copy
            unsuppress_message ODB 62
            continue
        }
        if {[held_pins $net] ne $pins} {
            error "held net [$net getName] lost its wiring in $step, and its pins or their places changed"
        }
        $copy attach $net
        lappend restored [$net getName]
    }
    puts "held wiring attached again after $step: [llength $restored] $restored"
}

# Stop when a detailed route leaves a held net without wiring
proc check_held {step} {
    set lost {}
    foreach net $::held_nets {
        if {[$net getWire] eq "NULL"} {
            lappend lost [$net getName]
        }
    }
    if {[llength $lost] > 0} {
        write_db [file rootname $::env(ECO_ROUTE_OUT)]_unrouted.odb
        error "held nets without wiring after $step: [llength $lost] $lost"
    }
}

# Rounds of diodes, as in the base: with one, the ECO of run R3's base left two nets over the
# ratio (468 and 606 against 400). Each round is an incremental route of a few minutes. A clock
# net routed again is don't-touch, and a diode for it stopped run E11 (ODB-0373), so a clock net
# over the ratio has the flag lifted for the repair, and the log names it.
proc antenna_nets {report} {
    set nets {}
    set f [open $report]
    foreach line [split [read $f] \n] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> net_name]} {
            lappend nets $net_name
        }
    }
    close $f
    return [lsort -unique $nets]
}
set antenna_report $eco_reports/${name}_antenna.rpt
proc diode_rounds {first last} {
    global block antenna_report route_args drc_report
    for {set round $first} {$round <= $last && [check_antennas -report_file $antenna_report] > 0} {incr round} {
        set lifted {}
        foreach net_name [antenna_nets $antenna_report] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend lifted $net
            }
        }
        if {[llength $lifted] > 0} {
            puts "antenna round $round: clock nets open to diodes: [lmap net $lifted {$net getName}]"
        }
        set copies [copy_held]
        flag_held ROUTED
        repair_antennas -ratio_margin 20
        flag_held FIXED
        restore_held $copies "round $round's global repair"
        foreach net $lifted {
            $net setDoNotTouch 1
        }
        detailed_route {*}$route_args
        check_markers $drc_report
        check_held "round $round's detailed route"
    }
}
diode_rounds 1 3

# A signal net still over the ratio gets a buffer beside its violating inputs
# In run E13's third route, _03695_ kept 680 against 400 on met1 after three rounds: its 150 um of
# met1 reached the flop's D pin, the driver joined it only through a met2 jog, and each diode,
# beside the flop, joined it through met2 too, so the pin's met1 never held a diffusion. A buf_8
# beside the pins takes the long wire on an input of 0.7425 um2, 4.7 times the flop's D pin, and
# the global router routes both nets again, the long one on met3 (tried on E13's routed database).
# Its name starts with antenna_buffer; the log names each net (flow/antenna_buffers.tcl).
source flow/antenna_buffers.tcl
if {[check_antennas -report_file $antenna_report] > 0} {
    set violating [antenna_pins $antenna_report]
    if {[dict size $violating] == 0} {
        error "antenna report names no violating pin"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set copies [copy_held]
    flag_held ROUTED
    global_route -start_incremental
    insert_antenna_buffers $block $violating
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement {60 30}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    flag_held FIXED
    restore_held $copies "the buffers' global route"
    detailed_route {*}$route_args
    check_markers $drc_report
    check_held "the buffers' detailed route"
    diode_rounds 4 5
}
set left [check_antennas -report_file $antenna_report]
if {$left > 0} {
    error "$left nets over the antenna ratio after the buffers"
}

# Every net with two pins or more must have wiring
# Each net without it is named (ODB-0232), held or not, and the stage stops with the database
# written beside the output. In run E14 six held clock nets lost their wiring in the database during
# the antenna rounds. Their held wiring, copied back from the held input, drew 43 router markers
# against 11 other nets (40 shorts on met1, met2 and via, by the router's rule check), so the
# router had routed through their space, and a copy does not mend such a net.
if {![design_is_routed -verbose]} {
    set lost {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend lost [expr {$net in $held_nets ? "[$net getName] (held)" : [$net getName]}]
        }
    }
    write_db [file rootname $::env(ECO_ROUTE_OUT)]_unrouted.odb
    error "[llength $lost] nets without wiring: [lrange $lost 0 9]"
}

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area

write_db $::env(ECO_ROUTE_OUT)
puts "saved $::env(ECO_ROUTE_OUT) in [expr {[clock seconds] - $started}] s"
