# Fill and final views

source flow/setup.tcl
open_stage 5_3_repair

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
save_stage 6_final
write_def $stage_dir/kutno_uwd.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} $stage_dir/kutno_uwd.v
