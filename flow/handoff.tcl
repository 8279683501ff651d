# Hand-off views

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
file mkdir $handoff_dir
proc step {text} {
    puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}
step "writing the $corner views of $database to $handoff_dir"

# Load one corner only
# A timing model written with several corners loaded takes the slow corner's clock-to-output at the
# fast corner too, which would hide hold misses at the chip level.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have only a typical view, and it stands in at every corner
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build_dir/views/${master}_TT_1p8V_25C.lib
}
read_db $database

# Copy the layout and netlist, and write the abstract
# These are written in the slow corner's session, before extraction drops the router's patches.
if {$corner eq "ss_100C_1v60"} {
    # Tcl's file copy would copy a link as a link, and cp copies what it points to
    foreach {source name} [list $database kutno_uwd.odb $::env(HANDOFF_GDS) kutno_uwd.gds $::env(HANDOFF_NETLIST) kutno_uwd.v] {
        exec cp $source $handoff_dir/$name
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/kutno_uwd.lef
    step "copied the database, GDS and netlist, and wrote the abstract"

    # Check that met5 is left to the chip
    # The chip's supply straps cross the block on met5. A cell with met5 pins (a probe buffer) makes the
    # abstract obstruct the whole layer.
    set lef [open $handoff_dir/kutno_uwd.lef]
    set met5_used [regexp {LAYER met5 ;} [read $lef]]
    close $lef
    if {$met5_used} {
        set probes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match sky130_fd_sc_hd__probe* [[$inst getMaster] getName]]} {
                lappend probes [$inst getName]
            }
        }
        error "the abstract obstructs met5, which the chip's straps need (probe cells: [join $probes {, }])"
    }
}

# Extract with the kit's rules for the corner
# The technology LEF gives the cuts no resistance, so the kit's figures are set first, as at sign-off.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $handoff_dir/kutno_uwd_$corner.spef
write_spef $spef
read_spef $spef
step "extracted with the $rules rules into $spef"

# Read the functional SDC without a driver on the clock ports
# write_timing_model counts a clock port's driving cell into every arc, and OpenSTA has no command that
# takes one off again, so set_driving_cell passes over the clock ports while the SDC is read.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in {clk axi_clk}} continue
        set port
    }]
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_FUNC_SDC)
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
step "timed the functional mode"

# Tabulate the clock insertion
# Each session adds its corner's rows, so the table is removed before the first corner.
source scripts/insertion_table.tcl
set table $handoff_dir/kutno_uwd_insertion.csv
set new_table [expr {![file exists $table]}]
set out [open $table a]
if {$new_table} {
    puts $out "clock,corner,sinks,count,min_ns,mean_ns,max_ns"
}
foreach row [clock_insertion] {
    lassign $row clock_name kind count low mean high
    puts $out [join [list $clock_name $corner $kind $count $low $mean $high] ,]
    puts [format "%-8s %-13s %-10s %6d %7s %7s %7s" $clock_name $corner $kind $count $low $mean $high]
}
close $out
step "added the $corner insertion to $table"

# Write the timing model
# The source latency stays out of the model, since the chip's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kutno_uwd_$corner $handoff_dir/kutno_uwd_$corner.lib
step "wrote the $corner timing model"

# Write the SDC of each mode
# A chip team has no sign-off tool, so the registers that its at_mean_arrival picks are written in by name.
# Each SDC is read here as it stands, the functional one a second time and now with its clock drivers, so
# that the picks are made as in sign-off's session of this corner. The timing model is written by then.
if {$corner eq "ss_100C_1v60"} {
    foreach {mode title sdc} [list func "functional mode" $::env(HANDOFF_FUNC_SDC) shift "scan shift mode" $::env(HANDOFF_SHIFT_SDC)] {
        # Read the mode and note the registers chosen
        array unset ::clock_arrival::chosen
        read_sdc $sdc
        if {$mode eq "func"} {
            report_worst_slack -max -digits 3
            report_worst_slack -min -digits 3
            step "timed the functional mode as handed off"
        }
        set references {}
        foreach {key pin} [array get ::clock_arrival::chosen] {
            dict set references [lindex [split $key ,] 0] [get_full_name $pin]
        }

        # Copy the SDC with the reference pins resolved
        set in [open $sdc]
        set lines [split [read -nonewline $in] \n]
        close $in
        set out [open $handoff_dir/kutno_uwd_$mode.sdc w]
        puts $out "# Kutno-UWD $title, [file tail $handoff_dir] hand-off"
        puts $out "# Generated by flow/handoff.tcl from $sdc, with the reference register of each clock's"
        puts $out "# port budgets named as the sign-off tool's at_mean_arrival chose it at $corner."
        foreach line [lrange $lines 1 end] {
            if {$line eq "source /opt/signoff/sdc.tcl"} continue
            if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
                if {![dict exists $references $clock]} {
                    error "at_mean_arrival chose no register of $clock in $sdc"
                }
                set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
            } elseif {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
                error "$sdc needs the sign-off tool in a line that can't be resolved: $line"
            }
            puts $out $line
        }
        close $out
        step "wrote $handoff_dir/kutno_uwd_$mode.sdc with [join [lmap {clock name} $references {string cat "$clock at $name"}] {, }]"
    }
}
