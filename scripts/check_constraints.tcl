# Constraint coverage check

source flow/setup.tcl
set database $stage_dir/3_4_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set sdc constraints/kutno_uwd_flow.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_db $database
set failures 0

# Read the constraints and catch every name that matches nothing
# OpenSTA only warns about an empty match, so the lookups are wrapped for this session.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [checked_COMMAND {*}$args]
        if {[llength $result] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $result
    }]
}
puts "reading $sdc on $database"
read_sdc $sdc
foreach item $unmatched {
    puts "FAIL matches nothing: $item"
    incr failures
}

# Check for unconstrained endpoints, loops and clocks
proc setup_findings {flag} {
    sta::redirect_string_begin
    check_setup -verbose $flag
    return [split [string trim [sta::redirect_string_end]] "\n"]
}
foreach flag {-multiple_clock -loops -generated_clocks} {
    set findings [setup_findings $flag]
    if {[llength $findings] > 0 && [lindex $findings 0] ne ""} {
        puts "FAIL check_setup $flag:"
        puts [join [lrange $findings 0 20] "\n"]
        incr failures
    }
}

# An endpoint that only a set_max_delay reaches (a synchronizer's first stage) is bounded
set unbounded {}
foreach line [setup_findings -unconstrained_endpoints] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set paths [find_timing_paths -to [get_pins $pin_name] -path_delay max]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
        lappend unbounded $pin_name
    }
    if {[llength $unbounded] > 20} {
        break
    }
}
foreach pin_name $unbounded {
    puts "FAIL unconstrained endpoint $pin_name"
    incr failures
}

# Check for unclocked registers
# The SRAMs' port-1 clock pins are tied low on purpose, so a pin driven by a tie cell is no finding.
set block [ord::get_db_block]
foreach line [setup_findings -no_clock] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        puts "FAIL unclocked register pin $inst_name/$pin_name"
        incr failures
    }
}

if {$failures > 0} {
    puts "constraint check: $failures failures in $sdc"
    exit 1
}
puts "constraint check: pass ($sdc)"
