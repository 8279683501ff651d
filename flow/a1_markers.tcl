# Router markers of the A1 route, read by its rounds (flow/a1_route.tcl) and its end check
# (flow/a1_check.tcl)

# The markers of the detailed router's last report: their count, the nets that they name, and
# their boxes in database units
proc route_markers {report} {
    global dbu
    set f [open $report]
    set text [read $f]
    close $f
    set names {}
    foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    set boxes {}
    foreach {whole x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
    }
    set count [regexp -all {violation type:} $text]
    if {[llength $boxes] != $count} {
        error "$report: $count markers but [llength $boxes] boxes read"
    }
    return [list $count [lsort -unique $names] $boxes]
}
