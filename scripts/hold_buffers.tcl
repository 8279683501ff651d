# Hold buffer area

source flow/setup.tcl
source scripts/check_database.tcl
set database [open_check_database "hold buffers"]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "measuring $database"

# Sum the standard cells and the hold buffers
# repair_timing -hold names each buffer it inserts hold<N>, and a later resize keeps the name, so
# the buffers are found by name whatever master they end on. Fill, decap and tap cells are left
# out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sky130_fd_sc_hd__fill_* $name] || [string match sky130_fd_sc_hd__decap_* $name] || [string match sky130_fd_sc_hd__tapvpwrvgnd_* $name]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $name
    }
}

# Tabulate by master
puts ""
puts [format "%-36s %8s" master count]
foreach name [lsort [dict keys $hold_masters]] {
    puts [format "%-36s %8d" $name [dict get $hold_masters $name]]
}
puts ""

# Check the share against the specification's limit
# A lower limit can be given for a test, never a higher one.
set limit_pct 8.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
    set limit_pct [expr {min($limit_pct, $::env(HOLD_LIMIT_PCT))}]
}
if {$cell_area == 0.0 || $hold_count == 0} {
    puts "FAIL no hold buffers (hold<N>) among [format %.1f $cell_area] um2 of standard cells"
    puts "hold buffers: fail hold_count $hold_count"
    exit 1
}
set share_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict pass
if {$share_pct > $limit_pct} {
    puts [format "FAIL hold buffers take %.2f%% of the standard-cell area, over %.2f%%" $share_pct $limit_pct]
    set verdict fail
}
puts [format "hold buffers: %s hold_count %d hold_area_um2 %.1f cell_area_um2 %.1f hold_share_pct %.2f limit_pct %.2f" \
    $verdict $hold_count $hold_area $cell_area $share_pct $limit_pct]
exit [expr {$verdict eq "fail"}]
