# Spare cells

source flow/setup.tcl
open_stage 3_3_resize
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Each cluster carries the gates of a small register change at _2 drive, two clk flip-flops and
# spare antenna diodes, all tied off by a tie cell of its own. Only clusters in the register
# block's strip get axi_clk flip-flops, so that the one-center axi_clk tree stays compact.
set cluster_gates {
    nor2 sky130_fd_sc_hd__nor2_2 2
    a21oi sky130_fd_sc_hd__a21oi_2 2
    o21ai sky130_fd_sc_hd__o21ai_2 2
    xnor2 sky130_fd_sc_hd__xnor2_2 2
    mux2 sky130_fd_sc_hd__mux2_2 2
    inv sky130_fd_sc_hd__inv_2 2
    buf sky130_fd_sc_hd__buf_4 2
    diode sky130_fd_sc_hd__diode_2 3
}
set flop_master [$db findMaster sky130_fd_sc_hd__dfrtp_1]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set grid_pitch 250.0
set dense_pitch 60.0
set queue_clusters 12
set register_clusters 4
set address_clusters 3

# Find where logic may stand
# A point is kept clear of the macros by a margin, and out of any gap narrower than a channel
# limit between macros or between a macro and the core edge.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
set macro_margin 40.0
set edge_margin 20.0
set channel_limit 200.0

proc logic_point {x y} {
    global macro_boxes core_box macro_margin edge_margin channel_limit
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + $edge_margin || $x > $core_x1 - $edge_margin
        || $y < $core_y0 + $edge_margin || $y > $core_y1 - $edge_margin} {
        return 0
    }
    set left $core_x0
    set right $core_x1
    set left_macro 0
    set right_macro 0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $macro_margin && $x < $x1 + $macro_margin && $y > $y0 - $macro_margin && $y < $y1 + $macro_margin} {
            return 0
        }
        if {$y < $y0 || $y > $y1} {
            continue
        }
        if {$x1 <= $x && $x1 > $left} {
            set left $x1
            set left_macro 1
        }
        if {$x0 >= $x && $x0 < $right} {
            set right $x0
            set right_macro 1
        }
    }
    if {($left_macro || $right_macro) && $right - $left < $channel_limit} {
        return 0
    }
    return 1
}

# Locate a unit by the mean position of its cells
proc unit_center {prefix} {
    global block dbu
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cells match $prefix"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc unit_box {prefix} {
    global block dbu
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $prefix [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [lmap value [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] {expr {$value / double($dbu)}}]
}

# Take the nearest free lattice points around a center
# Points are visited ring by ring on a lattice of the given pitch; each kept point must be at least
# one pitch from every point taken before.
proc dense_points {center pitch count taken} {
    lassign $center center_x center_y
    set found {}
    for {set ring 0} {$ring < 12 && [llength $found] < $count} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring || [llength $found] >= $count} {
                    continue
                }
                set x [expr {$center_x + $i * $pitch}]
                set y [expr {$center_y + $j * $pitch}]
                if {![logic_point $x $y]} {
                    continue
                }
                set clear 1
                foreach point [concat $taken $found] {
                    if {abs([lindex $point 0] - $x) < $pitch - 1 && abs([lindex $point 1] - $y) < $pitch - 1} {
                        set clear 0
                    }
                }
                if {$clear} {
                    lappend found [list $x $y]
                }
            }
        }
    }
    if {[llength $found] < $count} {
        error "only [llength $found] of $count points found near $center"
    }
    return $found
}

# Count the logic cells in each grid square
set logic_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {int(($x / double($dbu) - [lindex $core_box 0]) / $grid_pitch)}],[expr {int(($y / double($dbu) - [lindex $core_box 1]) / $grid_pitch)}]
    dict incr logic_count $key
}

# Lay out the grid
# The regular grid covers the rows that hold logic at the cluster pitch, skipping squares with fewer
# than a hundred logic cells. Dense groups stand at the output queue's push and pop counters, where
# the queue level is formed, and at the register block's read data and read address.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set grid {}
set column 0
for {set x [expr {$core_x0 + $grid_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $grid_pitch}]} {
    set row 0
    for {set y [expr {$core_y0 + $grid_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $grid_pitch}]} {
        set count [expr {[dict exists $logic_count $column,$row] ? [dict get $logic_count $column,$row] : 0}]
        if {$count >= 100 && [logic_point $x $y]} {
            lappend grid [list $x $y]
        }
        incr row
    }
    incr column
}
set queue_center [unit_center {u_output_queue.p*_count*}]
set register_center [unit_center {u_axil_regs.s_axil_rdata*}]
set address_center [unit_center {u_axil_regs.ar_word*}]
set queue_points [dense_points $queue_center $dense_pitch $queue_clusters {}]
set register_points [dense_points $register_center $dense_pitch $register_clusters $queue_points]
lappend register_points {*}[dense_points $address_center $dense_pitch $address_clusters [concat $queue_points $register_points]]
set register_box [unit_box u_axil_regs.*]
puts [format "grid: %d points at %.0f um; queue group at (%.0f, %.0f) um; register groups at (%.0f, %.0f) and (%.0f, %.0f) um" \
    [llength $grid] $grid_pitch {*}$queue_center {*}$register_center {*}$address_center]
puts [format "register block strip: (%.0f, %.0f) to (%.0f, %.0f) um" {*}$register_box]

# Drop grid points that a dense group already covers
set points [concat $queue_points $register_points]
foreach point $grid {
    set near 0
    foreach taken $points {
        if {abs([lindex $point 0] - [lindex $taken 0]) < $dense_pitch && abs([lindex $point 1] - [lindex $taken 1]) < $dense_pitch} {
            set near 1
        }
    }
    if {!$near} {
        lappend points $point
    }
}

# Place a cluster's cells in rows from its point
# Cells are laid left to right in rows 30 um wide with a site between them; the legalizer then finds
# each a free site nearby.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_cluster {cells x y} {
    global dbu site_width row_height
    set x0 [expr {int($x * $dbu) / $site_width * $site_width}]
    set y0 [expr {int($y * $dbu) / $row_height * $row_height}]
    set cursor $x0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $x0 + 30 * $dbu} {
            set cursor $x0
            incr y0 $row_height
        }
        $inst setLocation $cursor $y0
        $inst setPlacementStatus PLACED
        incr cursor [expr {$width + $site_width}]
    }
}

proc in_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Create the clusters
set clock_nets [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$block findBTerm axi_clk] getNet]]
set counts [dict create]
set held {}
set index 0
foreach point $points {
    set prefix spare_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    lappend held $tie $low $high

    foreach {kind master_name count} $cluster_gates {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
                    $iterm connect $low
                }
            }
            lappend held $inst
            lappend cells $inst
            dict incr counts $kind
        }
    }

    # Hang the flip-flops on the clock port nets
    # They are left free of dont_touch, since the tree builder must connect their clock pins.
    set domains {clk clk}
    if {$point in $register_points || [in_box $point $register_box]} {
        lappend domains axi_clk axi_clk
    }
    set flop_index 0
    foreach domain $domains {
        set inst [odb::dbInst_create $block $flop_master ${prefix}_ff_${domain}_$flop_index]
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect [dict get $clock_nets $domain]
        lappend cells $inst
        dict incr counts "ff_$domain"
        incr flop_index
    }

    place_cluster $cells {*}$point
    incr index
}

# Report the spare set
set total 0
foreach {kind count} $counts {
    incr total $count
}
incr total $index
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}
            && ![string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        incr cell_count
    }
}
puts [format "spares: %d clusters, %d cells (%.2f%% of %d standard cells), %s" $index $total \
    [expr {100.0 * $total / $cell_count}] $cell_count [join [lmap {kind count} $counts {string cat "$kind $count"}] ", "]]
set report [open $report_dir/spares.txt w]
set index 0
foreach point $points {
    set group [expr {$point in $queue_points ? "queue" : ($point in $register_points ? "register" : "grid")}]
    puts $report [format "spare_%d %s %.1f %.1f" $index $group {*}$point]
    incr index
}
close $report

# Connect the supplies, then hold the spares
# global_connect passes over dont_touch cells, so the mark is set once they are on the grid.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}
save_stage 3_3_spares
