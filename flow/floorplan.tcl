# Floorplan

source flow/setup.tcl

# Read the netlist
set netlist $build_dir/orfs/results/sky130hd/kutno_uwd/base/1_2_yosys.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $build_dir/views/$master.lef
}
read_verilog $netlist
link_design kutno_uwd
read_sdc constraints/kutno_uwd_flow.sdc

# Size the core
# Utilization counts the synthesized cells and the macros, as initialize_floorplan does; height over width is 1/1.6.
initialize_floorplan -utilization 44 -aspect_ratio 0.625 -core_space 10 -site unithd
source $platform_dir/make_tracks.tcl

# Report the outline
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
report_design_area

save_stage 2_1_floorplan
