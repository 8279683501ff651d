# Hand-off SDC check

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set folder [file dirname $sdc]
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
proc step {text} {
    puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

# Load the hand-off views at the corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $build_dir/views/*_TT_1p8V_25C.lib]] {
    read_liberty $lib
}
read_verilog $folder/kutno_uwd.v
link_design kutno_uwd
read_spef $folder/kutno_uwd_$corner.spef
step "loaded the netlist and $corner parasitics of $folder"

# Read the SDC as a chip team would
# A chip team gets no file beside the hand-off views, so source is refused while the SDC is read. The
# clocks are propagated as in the block's sign-off.
rename source source_file
proc source {args} {
    error "sources [lindex $args end], which is not handed off"
}
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
rename source {}
rename source_file source
puts -nonewline $warnings
if {$failed} {
    error "[file tail $sdc] does not read: $message"
}
if {[regexp -line {^(Warning|Error)} $warnings]} {
    error "[file tail $sdc] reads with warnings"
}
step "read [file tail $sdc] clean"

# Report the worst slack
puts [format "%s at %s: worst setup slack %+.3f ns, worst hold slack %+.3f ns" \
    [file tail $sdc] $corner [worst_slack -max] [worst_slack -min]]
