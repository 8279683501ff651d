# Hold and transition ECO, B stepping

source flow/setup.tcl
set eco_dir $build_dir/kutno_uwd-eco
set eco_reports $eco_dir/reports
file mkdir $eco_reports
set parasitics_dir $eco_dir/base_signoff/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
    set parasitics_dir $::env(ECO_PARASITICS)
}
set started [clock seconds]

proc report_step {step} {
    global started
    set setup [sta::format_time [sta::worst_slack_cmd max] 3]
    set hold [sta::format_time [sta::worst_slack_cmd min] 3]
    puts [format "%s: setup %s ns, hold %s ns, %d hold endpoints failing, %d slew and %d capacitance violations, %d s" \
        $step $setup $hold [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [expr {[clock seconds] - $started}]]
    return $setup
}

# Open the signed-off base
# open_stage also bars the probe buffers, whose met5 pins the router cannot reach.
open_stage 6_final constraints/kutno_uwd_func_eco.sdc
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# Free the scan enable
# As in the flow's constraints, the shift paths then get their hold buffers and the enable tree
# gets its slew repair. The shift mode's own constraints hold the enable at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 5.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]

# Read the sign-off parasitics
# Placement estimates go in first, so that every net the repair changes is estimated again,
# while all other nets keep the values extracted from the routed base.
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $parasitics_dir/ss_100C_1v60.spef
read_spef -corner fast $parasitics_dir/ff_n40C_1v95.spef
report_step "base"

# Record the base cells
set base_masters [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [$inst getLocation]
}

# Fix the frozen cells
# Clock-tree cells are the drivers of the tree's nets. Flops, latches, clock gates, macros, taps
# and tie cells are found by master. All are locked, and the masters of the sequential and clock
# cells are barred, so that no repair resizes one of them.
set frozen 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setPlacementStatus LOCKED
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP" \
            || [string match sky130_fd_sc_hd__conb_* [$master getName]]} {
        $inst setPlacementStatus LOCKED
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        incr frozen
    }
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__*df* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr*
    */sky130_fd_sc_hd__*dlclkp* */sky130_fd_sc_hd__clk* */sky130_fd_sc_hd__conb*}]
puts "locked $frozen frozen cells"

# Repair transition and capacitance
# The margin covers the reroute: with 10%, 17 pins of run R3's ECO came out of routing at up to
# 1.042 ns against 1.0 ns.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
report_step "transition repair"

# Repair hold at both corners
# Buffers only: the ECO adds and resizes cells, and removes or rewires none.
repair_timing -hold -hold_margin 0.01 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
set setup [report_step "hold repair"]
report_check_types -max_slew -max_capacitance -violators > $eco_reports/electrical.rpt

# Recover setup if hold repair broke it
if {$setup < 0} {
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    report_step "setup repair"
}

# Lock the cells that the repair left alone
# Only new and resized cells are then legalized, and the displacement bound keeps them near
# the place that repair chose.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_masters $name] && [dict get $base_masters $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {60 30}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Count the changes
set added 0
set resized 0
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name]} {
        incr added
    } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        lassign [dict get $before $name] x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > 0} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
        }
    }
}
puts [format "cells added %d, resized %d, of which %d moved in legalization, at most %.1f um" $added $resized $moved $farthest]
report_step "legalization"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $eco_reports/congestion.rpt
report_step "global route"

# Rip up every signal wire, and the clock wires over changed cells
# A detailed route of the changed nets alone, with all other wires kept, stalled at some 6,800
# markers, most of them shorts between rerouted and kept nets that the router never resolved.
# Every signal net is therefore routed again from its guides, which the base keeps for the
# nets that did not change. The clock nets keep the base's wiring: their cells and pins are
# frozen and their nets don't-touch, and on R11's database (run E11) a clock net routed again
# broke the antenna rule, where the antenna repair then stopped on its don't-touch flag
# (ODB-0373 at clk_tap_5_net). Kept as ROUTED wiring, the router still changed the clock trunks
# (run E12: the sign-off's extraction read seven of them as unrouted or open). So this stage
# ends here: flow/a1_wires.py marks the kept wiring FIXED, which the router reads as fixed metal,
# and flow/eco_route.tcl routes the rest in a session of its own. A clock net whose low-layer
# wiring lies over a changed cell is routed again too (flow/eco_clock_rip.tcl).
source flow/eco_clock_rip.tcl
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]
            || [dict get $base_places $name] ne [$inst getLocation]} {
        lappend changed_insts $inst
    }
}
rip_up_for_eco $block $changed_insts

# Write the database with the kept clock wiring alone
write_db $eco_dir/eco_ripped.odb
puts "saved $eco_dir/eco_ripped.odb in [expr {[clock seconds] - $started}] s"
