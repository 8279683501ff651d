# Tap and end cells

source flow/setup.tcl
read_db $stage_dir/2_4_pins.odb

# Cut rows around the macros and insert cells
# The halo reaches past the tie-off margins (20 um plus the grid snap), so no row or tap is left
# inside a margin, and pieces shorter than 20 um, which would get no tap, are dropped too.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -endcap_master sky130_fd_sc_hd__decap_3 \
    -halo_width_x 21 \
    -halo_width_y 27 \
    -row_min_width 20

save_stage 2_5_tapcell
