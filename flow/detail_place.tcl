# Detailed placement

source flow/setup.tcl
open_stage 3_3_spares

# Turn the fixed tie cells to their rows
# Global placement sets them R0, and the legalizer leaves fixed cells as they are, so a tie in a
# flipped row would have its supply pins on the wrong rails.
set block [ord::get_db_block]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set turned 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $row_orient $y]} {
        error "[$inst getName] lies on no row"
    }
    set orient [dict get $row_orient $y]
    if {[$inst getOrient] ne $orient} {
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr turned
    }
}
puts "$turned fixed cells turned to their rows"

# Hold the tie-off margins hard while legalizing
# The legalizer ignores soft blockages, so repair buffers could land in a margin, where only the
# macros' tie cells belong. The ties there are FIRM and stay put.
set core [$block getCoreArea]
set held {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && ([$box yMin] == [$core yMin] || [$box yMax] == [$core yMax])} {
        lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "[llength $held] tie-off margins held hard"

# Legalize
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Cells that repair leaves in a macro halo may have to move far to the nearest free row.
detailed_placement -max_displacement {800 500}
foreach blockage $held {
    odb::dbBlockage_destroy $blockage
}
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 3_4_place
