# Hand-off views

# Load one corner only
# A timing model written with both corners loaded takes the slow clock-to-output at the fast corner
# too, which would hide hold misses at the chip level.
set corner $::env(CORNER)
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set stage_dir $build_dir/kutno_uwd
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $cell_libs/$corner_lib.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build_dir/views/${master}_TT_1p8V_25C.lib
}
read_db $stage_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_func.sdc

# Extract and write the parasitics
# The kit's OpenRCX rules give one nominal corner, so the SPEF is the same file for both models.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/kutno_uwd_$corner.spef

# Write the timing model
# The source latency stays out of the model, since the chip's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model $handoff_dir/kutno_uwd_$corner.lib

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/kutno_uwd.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} $handoff_dir/kutno_uwd.v
    file copy -force constraints/kutno_uwd_func.sdc $handoff_dir/kutno_uwd_func.sdc
    file copy -force constraints/kutno_uwd_shift.sdc $handoff_dir/kutno_uwd_shift.sdc
}
puts "wrote the $corner views to $handoff_dir"
