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

# Export the SRAM supply stripes as block pins
# The kit SRAMs close their rings with obstructions on met1 to met4, so only a met5 via can reach them.
# Their met4 stripes become pins beside the core straps, and the chip's met5 straps join the two.
set met4 [[ord::get_db_tech] findLayer met4]
array set macro [find_srams $block]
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
