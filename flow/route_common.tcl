# Shared by the post-route repair stage and its routing process

# Extract each corner's parasitics
# The slow corner takes the kit's maximum RC rules and the fast corner its minimum, as sign-off does.
# New and moved nets fall back to global-route estimates until the next extraction.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_corners {tag} {
    global rules stage_dir
    define_process_corner -ext_model_index 0 X
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $stage_dir/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/${tag}_$corner.spef
    }
}

# Report slack and electrical misses
proc report_state {label} {
    puts "== $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Destroy the wires of the named signal nets
proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
