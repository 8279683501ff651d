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
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr held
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
set f [open $drc_report]
set markers [regexp -all {violation type:} [read $f]]
close $f
if {$markers > 0} {
    error "detailed route left $markers markers"
}

# Save the route before the antenna repair
write_db [file rootname $::env(ECO_ROUTE_OUT)]_before_antenna.odb

# Repair antennas
# The antenna repair takes a net whose flag is not ROUTED for a net without detailed routing and
# builds its wire from the guides, which stopped run E13 on a held clock net (ANT-0016, cannot
# create wire for clk_leaf_216_net). The held nets' flag is set to ROUTED for it; their wiring stays
# encoded FIXED, and the router keeps its own copy of it for the rest of the session.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
        $net setWireType ROUTED
    }
}

# Up to three rounds, as in the base: with one, the ECO of run R3's base left two nets over the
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
for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report] > 0} {incr round} {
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
    repair_antennas -ratio_margin 20
    foreach net $lifted {
        $net setDoNotTouch 1
    }
    detailed_route {*}$route_args
}
set left [check_antennas -report_file $antenna_report]
if {$left > 0} {
    error "$left nets over the antenna ratio after three rounds"
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area

write_db $::env(ECO_ROUTE_OUT)
puts "saved $::env(ECO_ROUTE_OUT) in [expr {[clock seconds] - $started}] s"
