# Power grid

source flow/setup.tcl
read_db $stage_dir/2_5_tapcell.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Build met1 rails and met4 straps
# The met4 straps are the block's supply pins, and the chip's met5 straps cross them. A pitch of
# twice the stock 27.14 um leaves more of met4 to signals, the block's top routing layer.
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Join each SRAM ring to the core straps
# The run-time LEF opens both ring columns at the corners of the port-0 edge. A met4 stub runs from
# each column end into the halo, and a met3 bar there takes it to the nearest core strap of its net.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via3 [$tech findVia M3M4_PR]
set bar_half_width [expr {round(0.8 * $dbu)}]
set via_pitch [expr {round(0.4 * $dbu)}]
set core_straps [dict create]
set strap_boxes {}
foreach net_name {VPWR VGND} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $met4} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend strap_boxes [list $net_name $swire $box]
            }
        }
    }
    dict set core_straps $net_name $boxes
}

# Place a 4 by 4 via3 array at a bar crossing
proc add_via3_array {swire x y} {
    global via3 via_pitch
    foreach column {-3 -1 1 3} {
        foreach row {-3 -1 1 3} {
            set via_x [expr {$x + $column * $via_pitch / 2}]
            set via_y [expr {$y + $row * $via_pitch / 2}]
            odb::dbSBox_create $swire $via3 $via_x $via_y STRIPE
        }
    }
}

# Bars lie 3 um (ground) and 6.5 um (power) outside the port-0 edge, inside the 10 um halo
array set macro [find_srams $block]
set joins [dict create]
set bars {}
foreach label [lsort [array names macro]] {
    set inst $macro($label)
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach {pin net_name bar_offset} {vssd1 VGND 3.0 vccd1 VPWR 6.5} {
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} {
                    continue
                }

                # Map the column end and the bar to the die
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                set column_x [expr {($x1 + $x2) / 2}]
                set inner [expr {[$shape yMin] + $dbu}]
                set bar [expr {-round($bar_offset * $dbu)}]
                set outer [expr {$bar - $bar_half_width}]
                switch $orient {
                    R0 {
                        set stub_y1 [expr {[$box yMin] + $outer}]
                        set stub_y2 [expr {[$box yMin] + $inner}]
                        set bar_y [expr {[$box yMin] + $bar}]
                    }
                    MX {
                        set stub_y1 [expr {[$box yMax] - $inner}]
                        set stub_y2 [expr {[$box yMax] - $outer}]
                        set bar_y [expr {[$box yMax] - $bar}]
                    }
                    default {
                        error "[$inst getName]: orientation $orient not handled"
                    }
                }

                # Find the nearest core strap of the net across the bar
                set best {}
                foreach strap [dict get $core_straps $net_name] {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$sy1 > $bar_y - $bar_half_width || $sy2 < $bar_y + $bar_half_width} {
                        continue
                    }
                    set strap_x [expr {($sx1 + $sx2) / 2}]
                    set distance [expr {abs($strap_x - $column_x)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $strap_x]
                    }
                }
                if {$best eq {} || [lindex $best 0] > 80 * $dbu} {
                    error "[$inst getName]/$pin: no $net_name strap within 80 um of its ring column"
                }
                set strap_x [lindex $best 1]

                # Merge the stub with a strap of its net that runs too close beside it
                # A strap of the other net in the stub's way leaves this corner to the other one.
                set spacing [expr {round(0.3 * $dbu)}]
                set blocked 0
                foreach other {VPWR VGND} {
                    foreach strap [dict get $core_straps $other] {
                        lassign $strap sx1 sy1 sx2 sy2
                        if {$sx1 >= $x2 + $spacing || $sx2 <= $x1 - $spacing || $sy1 >= $stub_y2 + $spacing || $sy2 <= $stub_y1 - $spacing} {
                            continue
                        }
                        if {$other ne $net_name} {
                            set blocked 1
                            continue
                        }
                        set x1 [expr {min($x1, $sx1)}]
                        set x2 [expr {max($x2, $sx2)}]
                    }
                }
                if {$blocked} {
                    puts [format "%-2s %s: %s strap in the way of the column at %.2f" $label $pin \
                        [expr {$net_name eq "VPWR" ? "VGND" : "VPWR"}] [expr {$column_x / double($dbu)}]]
                    continue
                }

                # Draw the stub, the bar and their vias
                odb::dbSBox_create $swire $met4 $x1 $stub_y1 $x2 $stub_y2 STRIPE
                set bar_x1 [expr {min($column_x, $strap_x) - $bar_half_width}]
                set bar_x2 [expr {max($column_x, $strap_x) + $bar_half_width}]
                odb::dbSBox_create $swire $met3 $bar_x1 [expr {$bar_y - $bar_half_width}] $bar_x2 [expr {$bar_y + $bar_half_width}] STRIPE
                add_via3_array $swire $column_x $bar_y
                add_via3_array $swire $strap_x $bar_y
                lappend bars [list $net_name $inst $strap_x $bar_y]
                puts [format "%-2s %s: %s column at %.2f joined to the strap at %.2f" $label $pin $net_name \
                    [expr {$column_x / double($dbu)}] [expr {$strap_x / double($dbu)}]]
                dict incr joins "[$inst getName]/$pin"
            }
        }
        if {![dict exists $joins "[$inst getName]/$pin"]} {
            error "[$inst getName]/$pin: no ring column could be joined"
        }
    }
}

# End the core straps short of the SRAMs
# pdngen runs each strap up to the macro's edge, where its end blocks the router's access to the
# pins beside it. A strap that carries a ring's bar now ends at the bar's far edge, and every other
# strap ends 8 um short of the macro, which leaves the pin faces free. No rail lies that close to a
# macro, so no via is lost.
set clearance [expr {round(8.0 * $dbu)}]
set trimmed 0
set pins_cut 0
set trims {}
foreach entry $strap_boxes {
    lassign $entry net_name swire box
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set new_y1 $y1
    set new_y2 $y2
    foreach label [array names macro] {
        set macro_box [$macro($label) getBBox]
        if {$x2 <= [$macro_box xMin] || $x1 >= [$macro_box xMax]} {
            continue
        }
        foreach {end edge side} [list $y2 [$macro_box yMin] below $y1 [$macro_box yMax] above] {
            if {abs($end - $edge) > $dbu} {
                continue
            }

            # Keep the strap under its bar, if it carries one at this edge
            set limit [expr {$side eq "below" ? $edge - $clearance : $edge + $clearance}]
            foreach bar $bars {
                lassign $bar bar_net bar_inst bar_x bar_y
                if {$bar_net ne $net_name || $bar_inst ne $macro($label) || $bar_x < $x1 || $bar_x > $x2} {
                    continue
                }
                if {abs($bar_y - $edge) > 10 * $dbu} {
                    continue
                }
                set limit [expr {$side eq "below" ? $bar_y + $bar_half_width : $bar_y - $bar_half_width}]
            }
            if {$side eq "below"} {
                set new_y2 $limit
            } else {
                set new_y1 $limit
            }
        }
    }
    if {$new_y1 == $y1 && $new_y2 == $y2} {
        continue
    }

    # Check that no via of the net lies in the part cut off
    foreach other [$swire getWires] {
        if {![$other isVia]} {
            continue
        }
        set via_x [expr {([$other xMin] + [$other xMax]) / 2}]
        set via_y [expr {([$other yMin] + [$other yMax]) / 2}]
        if {$via_x > $x1 && $via_x < $x2 && (($via_y > $new_y2 && $via_y < $y2) || ($via_y < $new_y1 && $via_y > $y1))} {
            error [format "%s strap at x %.2f: a via at y %.2f would be cut off" $net_name [expr {$x1 / double($dbu)}] [expr {$via_y / double($dbu)}]]
        }
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $met4 $x1 $new_y1 $x2 $new_y2 STRIPE
    incr trimmed

    lappend trims [list $net_name $x1 $x2 $y1 $y2 $new_y1 $new_y2]
}

# Cut the block pins on those straps to the same length
# pdngen gives each net one block pin with a box on every strap. The router takes a pin box for
# metal of the net, so a box left at the old length would short with the routes that pass the
# strap's end. Each pin is drawn again with its boxes cut.
foreach net_name {VPWR VGND} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set changed 0
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            foreach trim $trims {
                lassign $trim trim_net x1 x2 y1 y2 new_y1 new_y2
                if {$trim_net ne $net_name || $layer ne $met4 || [lindex $box 0] != $x1 || [lindex $box 2] != $x2 ||
                    [lindex $box 3] <= $y1 || [lindex $box 1] >= $y2} {
                    continue
                }
                set box [list $x1 [expr {max([lindex $box 1], $new_y1)}] $x2 [expr {min([lindex $box 3], $new_y2)}]]
                incr changed
                incr pins_cut
            }
            lappend boxes [list $layer $box]
        }
        if {!$changed} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach entry $boxes {
            lassign $entry layer box
            lassign $box x1 y1 x2 y2
            if {$y2 > $y1} {
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            }
        }
        $bpin setPlacementStatus $status
    }
}
puts "$trimmed core straps and $pins_cut block pins ended short of the SRAMs"

# Export the SRAM supply stripes as block pins
# The chip's met5 straps can then feed the rings directly as well.
foreach label [array names macro] {
    set inst $macro($label)
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach {pin net_name} {vccd1 VPWR vssd1 VGND} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} {
                    continue
                }
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                switch $orient {
                    R0 {
                        set y1 [expr {[$box yMin] + [$shape yMin]}]
                        set y2 [expr {[$box yMin] + [$shape yMax]}]
                    }
                    MX {
                        set y1 [expr {[$box yMax] - [$shape yMax]}]
                        set y2 [expr {[$box yMax] - [$shape yMin]}]
                    }
                    default {
                        error "[$inst getName]: orientation $orient not handled"
                    }
                }
                odb::dbSBox_create $swire $met4 $x1 $y1 $x2 $y2 STRIPE
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met4 $x1 $y1 $x2 $y2
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

save_stage 2_6_pdn
