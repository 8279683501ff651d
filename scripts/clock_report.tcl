# Clock insertion and skew

source flow/setup.tcl
source scripts/check_database.tcl
set database [open_check_database "clock report"]
set block [ord::get_db_block]

# Time the functional mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Read each corner's own extraction, or estimate from placement
# SPEF is the path prefix of one file for each corner, named after the corner's Liberty: the hand-off
# folder's kutno_uwd_ or a sign-off run's parasitics/. A single file would give the fast corner the
# slow corner's wires.
set parasitics placement
if {[info exists ::env(SPEF)]} {
    set parasitics $::env(SPEF)
    foreach {corner extraction} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        set spef $parasitics$extraction.spef
        if {![file isfile $spef]} {
            puts "FAIL no SPEF for the $corner corner: $spef"
            puts "clock report: fail no_spef"
            exit 1
        }
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
puts "timing $database with $parasitics parasitics"

# Find the net on a pin or a port
proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

# Trace each clock from its port to its sinks
# Buffers and inverters carry the clock on. A cell whose output is still a clock (a clock gate) is
# a sink of the tree above it and the root of a tree below it. Dummy loads have no output net.
set sinks {}
set sink_names {}
set missing {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set tree_cells 0
    set front {}
    foreach source [$clock sources] {
        lappend front [list [pin_net $source] 0]
    }
    while {[llength $front] > 0} {
        set next {}
        foreach item $front {
            lassign $item net buffered
            set loads [$net connected_pin_iterator]
            while {[$loads has_next]} {
                set pin [$loads next]
                if {![$pin is_load] || [$pin is_top_level_port] || [$pin is_hierarchical]} {
                    continue
                }
                set inst [$pin instance]
                set cell [$inst liberty_cell]
                set repeater [expr {[$cell is_buffer] || [$cell is_inverter]}]
                set outputs {}
                set pins [$inst pin_iterator]
                while {[$pins has_next]} {
                    set output [$pins next]
                    if {[$output is_driver] && [$output net] ne "NULL" && ($repeater || [sta::is_clock $output])} {
                        lappend outputs [$output net]
                    }
                }
                $pins finish
                if {$repeater} {
                    incr tree_cells
                    foreach output_net $outputs {
                        lappend next [list $output_net 1]
                    }
                    continue
                }
                set kind register
                if {[llength $outputs] > 0} {
                    set kind gate
                    foreach output_net $outputs {
                        lappend next [list $output_net 0]
                    }
                } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                    set kind macro
                } elseif {![get_property $pin is_register_clock]} {
                    puts "note: $clock_name reaches [get_full_name $pin], which is no register clock pin"
                    continue
                }
                dict lappend sinks $clock_name [list $pin $kind $buffered]
                dict set sink_names [get_full_name $pin] 1
            }
            $loads finish
        }
        set front $next
    }
    set leaves 0
    set unbuffered 0
    foreach member [dict get $sinks $clock_name] {
        lassign $member pin kind buffered
        if {$kind ne "gate"} {
            incr leaves
            incr unbuffered [expr {!$buffered}]
        }
    }
    puts "$clock_name: $leaves registers and macros, $tree_cells buffers and inverters, $unbuffered sinks without a buffer above them"
    if {$leaves == 0} {
        puts "FAIL $clock_name reaches no register or macro"
        lappend missing $clock_name
    } elseif {$unbuffered == $leaves} {
        puts "FAIL $clock_name has no clock tree"
        lappend missing $clock_name
    }
}
if {[llength $missing] > 0} {
    puts "clock report: fail no_tree [join $missing ,]"
    exit 1
}

# Account for clock pins outside every tree
# The SRAMs' port-1 clocks are tied low on purpose, so a pin driven by a tie cell counts as tied off.
set tied {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $sink_names $pin_name]} {
        continue
    }
    set driver_cell ""
    set net [$pin net]
    if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_driver] && ![$other is_top_level_port]} {
                set driver_cell [[[$other instance] liberty_cell] name]
            }
        }
        $pins finish
    }
    if {[string match *__conb_* $driver_cell]} {
        lappend tied $pin_name
    } else {
        lappend unclocked $pin_name
    }
}
puts "clock pins tied off: [llength $tied] ([join [lrange $tied 0 7] " "])"

# Read the arrival of each clock's rising edge at its sinks
# A sink's arrival is the midpoint of its early and late arrivals, which takes out the 5% derates.
# The slack query only makes the timer search every arrival. The corner and clock are read from
# the path tag, and a sink whose tag can't be read counts as unclocked.
sta::worst_slack_cmd max
set arrival_rows {}
dict for {clock_name members} $sinks {
    foreach corner {slow fast} {
        foreach kind {macro register gate} {
            set arrival($clock_name,$corner,$kind) {}
        }
    }
    set edge_time [[sta::find_clock $clock_name] time rise]
    foreach member $members {
        lassign $member pin kind buffered
        set vertex [lindex [$pin vertices] 0]
        set found {}
        foreach side {min max} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> corner tag_clock mark]} {
                        continue
                    }
                    if {$tag_clock ne $clock_name || $mark ne "^"} {
                        continue
                    }
                    set time [expr {([$path arrival] - $edge_time) * 1e9}]
                    if {[dict exists $found $corner $side]} {
                        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
                    }
                    dict set found $corner $side $time
                }
                $paths finish
            }
        }
        foreach corner {slow fast} {
            if {[dict exists $found $corner min] && [dict exists $found $corner max]} {
                set time [expr {([dict get $found $corner min] + [dict get $found $corner max]) / 2}]
                lappend arrival($clock_name,$corner,$kind) $time
                lappend arrival_rows [list $clock_name $corner $kind [get_full_name $pin] $time]
            } else {
                lappend unclocked "[get_full_name $pin] ($clock_name, $corner)"
            }
        }
    }
}

# Write each sink's arrival for the clock-tree picture
if {[info exists ::env(ARRIVALS)]} {
    set out [open $::env(ARRIVALS) w]
    puts $out "clock,corner,kind,pin,arrival_ns"
    foreach row $arrival_rows {
        lassign $row clock_name corner kind pin_name time
        puts $out [format "%s,%s,%s,%s,%.4f" $clock_name $corner $kind $pin_name $time]
    }
    close $out
    puts "wrote [llength $arrival_rows] arrivals to $::env(ARRIVALS)"
}

proc spread {values} {
    set count [llength $values]
    if {$count == 0} {
        return {- - - -}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [lmap value [list $low $high $mean [expr {$high - $low}]] {format %.3f $value}]
}

# Tabulate insertion by clock, corner and sink kind
# The limits apply to the leaf sinks, registers and macros together. A clock gate's own clock pin
# sits above its subtree by design, so it is listed but left out of the skew. The rows for both
# clocks show the skew that paths between the domains see.
puts ""
puts [format "%-8s %-6s %-12s %6s %8s %8s %8s %8s" clock corner sinks count "min ns" "max ns" "mean ns" "skew ns"]
foreach corner {slow fast} {
    set all_leaves($corner) {}
}
foreach clock_name [dict keys $sinks] {
    foreach corner {slow fast} {
        set macros $arrival($clock_name,$corner,macro)
        set registers $arrival($clock_name,$corner,register)
        set leaf_times($clock_name,$corner) [concat $macros $registers]
        lappend all_leaves($corner) {*}$leaf_times($clock_name,$corner)
        set rows [list macros $macros registers $registers "clock gates" $arrival($clock_name,$corner,gate) leaves $leaf_times($clock_name,$corner)]
        foreach {label values} $rows {
            puts [format "%-8s %-6s %-12s %6d %8s %8s %8s %8s" $clock_name $corner $label [llength $values] {*}[spread $values]]
        }
    }
}
foreach corner {slow fast} {
    puts [format "%-8s %-6s %-12s %6d %8s %8s %8s %8s" both $corner leaves [llength $all_leaves($corner)] {*}[spread $all_leaves($corner)]]
}
puts ""

# Check both trees against the specification's limits at the slow corner
set insertion_limit 3.5
set skew_limit 0.6
set failures 0
foreach name [lrange $unclocked 0 19] {
    puts "FAIL no clock arrival at $name"
}
if {[llength $unclocked] > 0} {
    incr failures
}
set figures {}
foreach clock_name [dict keys $sinks] {
    foreach corner {slow fast} {
        lassign [spread $leaf_times($clock_name,$corner)] low high mean skew
        lappend figures ${clock_name}_${corner}_insertion_ns $high ${clock_name}_${corner}_skew_ns $skew
        if {$corner eq "slow" && $high > $insertion_limit} {
            puts "FAIL $clock_name insertion $high ns is over $insertion_limit ns"
            incr failures
        }
        if {$corner eq "slow" && $skew > $skew_limit} {
            puts "FAIL $clock_name skew $skew ns is over $skew_limit ns"
            incr failures
        }
    }
}
lassign [spread $all_leaves(slow)] low high mean skew
lappend figures both_slow_skew_ns $skew

# Check that the two trees' mean arrivals lie close
# The chip balances each clock to one figure, so their means may differ by no more than the skew limit.
set means {}
foreach clock_name [dict keys $sinks] {
    lappend means [lindex [spread $leaf_times($clock_name,slow)] 2]
}
set mean_gap [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
lappend figures mean_gap_slow_ns $mean_gap
if {$mean_gap > $skew_limit} {
    puts "FAIL the clocks' mean arrivals lie $mean_gap ns apart, over $skew_limit ns"
    incr failures
}

set verdict [expr {$failures > 0 ? "fail" : "pass"}]
puts "clock report: $verdict [join $figures " "] unclocked [llength $unclocked] tied [llength $tied]"
exit [expr {$failures > 0}]
