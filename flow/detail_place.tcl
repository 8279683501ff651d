# Detailed placement

source flow/setup.tcl
open_stage 3_3_resize

# Legalize
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The port-1 ties of a corner macro start inside its blocked tie-off margin, whose nearest free
# rows lie several hundred microns away, so the legalizer may move cells that far.
detailed_placement -max_displacement {800 500}
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 3_4_place
