# Port buffers and electrical repair

source flow/setup.tcl
open_stage 3_2_scan_stitch
set_routing_layers -signal met1-met4 -clock met3-met4

# Give every tie load its own cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Buffer the ports
# buffer_ports takes the smallest buffer, which would be a delay cell of about 1 ns at ss, so the
# delay cells stay out of use until hold repair.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_design_area

# Connect the new cells to the grid
global_connect

save_stage 3_3_resize
