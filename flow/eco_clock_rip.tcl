# Clock nets whose kept wiring lies over a changed cell, B stepping's ECO and touch-up
#
# The ECO keeps the clock nets' wiring, held FIXED while the rest is routed. Where a new, resized or
# moved cell now lies under a kept clock wire on the low layers, its pins can't be reached without
# touching that wire, and the router can't move it: run E13's first route stalled at 44 markers
# after 16 passes, shorts and spacing on met1 between such cells' nets and 22 kept clock leaf nets.
# Those clock nets are routed again with the signal nets. A wire counts when a shape on li1 to met2
# (vias included) comes within the margin of the cell's outline; all 22 nets of E13's markers are
# among those that this finds with 0.2 um.

proc clock_nets_over_cells {block insts margin_um} {
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {10 * $dbu}]
    set margin [expr {round($margin_um * $dbu)}]
    array set grid {}
    foreach inst $insts {
        set b [$inst getBBox]
        set box [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
            [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
        lassign $box x1 y1 x2 y2
        for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
            for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
                lappend grid($gx,$gy) $box
            }
        }
    }
    set upper {met3 met4 met5 via3 via4}
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $piece]} {
                if {[[odb::dbWirePathShape_layer_get $piece] getName] in $upper} {
                    continue
                }
                set shape [odb::dbWirePathShape_shape_get $piece]
                set sx1 [$shape xMin]
                set sy1 [$shape yMin]
                set sx2 [$shape xMax]
                set sy2 [$shape yMax]
                for {set gx [expr {$sx1 / $step}]} {!$hit && $gx <= $sx2 / $step} {incr gx} {
                    for {set gy [expr {$sy1 / $step}]} {!$hit && $gy <= $sy2 / $step} {incr gy} {
                        if {![info exists grid($gx,$gy)]} {
                            continue
                        }
                        foreach box $grid($gx,$gy) {
                            lassign $box x1 y1 x2 y2
                            if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Rip up every signal wire, and the clock wires over the changed cells
proc rip_up_for_eco {block changed_insts} {
    set clock_nets [clock_nets_over_cells $block $changed_insts 0.2]
    set trunks {}
    foreach net $clock_nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend trunks [$net getName]
        }
        odb::dbWire_destroy [$net getWire]
    }
    set ripped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    puts "ripped up $ripped signal nets and [llength $clock_nets] clock nets over [llength $changed_insts] changed cells ([llength $trunks] with the trunk rule: $trunks)"
}
