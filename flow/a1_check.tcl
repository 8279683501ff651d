# End check of the A1 route: the detailed router's own rule check on the final database
#
# The route's rounds count the router's markers with the wiring of earlier rounds held FIXED, and run
# A1-9 ended its route with a short that no round reported. This check reads a final database, in
# which every wire is ROUTED again, in a session of its own, and runs the router's stand-alone rule
# check over the whole die, which reports a short whether its wires are ROUTED or FIXED (seen on a
# copy of run R9's final database with one short drawn in by scripts/short_injection.py).
#
# The A stepping's final database is checked first, in its own session, to list the markers that the
# base already has: the router's checker marks li1 spacing inside some cells (104 markers on run
# R9's A stepping), which the layout check of the sign-off passes and which the A1 stepping does not touch.
# A marker of the A1 stepping that is not in that list, by type, nets, box and layer, fails the
# check, and the A1 GDS, comparison and sign-off wait on it (a1.mk).
#
#     A1_CHECK_DB=DB A1_CHECK_REPORT=RPT [A1_CHECK_BASE=BASE_RPT] openroad -no_init -exit flow/a1_check.tcl
#
# Without A1_CHECK_BASE the run lists the base's markers and fails only when it cannot check.

source flow/setup.tcl
source flow/a1_markers.tcl
set started [clock seconds]
set check_db $::env(A1_CHECK_DB)
set report $::env(A1_CHECK_REPORT)
file delete $report
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 8
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "the rule check wrote no report $report"
}
lassign [route_markers $report] markers names boxes

# Each marker's record: its type, sources and box lines, as the report writes them
proc marker_records {report} {
    set f [open $report]
    set text [read $f]
    close $f
    set records {}
    foreach piece [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        lappend records [string trim $piece]
    }
    return $records
}
set records [marker_records $report]
if {[llength $records] != $markers} {
    error "$report: $markers markers but [llength $records] records read"
}
puts "rule check time: [expr {[clock seconds] - $started}] s"
if {![info exists ::env(A1_CHECK_BASE)]} {
    puts "a1 check: the base has $markers router markers ($check_db)"
    exit
}
set base [marker_records $::env(A1_CHECK_BASE)]
set new {}
foreach record $records {
    if {[lsearch -exact $base $record] < 0} {
        lappend new $record
    }
}
puts "a1 check: $markers router markers on $check_db, [expr {$markers - [llength $new]}] of them the base's, [llength $new] new"
foreach record [lrange $new 0 9] {
    puts "a1 check: new marker: [string map {\n " " \t ""} $record]"
}
if {[llength $new] > 0} {
    error "a1 check: [llength $new] router markers that the base does not have"
}
