# Port buffers and electrical repair

source flow/setup.tcl
open_stage 3_2_scan_stitch
set_routing_layers -signal met1-met4 -clock met3-met4

# Buffer the ports
# buffer_ports takes the smallest buffer, which would be a delay cell of about 1 ns at ss, so the
# delay cells stay out of use until hold repair.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
buffer_ports -inputs -outputs

# Buffer the SRAM read data at the macro
# The macros' outputs are weak and their typical view caps the load at about 28 fF, which a net of
# a few hundred microns exceeds. A buffer just outside the halo drives the rest of each long net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set center_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads [llength [$net getITerms]]
        set net_box [$net getTermBBox]
        if {[$net_box dx] + [$net_box dy] < 100 * $dbu} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set offset [expr {$pin_y > $center_y ? 12 : -12}]
        set x [expr {$pin_x / double($dbu)}]
        set y [expr {$pin_y / double($dbu) + $offset}]
        set name [$net getName]
        insert_buffer -net [get_nets $name] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
            -buffer_name sram_out_buffer -net_name sram_out
        incr buffered
    }
}
puts "$buffered SRAM outputs buffered"

# Buffer the SRAM inputs at the macro, and protect each pin with a diode
# The run-time views give each input pin a gate area of 0.06 um2, so a long net that ends on the
# pin's met4 breaks the antenna rule even with diodes beside it: in run R2 two such nets read side-area
# ratios of 17,109 and 14,190 against 400. A buffer just outside the halo now drives each long
# input net's last few microns, so the long wire ends on the buffer's gate instead, and a diode
# beside the pin protects the short stub that is left. The clock pins are left to the clock tree:
# in run R3 a buffer here put a stage behind every SRAM clock pin, 0.21 to 0.33 ns at ss.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set input_buffers 0
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set center_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
            continue
        }
        set net_box [$net getTermBBox]
        if {[$net_box dx] + [$net_box dy] < 100 * $dbu} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set offset [expr {$pin_y > $center_y ? 12 : -12}]
        set x [expr {$pin_x / double($dbu)}]
        set y [expr {$pin_y / double($dbu) + $offset}]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin_name] -location [list $x $y] \
            -buffer_name sram_in_buffer -net_name sram_in
        incr input_buffers
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        $diode setLocation $pin_x [expr {$pin_y + $offset * $dbu}]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        incr diodes
    }
}
puts "$input_buffers SRAM inputs buffered, $diodes given a diode"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_design_area

# Connect the new cells to the grid
global_connect

save_stage 3_3_resize
