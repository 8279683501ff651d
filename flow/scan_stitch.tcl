# Scan chain stitching

source flow/setup.tcl
read_db $stage_dir/3_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# Trace a clock pin back to its port through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} {
            break
        }
        set net [$clock_input getNet]
    }
    error "no clock port found for [[$iterm getInst] getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage samples a reset port, directly or through buffers
proc first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n axi_rst_n}}]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_} [[$cell getMaster] getName]]} {
                set next [[$cell findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# Order the scan flops by domain, then along a serpentine of 20 um bands
# Chains then run through neighbouring flops, and since each domain stays in one piece a chain
# changes domain at most once.
set band [expr {round(20.0 * $dbu)}]
set keyed {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    set rank [lsearch {clk axi_clk} $domain]
    if {$rank < 0} {
        error "[$inst getName] is clocked from $domain"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $rank $row $along $inst $domain]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lrange $entry 3 4]
}
set total [llength $order]
puts "scan flops: $total"

# Split into balanced chains
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer's first stage off the chain's end
    if {[first_sync_stage [lindex $chain end 0]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains $chain
}

# Stitch each chain from scan_in to scan_out
# A lockup latch, open while the launching clock is low, holds the data for half a cycle where a
# chain passes from one clock tree to the other.
set listing [open $stage_dir/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$k"]
        $scan_in connect $previous_net
    }
    set previous_inst ""
    set previous_domain ""
    puts $listing "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
    foreach entry $chain {
        lassign $entry inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [output_net $lockup Q]
            lassign [$previous_inst getLocation] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            puts $listing "  [$lockup getName] $previous_domain lockup"
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set previous_inst $inst
        set previous_domain $domain
        puts $listing "  [$inst getName] $domain flop"
    }

    # Drive scan_out from the last flop and drop its tie
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
}
close $listing
puts "chains: $chain_count, lockup latches: $lockups"
global_connect

save_stage 3_2_scan_stitch
