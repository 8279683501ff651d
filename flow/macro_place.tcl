# SRAM placement

source flow/setup.tcl
read_db $stage_dir/2_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master
array set macro [find_srams $block]

# Port-1 tie pins face the core edge behind each row, so keep a routing margin there
set tie_margin 20.0
set spacing 60.0
set site_width 0.46

# Put top edges 0.8 um above a multiple of 6.9 um, where the kit SRAMs route clean
proc grid_top {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 6.9 + 0.8}]
}

proc place_row {labels orient} {
    global macro dbu core_top core_bottom core_right tie_margin spacing site_width
    set right [expr {$core_right - $tie_margin}]
    foreach label [lreverse $labels] {
        set master [$macro($label) getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$orient eq "R0"} {
            set top [grid_top [expr {$core_top - $tie_margin}] down]
        } else {
            set top [grid_top [expr {$core_bottom + $tie_margin + $height}] up]
        }
        set x [expr {floor(($right - $width) / $site_width) * $site_width}]
        set y [expr {$top - $height}]
        $macro($label) setOrient $orient
        $macro($label) setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $macro($label) setPlacementStatus FIRM
        puts [format "%-2s %-28s %s at (%.2f, %.2f)" $label [$macro($label) getName] $orient $x $y]
        set right [expr {$x - $spacing}]
    }
}

# Place the north row
# Port-0 pins are on the bottom edge, so R0 turns them toward the central band.
place_row {P0 P1 H0 H1} R0

# Place the south row mirrored
# MX brings port-0 pins to the top edge, facing the band, and the tie pins down to the margin.
place_row {H2 H3 Q} MX

# Block placement around the macros
# A 10 um halo keeps cells off the pin faces; where a side lies near the core edge the blockage
# runs out to it. The tie-off margins above and below keep three rows, held by soft blockages, so
# that the port-1 tie cells can sit right at their pins while the placer leaves the margin free.
set halo 10.0
foreach label [array names macro] {
    set box [$macro($label) getBBox]
    set x1 [expr {[$box xMin] - $halo * $dbu}]
    set y1 [expr {[$box yMin] - $halo * $dbu}]
    set x2 [expr {[$box xMax] + $halo * $dbu}]
    set y2 [expr {[$box yMax] + $halo * $dbu}]
    if {[$box xMin] - [$core xMin] < 2 * $tie_margin * $dbu} { set x1 [$core xMin] }
    if {[$core xMax] - [$box xMax] < 2 * $tie_margin * $dbu} { set x2 [$core xMax] }
    odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
    if {[$box yMin] - [$core yMin] < 2 * $tie_margin * $dbu} {
        set margin [odb::dbBlockage_create $block [expr {round($x1)}] [$core yMin] [expr {round($x2)}] [expr {round($y1)}]]
        $margin setSoft
    }
    if {[$core yMax] - [$box yMax] < 2 * $tie_margin * $dbu} {
        set margin [odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y2)}] [expr {round($x2)}] [$core yMax]]
        $margin setSoft
    }
}

# Keep the channels between neighbours for routing
# Soft blockages let the legalizer and repair use the channels, but global placement leaves them empty.
foreach {left right} {P0 P1 P1 H0 H0 H1 H2 H3 H3 Q} {
    set left_box [$macro($left) getBBox]
    set right_box [$macro($right) getBBox]
    set y1 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y2 [expr {min([$left_box yMax], [$right_box yMax])}]
    set channel [odb::dbBlockage_create $block [$left_box xMax] $y1 [$right_box xMin] $y2]
    $channel setSoft
}

save_stage 2_3_macros
