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

# Set the outline
# The outline was frozen with the RTL: 44% utilization of the synthesized cells and macros at 1.6:1,
# with a 10 um ring. It is given as dimensions so that a new synthesis cannot move it.
initialize_floorplan -die_area {0 0 2891.93 1814.955} -core_area {10.12 10.88 2881.9 1803.36} -site unithd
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
