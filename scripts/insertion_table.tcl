# Clock insertion table

# Measure each clock's insertion at its sinks
# Returns rows of clock, sink kind, count, min, mean and max in ns for the session's one corner. A sink's
# figure is the midpoint of its early and late arrival of the clock's rising edge, so the 5% derates
# cancel. SRAM clock pins held constant (the tied port-1 clocks) are left out, and any other clock pin
# that no clock reaches stops the script.
proc clock_insertion {} {
    sta::worst_slack_cmd max
    set times {}
    set tied 0
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set kind registers
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            set kind srams
        } else {
            set outputs [$inst pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {[$output is_driver] && [sta::is_clock $output]} {
                    set kind gates
                }
            }
            $outputs finish
        }
        if {$kind eq "gates"} {
            continue
        }

        # Read the earliest and latest arrival of each clock's rising edge
        set vertex [lindex [$pin vertices] 0]
        set found {}
        foreach side {min max} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock_name]} {
                        continue
                    }
                    set time [expr {([$path arrival] - [[sta::find_clock $clock_name] time rise]) * 1e9}]
                    if {[dict exists $found $clock_name $side]} {
                        set time [tcl::mathfunc::$side $time [dict get $found $clock_name $side]]
                    }
                    dict set found $clock_name $side $time
                }
                $paths finish
            }
        }
        if {[dict size $found] == 0} {
            if {$kind eq "srams" && [sta::pin_sim_logic_value $pin] in {0 1}} {
                incr tied
            } else {
                lappend unclocked [get_full_name $pin]
            }
            continue
        }
        dict for {clock_name sides} $found {
            dict lappend times $clock_name,$kind [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    if {[llength $unclocked] > 0} {
        error "no clock reaches [llength $unclocked] clock pins: [lrange $unclocked 0 9]"
    }
    puts "clock insertion: $tied SRAM clock pins tied off"

    # Summarize by clock and sink kind
    set rows {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach kind {registers srams} {
            if {![dict exists $times $clock_name,$kind]} {
                continue
            }
            set values [dict get $times $clock_name,$kind]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend rows [list $clock_name $kind [llength $values] \
                [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]]
        }
        if {![dict exists $times $clock_name,registers]} {
            error "$clock_name reaches no register"
        }
    }
    return $rows
}
