# Tap and end cells

source flow/setup.tcl
read_db $stage_dir/2_4_pins.odb

# Cut rows around the macros and insert cells
# Beside a macro the halo reaches past the tie-off margin (20 um plus the grid snap), so no row is
# left there. Above and below it matches the 10 um placement halo, which leaves three rows in each
# tie-off margin for the port-1 tie cells. Pieces shorter than 20 um, which would get no tap, are
# dropped.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -endcap_master sky130_fd_sc_hd__decap_3 \
    -halo_width_x 21 \
    -halo_width_y 10 \
    -row_min_width 20

save_stage 2_5_tapcell
