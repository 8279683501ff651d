# Gate-level netlist for simulation

set database $::env(GATE_DATABASE)
set netlist $::env(GATE_NETLIST)
read_db $database
set block [ord::get_db_block]

# Find the masters without a signal pin
# Taps, decaps and fillers have no model to simulate and only power pins, so they are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

# Count what stays
set kept 0
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr dropped
    } else {
        incr kept
    }
}
puts "netlist: $kept cells kept, $dropped physical-only cells left out"

write_verilog -remove_cells $physical_only $netlist
puts "netlist written to $netlist"
