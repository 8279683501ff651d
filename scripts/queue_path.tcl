# Slack of the output queue's worst setup path, on one revision's hand-off views
#
# The A1 stepping's QUEUE_PEAK taps the queue level, whose cone holds the A stepping's worst setup
# path at ss (u_output_queue.push_count to skid_data). This reads a revision's netlist, parasitics
# and functional SDC at ss_100C_1v60 through scripts/check_handoff_sdc.tcl, and prints the worst setup path from the
# push and pop counters to the skid buffer, so that the A and A1 steppings can be set side by side.
#
#   QUEUE_FOLDER=build/handoff/kutno_uwd-a1 sta -no_init -no_splash -exit scripts/queue_path.tcl

set folder $::env(QUEUE_FOLDER)
set corner ss_100C_1v60
set from_pattern [expr {[info exists ::env(QUEUE_FROM)] ? $::env(QUEUE_FROM) : "u_output_queue.*_count*"}]
set to_pattern [expr {[info exists ::env(QUEUE_TO)] ? $::env(QUEUE_TO) : "u_output_queue.skid_data*"}]

# Load the views and read the SDC as the hand-off's own check does, which fails on any warning
set ::env(CHECK_SDC) $folder/kutno_uwd_func.sdc
set ::env(CHECK_CORNER) $corner
source [file join [file dirname [info script]] check_handoff_sdc.tcl]

set from [get_cells -quiet $from_pattern]
set to [get_cells -quiet $to_pattern]
if {[llength $from] == 0 || [llength $to] == 0} {
    error "no cell matches $from_pattern ([llength $from]) or $to_pattern ([llength $to])"
}
sta::redirect_string_begin
report_checks -from $from -to $to -path_delay max -fields {cap slew fanout} -digits 4
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]
    || ![regexp -line {^Startpoint: (\S+)} $report -> start]
    || ![regexp -line {^Endpoint: (\S+)} $report -> end]} {
    error "no timed path from $from_pattern to $to_pattern"
}
puts [format "queue path at %s in %s: slack %+.4f ns, %s to %s" $corner $folder $slack $start $end]
