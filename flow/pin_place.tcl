# Pin placement

source flow/setup.tcl
read_db $stage_dir/2_3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
array set macro [find_srams $block]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

proc edge_of {inst side} {
    set box [$inst getBBox]
    return [expr {[$box $side] / double($::dbu)}]
}

# Take the central band between the rows, and the free stretches of the north and south edges
set band_bottom [expr {max([edge_of $macro(H2) yMax], [edge_of $macro(Q) yMax]) + 20}]
set band_top [expr {min([edge_of $macro(P0) yMin], [edge_of $macro(H1) yMin]) - 20}]
set core_left [expr {[$core xMin] / double($dbu)}]
set band [format "%.2f-%.2f" $band_bottom $band_top]

# Channelizer west, lanes east
set_io_pin_constraint -pin_names [ports_matching {smp_* sf_strobe}] -region left:$band
set_io_pin_constraint -pin_names [ports_matching {det_* desc_*}] -region right:$band

# AXI4-Lite and interrupt north, above the register file
set axi_span [format "%.2f-%.2f" [expr {$core_left + 10}] [expr {[edge_of $macro(P0) xMin] - 10}]]
set_io_pin_constraint -pin_names [ports_matching {s_axil_* irq}] -region top:$axi_span

# Clocks south, in the channel between H2 and H3
# The tree root then sits near the middle of the die.
set clock_span [format "%.2f-%.2f" [expr {[edge_of $macro(H2) xMax] + 10}] [expr {[edge_of $macro(H3) xMin] - 10}]]
set_io_pin_constraint -pin_names {clk axi_clk} -region bottom:$clock_span

# Resets and test south-west
set test_span [format "%.2f-%.2f" [expr {$core_left + 10}] [expr {[edge_of $macro(H2) xMin] - 10}]]
set_io_pin_constraint -pin_names [ports_matching {rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}] -region bottom:$test_span

# Place the pins
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

save_stage 2_4_pins
