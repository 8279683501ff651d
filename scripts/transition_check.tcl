# Transitions against a mode's SDC limits
# Reads the final database (CHECK_DB), each corner's extraction (SPEF, a path prefix as for the clock
# report) and one mode's SDC (CHECK_SDC, with CHECK_MODE as its label), and lists every pin whose
# transition is over its limit at either corner: the design limit or the Liberty's, from the timer's
# own slew check, and, for each pin of the clock networks, the SDC's limit on clock paths. The timer
# here applies the design limit to clock pins as well and not the clock-path limit (a clock buffer's
# input at 0.74 ns is reported against 1.5 ns), so the check reads that limit from the SDC's
# set_max_transition -clock_path line and applies it itself. The clock networks' worst pin is printed.
# The check fails on any pin over, on a missing file, on an SDC without exactly one clock-path limit,
# and on a report line it can't read.

source flow/setup.tcl
source scripts/check_database.tcl
set mode func
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
}
set check "transition check $mode"
set database [open_check_database $check]
source $platform_dir/setRC.tcl

foreach {name} {CHECK_SDC SPEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        puts "$check: fail"
        exit 1
    }
}
set sdc $::env(CHECK_SDC)
if {![file isfile $sdc]} {
    puts "FAIL no SDC $sdc"
    puts "$check: fail"
    exit 1
}
set clock_limits {}
set handle [open $sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]\s*$} $line -> value]} {
        lappend clock_limits $value
    } elseif {[regexp {^\s*set_max_transition\s+.*-clock_path} $line]} {
        puts "FAIL unread clock-path limit in $sdc: $line"
        puts "$check: fail"
        exit 1
    }
}
close $handle
if {[llength $clock_limits] != 1 || ![string is double -strict [lindex $clock_limits 0]]} {
    puts "FAIL $sdc gives [llength $clock_limits] clock-path transition limits ([join $clock_limits ", "]), not one"
    puts "$check: fail"
    exit 1
}
set clock_limit [lindex $clock_limits 0]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set corners {slow ss_100C_1v60 fast ff_n40C_1v95}
foreach {corner extraction} $corners {
    set spef $::env(SPEF)$extraction.spef
    if {![file isfile $spef]} {
        puts "FAIL no SPEF for the $corner corner: $spef"
        puts "$check: fail"
        exit 1
    }
    read_spef -corner $corner $spef
}
puts "timing $database with $::env(SPEF) parasitics under $sdc"

# The clock networks' pins: every pin on a clock's path, the registers' clock pins included
set clock_pins [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        dict set clock_pins [get_full_name $pin] 1
    }
}
puts "[dict size $clock_pins] pins in the clock networks"

# Read the violators of every corner from the timer's own slew check
# A violator line reads: pin, limit, slew, slack and (VIOLATED).
set failures 0
set over {}
set report_file [file join [file dirname $database] transition_check_$mode.rpt]
foreach {corner extraction} $corners {
    report_check_types -max_slew -violators -corner $corner -digits 4 -no_line_splits > $report_file
    set lines [split [read [set handle [open $report_file]]] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] ||
            [regexp {^-+$} $line] || [string match "Corner:*" $line] || [string match "Scene:*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(?:\S+\s+)?([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
            puts "FAIL unread line in the slew report: $line"
            incr failures
            continue
        }
        set kind data
        if {[dict exists $clock_pins $pin]} {
            set kind clock
        }
        lappend over [list $corner $pin $slew $limit $kind]
        incr count
    }
    puts "$corner ($extraction): $count pins over their transition limit"
}
foreach item [lsort -real -decreasing -index 2 $over] {
    lassign $item corner pin slew limit kind
    puts [format "FAIL %s %s pin %s: %.4f ns, at most %.4f ns" $corner $kind $pin $slew $limit]
    incr failures
}

# Every clock-network pin against the clock-path limit, at the worse of the two corners
set clock_slews {}
foreach pin_name [dict keys $clock_pins] {
    lappend clock_slews [list $pin_name [get_property [get_pins $pin_name] slew_max]]
}
set clock_slews [lsort -real -decreasing -index 1 $clock_slews]
lassign [lindex $clock_slews 0] worst_pin worst
if {$worst_pin eq ""} {
    puts "FAIL no clock network found"
    incr failures
    set worst 0.0
}
set clock_over {}
foreach item $clock_slews {
    lassign $item pin_name slew
    if {$slew <= $clock_limit} {
        break
    }
    lappend clock_over $item
    puts [format "FAIL clock pin %s: %.4f ns, over the clock-path limit of %s ns" $pin_name $slew $clock_limit]
    incr failures
}
foreach item [lrange $clock_slews 0 4] {
    puts [format "clock pin %s: %.4f ns" {*}$item]
}
puts [format "clock networks: %d pins over the clock-path limit of %s ns; worst %.4f ns at %s" \
    [llength $clock_over] $clock_limit $worst $worst_pin]

set verdict [expr {$failures > 0 ? "fail" : "pass"}]
puts [format "%s: %s %d pins over the timer's limits, %d clock pins over %s ns; clock network worst %.4f ns at %s" \
    $check $verdict [llength $over] [llength $clock_over] $clock_limit $worst $worst_pin]
exit [expr {$failures > 0}]
