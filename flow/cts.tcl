# Clock trees

source flow/setup.tcl
open_stage 3_4_place
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own and balance it to the register tree with
# chains of delay buffers, which put them 1 ns after the registers. They join the register tree's
# leaves after the build instead.
set detached {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm clk0]
    lappend detached [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}

# Upsize the clock gates
# Synthesis maps each gate to sdlclkp_1, which then drives the root of its subtree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
}

# Build both trees
# The three clock gates are sinks of the upper tree, and each gets its own tree below it.
repair_clock_inverters
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets

# Hang each SRAM on the nearest leaf buffer of its clock's register tree
foreach entry $detached {
    lassign $entry clock_pin clock_name
    set inst [$clock_pin getInst]
    set box [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    set nearest ""
    set best_distance 0
    foreach buffer [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${clock_name}_regs" [$buffer getName]]} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $buffer
            set best_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer of $clock_name for [$inst getName]"
    }
    $clock_pin connect [[$nearest findITerm X] getNet]
    puts [format "%s/clk0 on %s, %.0f um away" [$inst getName] [$nearest getName] [expr {$best_distance / 1000.0}]]
}

# Drop the register tree's feed buffer
# With the SRAMs gone from the upper tree it drives only the register tree's root, so it adds a
# stage of about 0.4 ns at ss and nothing else.
foreach clock_name {clk axi_clk} {
    set feed [$block findInst clkbuf_regs_0_${clock_name}]
    if {$feed eq "NULL"} {
        continue
    }
    set input_net [[$feed findITerm A] getNet]
    set output_net [[$feed findITerm X] getNet]
    set loads {}
    foreach load [$output_net getITerms] {
        if {[$load getInst] ne $feed} {
            lappend loads $load
        }
    }
    odb::dbInst_destroy $feed
    foreach load $loads {
        $load connect $input_net
    }
    odb::dbNet_destroy $output_net
    puts "removed clkbuf_regs_0_${clock_name}, [llength $loads] loads moved to [$input_net getName]"
}

# Drive each tree from a buffer next to its pin
# Without it the port's own driver runs the trunk to the tree's root.
foreach clock_name {clk axi_clk} {
    set bterm [$block findBTerm $clock_name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 10.0}]
    insert_buffer -net [get_nets $clock_name] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list $x $y] -buffer_name ${clock_name}_root_buffer -net_name ${clock_name}_root
}

# Legalize the tree buffers
detailed_placement -max_displacement {800 500}
check_placement -verbose

global_connect
save_stage 4_1_cts

# Time with the tree
# The SDC is read again, so the port budgets follow the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/kutno_uwd_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
