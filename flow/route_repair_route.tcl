# Detailed routing of the post-route repair, one attempt in a process of its own
# Run by the post-route repair stage on the database that it saved; exit code 3 asks for another
# attempt on the database saved here.

source flow/setup.tcl
source flow/route_common.tcl
open_stage 5_3_unrouted
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set attempt $::env(ROUTE_ATTEMPT)

# The last attempt routes every signal net again from its guide
if {$attempt >= 4} {
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    puts "attempt $attempt: [destroy_wires $names] nets rerouted from their guides"
}

# Route, and on a stop read the nets and cells that this attempt's log names
set route_args [list -output_drc $report_dir/route_repair_drc.rpt -drc_report_iter_step 10 -verbose 1]
set stage_log $build_dir/logs/5_3_repair.log
set log_start [expr {[file isfile $stage_log] ? [file size $stage_log] : 0}]
if {[catch {detailed_route {*}$route_args} message]} {
    flush stdout
    set named {}
    if {![file isfile $stage_log]} {
        error "detailed routing stopped ($message) and the stage log $stage_log is missing"
    }
    set handle [open $stage_log]
    seek $handle $log_start
    foreach line [split [read $handle] "\n"] {
        if {[regexp {DRT-1010\].* on net (\S+)} $line -> net_name]} {
            lappend named $net_name
        }
        if {[regexp {DRT-1231\]} $line]} {
            foreach word [regexp -all -inline {[^\s,:()]+} $line] {
                set inst [$block findInst [lindex [split $word /] 0]]
                if {$inst eq "NULL"} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend named [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    close $handle
    set named [lsort -unique $named]
    if {$named eq {}} {
        error "detailed routing stopped and its log names no net or cell: $message"
    }
    puts "detailed routing stopped ($message); [destroy_wires $named] more nets to reroute"
    write_db $stage_dir/5_3_unrouted.odb
    exit 3
}

# Repair antennas left by the reroute
repair_route_antennas $route_args 3 $report_dir/antenna_route_repair.rpt

# Report on fresh parasitics
extract_corners repaired
report_state "repaired, extracted"
report_design_area

global_connect
save_stage 5_3_repair
