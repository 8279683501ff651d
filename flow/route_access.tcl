# Pins without an access point
# The detailed router can stop on DRT-1231, a pin without an access point, at a net that the change
# did not touch (each time here, a flop's reset pin). The make rule then writes the pin's name, from
# the router's message, into a file and runs the session again, which routes that pin's net again too.

# The signal nets of the pins that a file names, one pin on a line; none without the file
proc access_nets {block access_file} {
    set nets {}
    if {![file exists $access_file]} {
        return $nets
    }
    set f [open $access_file]
    set pins [split [string trim [read $f]] \n]
    close $f
    foreach pin $pins {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
            error "pin $pin is not in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "pin $pin has no signal net"
        }
        lappend nets [list $net $pin]
    }
    return $nets
}
