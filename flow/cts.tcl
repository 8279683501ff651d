# Clock trees

source flow/setup.tcl
open_stage 3_4_place
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set db [ord::get_db]
repair_clock_inverters

# Tree shape
# Slew sets every load. A clkbuf_16 leaf stays under 150 ps at tt with 20 registers and their wire
# (about 100 fF), and each level above drives about 0.3 pF in 0.6 to 0.7 ns at ss. The levels above
# the leaves use buf_16, which is 0.05 to 0.09 ns faster than clkbuf_16 there. A copy of a clock
# gate takes the place of a tap and drives four leaf buffers, since an sdlclkp_4 meets the tt slew
# limit with only six registers. Spans are in database units.
set leaf_size 20
set leaf_span 200000
set tap_fanout 12
set gate_fanout 4
set branch_fanout 6
set center_count {clk 4 axi_clk 1}
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]

# Split items into parts of equal weight by halving the longer side
# An item is {x y weight payload}, in database units.
proc partition {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
    set low_parts [expr {$parts / 2}]
    set target [expr {double($total) * $low_parts / $parts}]
    set sum 0
    set split 0
    foreach item $sorted {
        if {$sum + [lindex $item 2] / 2.0 > $target && $split > 0} {
            break
        }
        incr sum [lindex $item 2]
        incr split
    }
    if {$split >= [llength $sorted]} {
        set split [expr {[llength $sorted] - 1}]
    }
    return [concat \
        [partition [lrange $sorted 0 [expr {$split - 1}]] $low_parts] \
        [partition [lrange $sorted $split end] [expr {$parts - $low_parts}]]]
}

# Halve every group wider than a span, so that outlying sinks get leaves of their own
proc split_wide {groups span} {
    set result {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent > $span && [llength $group] > 1} {
            lappend result {*}[split_wide [partition $group 2] $span]
        } else {
            lappend result $group
        }
    }
    return $result
}

proc weight {items} {
    return [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
}

proc centroid {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    return [list $x $y]
}

# Place a cell, or move an existing one, and drive a new net from it
# Cells placed inside a macro are left for the legalizer to move out. The net takes the cell's name
# with a suffix: a netlist writer or SPEF reader cannot tell a net from a cell of the same name.
proc place_driver {inst master name location output} {
    global block
    if {$inst eq ""} {
        set inst [odb::dbInst_create $block $master $name]
    }
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm $output] connect $net
    return $inst
}

# Drive each group's payload pins from a buffer at its centroid
# Returns the buffers' input pins as the next level's items.
proc drive_groups {groups level prefix master} {
    set next {}
    set index 0
    foreach group $groups {
        set name ${prefix}_$index
        set location [centroid $group]
        set buffer [place_driver "" $master $name $location X]
        set net [[$buffer findITerm X] getNet]
        foreach item $group {
            set pin [lindex $item 3]
            $pin disconnect
            $pin connect $net
        }
        lappend next [list {*}$location 1 [$buffer findITerm A]]
        lappend ::tree_levels($level) $buffer
        incr index
    }
    return $next
}

proc pin_item {pin weight} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list $x $y $weight $pin]
}

proc sink_items {net skip} {
    set items {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {$pin in $skip} {
            continue
        }
        set weight [expr {[[$pin getInst] isBlock] ? 8 : 1}]
        lappend items [pin_item $pin $weight]
    }
    return $items
}

# Find the clocks' ports and the clock gates on them
# A gate is an sdlclkp cell on a clock port net.
set clocks {}
foreach clock [all_clocks] {
    set port [lindex [$clock sources] 0]
    lappend clocks [get_name $clock] [[$block findBTerm [get_full_name $port]] getNet]
}
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}

foreach {clock_name port_net} $clocks {
    set gates {}
    set gate_pins {}
    foreach pin [$port_net getITerms] {
        set inst [$pin getInst]
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        lappend gates $inst
        lappend gate_pins $pin
    }
    puts "$clock_name: [llength [$port_net getITerms]] pins, [llength $gates] clock gates"

    # Cluster the free sinks into leaves
    set free [sink_items $port_net $gate_pins]
    set groups [split_wide [partition $free [expr {([weight $free] + $leaf_size - 1) / $leaf_size}]] $leaf_span]
    set leaves [drive_groups $groups leaf ${clock_name}_leaf $leaf_master]
    puts "$clock_name: [llength $free] free sinks on [llength $leaves] leaf buffers"

    # Cluster each gate's sinks into leaves, with a copy of the gate for every four leaves
    # The gate's own cell serves the first group and is moved there. Each copy shares its enable
    # nets, which are left for the repair stage to buffer.
    set taps {}
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated [sink_items $gated_net {}]
        set gate_name [$gate getName]
        set groups [split_wide [partition $gated [expr {([weight $gated] + $leaf_size - 1) / $leaf_size}]] $leaf_span]
        set gated_leaves [drive_groups $groups leaf ${gate_name}_leaf $leaf_master]
        set groups [partition $gated_leaves [expr {([llength $gated_leaves] + $gate_fanout - 1) / $gate_fanout}]]
        [$gate findITerm CLK] disconnect
        [$gate findITerm GCLK] disconnect
        odb::dbNet_destroy $gated_net
        $gate swapMaster $gate_master
        set index 0
        foreach group $groups {
            set clone [expr {$index == 0 ? $gate : ""}]
            set clone [place_driver $clone $gate_master ${gate_name}_$index [centroid $group] GCLK]
            foreach enable {GATE SCE} {
                [$clone findITerm $enable] connect [[$gate findITerm $enable] getNet]
            }
            set net [[$clone findITerm GCLK] getNet]
            foreach item $group {
                [lindex $item 3] disconnect
                [lindex $item 3] connect $net
            }
            lappend taps [list {*}[centroid $group] 1 [$clone findITerm CLK]]
            lappend tree_levels(tap) $clone
            incr index
        }
        puts "$clock_name: $gate_name serves [llength $gated] sinks through [llength $groups] copies and [llength $gated_leaves] leaf buffers, clustered by place"
    }

    # Group the leaves under taps, the taps under branches
    set taps [concat $taps [drive_groups [partition $leaves [expr {([llength $leaves] + $tap_fanout - 1) / $tap_fanout}]] tap ${clock_name}_tap $buffer_master]]
    set branches [drive_groups [partition $taps [expr {([llength $taps] + $branch_fanout - 1) / $branch_fanout}]] branch ${clock_name}_branch $buffer_master]
    puts "$clock_name: [llength $taps] taps and gate copies, [llength $branches] branches"

    # Drive the branches from center buffers, each in the middle of its own part of the band
    # Each center buffer stands at the centroid of its branches, so that every center net spans one
    # part of the band and the trunk alone crosses it. In run R2 the four center buffers stood side
    # by side at the centroid of all branches (x = 913 um); the one that fed the east branches then
    # drove 1.4 mm of wire and its registers arrived 0.3 to 0.4 ns after the rest on extracted
    # parasitics (skew 0.769 ns), which placement estimates had not shown.
    set middle [centroid $branches]
    set groups [partition $branches [dict get $center_count $clock_name]]
    set centers {}
    set index 0
    foreach group $groups {
        set center [place_driver "" $buffer_master ${clock_name}_center_$index [centroid $group] X]
        set net [[$center findITerm X] getNet]
        foreach item $group {
            [lindex $item 3] disconnect
            [lindex $item 3] connect $net
        }
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend centers [$center findITerm A]
        lappend tree_levels(center) $center
        puts [format "%s: center %d at (%.0f, %.0f) um drives %d branches" $clock_name $index \
            {*}[lmap value [centroid $group] {expr {$value / 1000.0}}] [llength $group]]
        incr index
    }

    # Run the trunks from root buffers beside the pin, one for each pair of center buffers
    # With the center buffers spread along the band, one root would drive some 2.5 mm of trunk
    # (0.56 pF, 0.85 ns of slew at ss on placement estimates); a root for each pair halves that load
    # and adds no level. The pairs are taken from west to east.
    set box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
    set centers [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $centers]
    set root_count [expr {([llength $centers] + 1) / 2}]
    for {set index 0} {$index < $root_count} {incr index} {
        set name [expr {$root_count == 1 ? "${clock_name}_root" : "${clock_name}_root_$index"}]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2 + ($index - ($root_count - 1) / 2.0) * 12000}] \
            [expr {[$box yMax] + 10000}]]
        set root [place_driver "" $buffer_master $name $location X]
        [$root findITerm A] connect $port_net
        foreach pin [lrange $centers [expr {2 * $index}] [expr {2 * $index + 1}]] {
            $pin connect [[$root findITerm X] getNet]
        }
        assign_ndr -ndr clock_trunk -net ${name}_net
        lappend tree_roots($clock_name) $root
    }
    puts [format "%s: %d trunks from (%.0f, %.0f) um to the center buffers around (%.0f, %.0f) um" \
        $clock_name $root_count {*}[lmap value [concat $location $middle] {expr {$value / 1000.0}}]]
}

# Legalize the tree cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 500}
check_placement -verbose

# Slew limits at the slow corner on placement estimates
# Those of the buffer levels are margins under the SDC's 0.6 ns clock-path limit, which the tap
# inputs at the end of a long branch net exceed once routed: there the estimates read low by about
# 0.07 ns. The leaves' limit keeps the clock pins under the 150 ps limit at tt.
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_flow.sdc
estimate_parasitics -placement
set slew_limits {center 0.5 branch 0.5 tap 0.5 leaf 0.17}

proc output_pin {inst} {
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    return [get_pins [$inst getName]/$output]
}

# The worst slew at the slow corner over a driver's load pins
proc load_slew {inst} {
    set worst 0.0
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        set worst [expr {max($worst, [get_property $sta_pin slew_max])}]
    }
    return $worst
}

# The slew that a driver's level limit applies to
# For a tap, branch or center buffer it is the worst over its load pins, which lie at the ends of long
# nets; for a gate copy and a leaf buffer, the output pin's.
proc driver_slew {inst level} {
    if {$level eq "leaf" || [$inst findITerm X] eq "NULL"} {
        return [get_property [output_pin $inst] slew_max]
    }
    return [load_slew $inst]
}

# Balance each level by downsizing its early drivers
# Top down, every driver is brought as close as it can come to the level's latest output arrival at
# the slow corner, over both clocks, without passing it and without passing its level's slew limit.
set ladders {
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_6 {}
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 {}
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 {}
}

proc balance {pass} {
    global tree_levels slew_limits ladders db
    foreach level {center branch tap leaf} {
        set target 0
        foreach inst $tree_levels($level) {
            set target [expr {max($target, [get_property [output_pin $inst] arrival_max_rise])}]
        }
        set limit [dict get $slew_limits $level]
        set open $tree_levels($level)
        set resized 0
        while {[llength $open] > 0} {
            set tried {}
            foreach inst $open {
                set next [lindex [dict get $ladders [[$inst getMaster] getName]] 0]
                if {$next ne "" && [get_property [output_pin $inst] arrival_max_rise] < $target - 0.02} {
                    lappend tried [list $inst [$inst getMaster]]
                    $inst swapMaster [$db findMaster $next]
                }
            }
            estimate_parasitics -placement
            set open {}
            set undone 0
            foreach entry $tried {
                lassign $entry inst master
                if {[get_property [output_pin $inst] arrival_max_rise] > $target || [driver_slew $inst $level] > $limit} {
                    $inst swapMaster $master
                    incr undone
                } else {
                    lappend open $inst
                    incr resized
                }
            }
            if {$undone > 0} {
                estimate_parasitics -placement
            }
        }
        puts [format "balance %d, %s: %d steps down on %d drivers, toward %.3f ns" $pass $level $resized \
            [llength $tree_levels($level)] $target]
    }
}

# The worst slew of each buffer level against its limit
proc level_slews {label} {
    global tree_levels slew_limits
    set over 0
    foreach level {center branch tap} {
        set worst 0.0
        set worst_inst ""
        foreach inst $tree_levels($level) {
            set slew [driver_slew $inst $level]
            if {$slew > $worst} {
                set worst $slew
                set worst_inst [$inst getName]
            }
        }
        set limit [dict get $slew_limits $level]
        puts [format "%s, %s: %d drivers, worst slew %.3f ns at ss under %s (limit %.2f)" $label $level \
            [llength $tree_levels($level)] $worst $worst_inst $limit]
        if {$worst > $limit} {
            incr over
        }
    }
    return $over
}

balance 1

# Split each buffer that the balancing left over its level's limit
# Such a buffer was never downsized, so it stands at its first size, buf_16, the largest; one that a
# split below has since loaded more goes back to buf_16 first. A buf_16 over the limit has its loads
# halved by place: the buffer moves to the first half's centroid, and a new buf_16 on the same input
# net serves the second half. Rounds, bottom up, repeat until none is over, at most four; the levels
# are then balanced again. Clock-gate copies are left as they are.
set splits 0
for {set round 1} {$round <= 4} {incr round} {
    set split 0
    foreach level {tap branch center} {
        set limit [dict get $slew_limits $level]
        foreach inst $tree_levels($level) {
            if {[$inst findITerm X] eq "NULL" || [load_slew $inst] <= $limit} {
                continue
            }
            set items {}
            foreach pin [[[$inst findITerm X] getNet] getITerms] {
                if {![$pin isOutputSignal]} {
                    lappend items [pin_item $pin 1]
                }
            }
            if {[$inst getMaster] ne $buffer_master} {
                puts [format "round %d: %s (%s) back to %s" $round [$inst getName] [[$inst getMaster] getName] \
                    [$buffer_master getName]]
                $inst swapMaster $buffer_master
                incr split
                continue
            }
            if {[llength $items] < 2} {
                continue
            }
            regexp {^(.*)_\d+$} [$inst getName] -> prefix
            set index 0
            while {[$block findInst ${prefix}_$index] ne "NULL"} {
                incr index
            }
            lassign [partition $items 2] kept moved
            lassign [centroid $kept] x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            set buffer [place_driver "" $buffer_master ${prefix}_$index [centroid $moved] X]
            [$buffer findITerm A] connect [[$inst findITerm A] getNet]
            set net [[$buffer findITerm X] getNet]
            set ndr [[[$inst findITerm X] getNet] getNonDefaultRule]
            if {$ndr ne "NULL"} {
                $net setNonDefaultRule $ndr
            }
            foreach item $moved {
                [lindex $item 3] disconnect
                [lindex $item 3] connect $net
            }
            lappend tree_levels($level) $buffer
            puts [format "round %d: %s (%s) split, %d of its %d loads to %s" $round [$inst getName] \
                [[$inst getMaster] getName] [llength $moved] [llength $items] [$buffer getName]]
            incr split
        }
    }
    incr splits $split
    if {$split == 0} {
        break
    }
    detailed_placement -max_displacement {800 500}
    estimate_parasitics -placement
}
if {[level_slews "after $splits splits"] > 0} {
    error "tree buffers over their slew limit after splitting"
}
if {$splits > 0} {
    balance 2
}
level_slews "balanced"
foreach {clock_name port_net} $clocks {
    foreach root $tree_roots($clock_name) {
        set pin [output_pin $root]
        puts [format "%s: output at %.3f ns, slew %.3f ns at ss" [$root getName] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}
check_placement -verbose

global_connect
save_stage 4_1_cts

# Time with the tree
# The SDC is read again, so the port budgets follow the balanced tree.
read_sdc constraints/kutno_uwd_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
