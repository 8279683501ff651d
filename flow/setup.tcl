# Kutno-UWD stage setup

set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set stage_dir $build_dir/kutno_uwd
set report_dir $stage_dir/reports
file mkdir $stage_dir $report_dir
set_thread_count 4

# Read the kit and the SRAM views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow $build_dir/views/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $build_dir/views/${master}_TT_1p8V_25C.lib
}

# Open and save stage databases
# Once the tree is built, the SDC moves the port budgets to the mean clock arrival
proc open_stage {name {sdc constraints/kutno_uwd_flow.sdc}} {
    global stage_dir platform_dir
    read_db $stage_dir/$name.odb
    set ::clock_tree_built [expr {[string index $name 0] >= 4}]
    read_sdc $sdc
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    source $platform_dir/setRC.tcl
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    puts "saved $stage_dir/$name.odb"
}

# Repair antennas after a detailed route, up to a number of rounds, and check the result
# Each round inserts diodes and routes again; the design must end fully routed.
proc repair_route_antennas {route_args rounds report} {
    set round 0
    while {[check_antennas] > 0 && $round < $rounds} {
        repair_antennas -ratio_margin 20
        detailed_route {*}$route_args
        incr round
    }
    check_antennas -report_file $report
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
}

# Find the SRAMs by master and label them by wrapper
proc find_srams {block} {
    global sram_masters
    set wrappers {
        P0 u_plan0 P1 u_plan1 Q u_outq
        H0 u_hist0 H1 u_hist1 H2 u_hist2 H3 u_hist3
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach {label wrapper} $wrappers {
            if {[string match "$wrapper.*" [$inst getName]]} {
                dict set found $label $inst
            }
        }
    }
    foreach {label wrapper} $wrappers {
        if {![dict exists $found $label]} {
            error "no SRAM under $wrapper"
        }
    }
    return $found
}
