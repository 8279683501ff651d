# Global placement

source flow/setup.tcl
open_stage 2_6_pdn
set_routing_layers -signal met1-met4 -clock met3-met4

# Spread the cells, then bring the pins next to their logic
# The cells take about a sixth of the free core, so a target density of 0.55 keeps each unit compact
# while leaving the room beside the flops that hold and ECO buffers need.
set density 0.55
global_placement -skip_io -density $density
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# Place for timing
global_placement -timing_driven -density $density

save_stage 3_1_global_place
