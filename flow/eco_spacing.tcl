# Spacing mend of the B stepping's final route: nets too close to a non-default-rule wire
#
# The routes of the B stepping hold the clock wiring FIXED while they route the signal nets again.
# In run E17 the touch-up's route put outq_ack on met3 0.23 um from a 0.6 um wide segment of the
# held trunk clk_center_2_net (the layer's spacing is 0.3 um), and neither the router nor its
# stand-alone rule check reported it. scripts/wide_wire_spacing.py finds such pairs on the final
# database. This stage reads its report and the database with every wire held FIXED but the named
# nets' (flow/a1_wires.py hold), puts a routing obstruction on each too-near rule wire's shape, routes
# the named nets again, removes the obstructions and writes the database for the release.
#
#     ECO_SPACING_IN=HELD_DB ECO_SPACING_REPORT=CHECK_LOG ECO_SPACING_OUT=DB ECO_SPACING_NAME=NAME \
#         openroad -exit flow/eco_spacing.tcl
#
# eco.mk runs it after each route of the B stepping, when the check fails.

source flow/setup.tcl
source flow/a1_markers.tcl
set eco_reports $build_dir/kutno_uwd-eco/reports
file mkdir $eco_reports
set name $::env(ECO_SPACING_NAME)
set started [clock seconds]

read_db $::env(ECO_SPACING_IN)
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func_eco.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The check's pairs: the near net, and the rule net's shape with its layer
set pairs {}
set f [open $::env(ECO_SPACING_REPORT)]
foreach line [split [read $f] \n] {
    if {[string match "FAIL  *" $line]} {
        if {![regexp {^FAIL  (\S+): (\S+) \S+ um from (\S+)'s shape at \((\S+), (\S+)\) - \((\S+), (\S+)\)} \
                $line -> layer near owner x1 y1 x2 y2]} {
            error "unread line of the spacing check: $line"
        }
        lappend pairs [list $layer $near $owner $x1 $y1 $x2 $y2]
    }
}
close $f
if {[llength $pairs] == 0} {
    error "the spacing check's report names no pair"
}

global_route -start_incremental
set obstructions {}
set nets {}
foreach pair $pairs {
    lassign $pair layer_name near owner x1 y1 x2 y2
    set net [$block findNet $near]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "near net $near is not a signal net of the database"
    }
    set layer [$tech findLayer $layer_name]
    set box [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    puts "obstruction on $layer_name at ($x1, $y1) - ($x2, $y2), $owner's shape; $near is routed again"
    if {[lsearch -exact $nets $net] < 0} {
        if {[$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} {
            error "near net $near is not held ROUTED for its route"
        }
        # The incremental global router sees only edits made after it starts: reconnect the pins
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
        odb::dbWire_destroy [$net getWire]
        lappend nets $net
    }
}
global_route -end_incremental -congestion_report_file $eco_reports/${name}_spacing_congestion.rpt

set_thread_count 8
set drc_report $eco_reports/${name}_spacing_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
lassign [route_markers $drc_report] markers names boxes
if {$markers > 0} {
    error "the spacing route left $markers router markers: $names"
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        error "net [$net getName] has no wiring after the spacing route"
    }
}
set antenna_nets [check_antennas -report_file $eco_reports/${name}_spacing_antenna.rpt]
if {$antenna_nets > 0} {
    error "the spacing route left $antenna_nets antenna nets"
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "spacing route: [llength $nets] nets routed again, 0 router markers, 0 antenna nets, in [expr {[clock seconds] - $started}] s"
write_db $::env(ECO_SPACING_OUT)
puts "saved $::env(ECO_SPACING_OUT)"
