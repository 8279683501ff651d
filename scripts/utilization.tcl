# Area and utilization

source flow/setup.tcl
source scripts/check_database.tcl
set database [open_check_database "utilization"]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "measuring $database"

# Sort the instances by master
# Fill, decap and tap cells carry no logic. The end caps are decap_3 cells, so they fall in
# the decap group.
set physical_masters {
    fill sky130_fd_sc_hd__fill_*
    decap sky130_fd_sc_hd__decap_*
    tap sky130_fd_sc_hd__tapvpwrvgnd_*
}
foreach group {cells macro fill decap tap} {
    set area($group) 0.0
    set count($group) 0
    set masters($group) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set group cells
    if {[$master isBlock]} {
        set group macro
    }
    foreach {physical pattern} $physical_masters {
        if {[string match $pattern $name]} {
            set group $physical
        }
    }
    set area($group) [expr {$area($group) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr count($group)
    dict incr masters($group) $name
}
foreach group {fill decap tap} {
    set found [lsort [dict keys $masters($group)]]
    if {[llength $found] == 0} {
        set found none
    }
    puts "physical only, $group: [join $found " "]"
}
if {$count(cells) == 0} {
    puts "FAIL no standard cells in $database"
    puts "utilization: fail"
    exit 1
}

# Measure boxes in square microns
proc box_area {box dbu} {
    return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Sum the area that any of the boxes covers
proc union_area {boxes dbu} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    set total [expr {$total + ([lindex $xs $i+1] - $x) * double([lindex $ys $j+1] - $y)}]
                    break
                }
            }
        }
    }
    return [expr {$total / ($dbu * $dbu)}]
}

# Measure the core, the rows and the area taken by macros
# The macros and the hard blockages around them are merged, so a margin is not counted twice.
# Soft blockages only steer the global placer, so their area stays free.
set core [$block getCoreArea]
set core_area [box_area $core $dbu]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend taken [list \
            [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
            [expr {min([$box xMax], [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]]
        incr hard_blockages
    }
}
set taken_area [union_area $taken $dbu]
set free_area [expr {$core_area - $taken_area}]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox] $dbu]}]
}

# Tabulate the areas
puts ""
puts [format "%-32s %8s %14s" item count "area (um2)"]
foreach {label group} {"standard cells" cells "tap cells" tap "decap and end cap cells" decap "fill cells" fill macros macro} {
    puts [format "%-32s %8d %14.1f" $label $count($group) $area($group)]
}
puts [format "%-32s %8s %14.1f" "core" "" $core_area]
puts [format "%-32s %8d %14.1f" "macros and hard blockages" [expr {$count(macro) + $hard_blockages}] $taken_area]
puts [format "%-32s %8s %14.1f" "free core" "" $free_area]
puts [format "%-32s %8d %14.1f" "rows" [llength [$block getRows]] $row_area]
puts ""

# Report the utilization
set utilization [expr {100.0 * ($area(cells) + $area(tap) + $area(macro)) / $core_area}]
set free_utilization [expr {100.0 * $area(cells) / $free_area}]
puts [format "utilization: utilization_pct %.2f free_utilization_pct %.2f cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f free_area_um2 %.1f" \
    $utilization $free_utilization $area(cells) $area(macro) $core_area $free_area]
