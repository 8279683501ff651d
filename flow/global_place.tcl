# Global placement

source flow/setup.tcl
open_stage 2_6_pdn
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every tie load its own cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Collect the free stretches of each row
# Taps, end caps and placement blockages are in place already; a stretch is kept as a list of
# x intervals that a tie cell must not overlap.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
            dict lappend taken $y1 [list [$box xMin] [$box xMax]]
        }
    }
}

# Find the free site nearest a point
# A tie cell keeps one site clear on each side, as its padding asks, and two tie cells keep two.
proc nearest_site {point_x point_y width} {
    global rows taken
    set best {}
    foreach row $rows {
        lassign $row row_x1 row_y1 row_x2 row_y2 site
        set distance_y [expr {abs($row_y1 - $point_y)}]
        if {$best ne {} && $distance_y >= [lindex $best 0]} {
            continue
        }
        set intervals [expr {[dict exists $taken $row_y1] ? [dict get $taken $row_y1] : {}}]
        set start [expr {$row_x1 + round(double($point_x - $row_x1) / $site) * $site}]
        for {set step 0} {$step < 2000} {incr step} {
            set free 0
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x - $site < $row_x1 || $x + $width + $site > $row_x2} {
                    continue
                }
                set free 1
                foreach interval $intervals {
                    lassign $interval taken_x1 taken_x2
                    if {$x - $site < $taken_x2 && $x + $width + $site > $taken_x1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set distance [expr {$distance_y + abs($x - $point_x)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $x $row_y1]
                    }
                    break
                }
            }
            if {$free} {
                break
            }
        }
    }
    return $best
}

# Place the SRAM tie cells beside their pins and fix them
# The port-1 pins face the blocked tie-off margin, so the placer would leave their tie cells
# hundreds of microns away. Each one goes to the nearest free site instead.
set placed 0
set longest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} {
                continue
            }
            lassign [$load getAvgXY] found pin_x pin_y
            set width [[$inst getMaster] getWidth]
            set site [nearest_site $pin_x $pin_y $width]
            if {$site eq {}} {
                error "[$inst getName]: no free site near [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
            lassign $site distance x y
            $inst setOrient R0
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            dict lappend taken $y [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
            incr placed
            set longest [expr {max($longest, $distance)}]
        }
    }
}
puts [format "%d SRAM tie cells placed, farthest %.1f um from its pin" $placed [expr {$longest / double($dbu)}]]

# Spread the cells, then bring the pins next to their logic
# The cells take about a sixth of the free core, so a target density of 0.55 keeps each unit compact
# while leaving the room beside the flops that hold and ECO buffers need.
set density 0.55
global_placement -skip_io -density $density
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# Place for timing
global_placement -timing_driven -density $density

save_stage 3_1_global_place
