# Antenna buffers
# A signal net that the diode rounds leave over the antenna ratio gets a buf_8 beside its violating
# input pins. The buffer takes the long wire on an input of 0.7425 um2, and the global router routes
# both nets again. Each buffer's name starts with antenna_buffer, and the log names each net. The
# caller locks the other cells, opens an incremental global route around the call, and routes again.

# Read the violating input pins of each net from a check_antennas report
proc antenna_pins {report} {
    set pins [dict create]
    set net_name ""
    set pin_name ""
    set f [open $report]
    foreach line [split [read $f] \n] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s*Pin:\s*(\S+)} $line -> pin_name]} {
        } elseif {[string match {*(VIOLATED)*} $line]} {
            if {$pin_name eq ""} {
                error "antenna report: a violation without a pin under net $net_name"
            }
            if {![dict exists $pins $net_name] || $pin_name ni [dict get $pins $net_name]} {
                dict lappend pins $net_name $pin_name
            }
        }
    }
    close $f
    return $pins
}

# Insert a buffer beside each net's violating pins, which it then drives
# violating is antenna_pins's dict of net names and pin names.
proc insert_antenna_buffers {block violating} {
    dict for {net_name pin_names} $violating {
        set net [$block findNet $net_name]
        if {[$net getSigType] eq "CLOCK"} {
            error "clock net $net_name over the antenna ratio after three rounds"
        }
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach pin_name $pin_names {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "antenna report names pin $pin_name, which is not in the database"
            }
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            set sta_name [string map {"\\" ""} $pin_name]
            foreach pin [get_pins -of_objects [get_nets $net_name]] {
                if {[get_full_name $pin] eq $sta_name} {
                    lappend loads $pin
                }
            }
        }
        if {[llength $loads] != [llength $pin_names]} {
            error "net $net_name: found [llength $loads] of the [llength $pin_names] violating pins in the timer"
        }
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / double($units * [llength $pin_names])}] [expr {$sum_y / double($units * [llength $pin_names])}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net_name] -load_pins $loads \
            -location $location -buffer_name antenna_buffer -net_name antenna_net
        puts "antenna buffer: net $net_name, [llength $pin_names] inputs: $pin_names"
    }
}

