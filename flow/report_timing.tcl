# Timing at placement

source flow/setup.tcl

# Time the functional mode, as sign-off does
open_stage 3_4_place constraints/kutno_uwd_func.sdc
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
set report $report_dir/place_timing.rpt
set out [open $report w]

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Sum setup slack by clock at ss
puts $out "Functional mode, setup at ss_100C_1v60 with placement parasitics\n"
puts $out [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
# Each search frees the paths of the one before, so read them out at once
set wns [dict create clk "" axi_clk ""]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock ne ""} {
        set name [get_name $endpoint_clock]
        if {[dict get $wns $name] eq "" || [get_property $path slack] < [dict get $wns $name]} {
            dict set wns $name [get_property $path slack]
        }
    }
}
set failing_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach clock {clk axi_clk} {
    set tns 0.0
    set count 0
    foreach path $failing_paths {
        set endpoint_clock [get_property $path endpoint_clock]
        if {$endpoint_clock ne "" && [get_name $endpoint_clock] eq $clock} {
            set tns [expr {$tns + [get_property $path slack]}]
            incr count
        }
    }
    puts $out [format "%-10s %10.3f %12.3f %10d" $clock [dict get $wns $clock] $tns $count]
    puts [format "%s WNS %.3f ns TNS %.3f ns failing %d" $clock [dict get $wns $clock] $tns $count]
}

# Count failing endpoints by unit
puts $out "\nFailing endpoints by unit (start unit -> end unit)"
array set by_unit {}
foreach path $failing_paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![info exists by_unit($key)]} {
        set by_unit($key) [list 0 0.0]
    }
    lassign $by_unit($key) count worst
    set by_unit($key) [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
foreach key [lsort [array names by_unit]] {
    lassign $by_unit($key) count worst
    puts $out [format "  %-50s %6d  worst %.3f" $key $count $worst]
}

# List the worst endpoints
puts $out "\nWorst 40 endpoints"
foreach path [lrange $failing_paths 0 39] {
    puts $out [format "  %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# Append the worst paths of each group in full
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "report: $report"
