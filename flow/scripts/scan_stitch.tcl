source [file join [file dirname [info script]] scan_clocks.tcl]

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::distance {first second} {
    lassign [scan::center $first] x1 y1
    lassign [scan::center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# database
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    read_db $::env(INPUT_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
    set list_path $::env(SCAN_CHAIN_LIST)
} else {
    set list_path [file join $::env(RESULTS_DIR) scan_chains.txt]
}

# scan cells and their domains
set chain_count 16
set port_domain clk
set cells {}
set domain [dict create]
set unscanned {}
foreach inst [$block getInsts] {
    if {![scan::is_register $inst]} {
        continue
    }
    set root [scan::clock_root [scan::clock_pin $inst]]
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend unscanned [list [$inst getName] [[$inst getMaster] getName] $root]
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    if {$root eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    lappend cells $inst
    dict set domain $inst $root
}
if {[llength $cells] < 2 * $chain_count} {
    error "scan_stitch: [llength $cells] scan cells are too few for $chain_count chains"
}

# vertical strips of equal count
# each chain takes one strip, runs down its west half and back up its east half, so that both ends lie at the
# north edge beside scan_in and scan_out.
set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [scan::center $inst] 0] [lindex [scan::center $inst] 1]}]]
set base [expr {[llength $cells] / $chain_count}]
set extra [expr {[llength $cells] % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
}

# one segment for each other domain
# cells of another clock are taken out of the chain and put back as one run where the detour is shortest, so each
# chain changes clock at most twice for every foreign domain and begins and ends on the domain of its ports.
set ordered {}
foreach chain_cells $chains {
    set main {}
    set foreign [dict create]
    foreach inst $chain_cells {
        if {[dict get $domain $inst] eq $port_domain} {
            lappend main $inst
        } else {
            dict lappend foreign [dict get $domain $inst] $inst
        }
    }
    if {[llength $main] < 2} {
        error "scan_stitch: a chain has fewer than two $port_domain cells to begin and end on"
    }
    dict for {name run} $foreign {
        set best_cost ""
        set best_place 1
        for {set place 1} {$place < [llength $main]} {incr place} {
            set before [lindex $main [expr {$place - 1}]]
            set after [lindex $main $place]
            set cost [expr {[scan::distance $before [lindex $run 0]] + [scan::distance [lindex $run end] $after] - [scan::distance $before $after]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best_place $place
            }
        }
        set main [linsert $main $best_place {*}$run]
    }
    lappend ordered $main
}

# scan enable
set enable_net [[$block findBTerm scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "scan_stitch: scan_enable drives nothing"
}
foreach inst $cells {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [scan::clock_root $enable] ne "scan_enable"} {
        $enable disconnect
        $enable connect $enable_net
    }
}

# stitch
# a lockup latch, open while its clock is low, holds the launching cell's bit for half a cycle wherever the chain
# changes clock, so that the next domain's edge can't take the new bit in the same shift.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report {}
set tie_nets {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_cells [lindex $ordered $chain]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous_net [$input_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous_net
    }
    set previous ""
    set position 0
    set chain_lockups 0
    set lines {}
    foreach inst $chain_cells {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            set latch_name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[scan::clock_pin $previous] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $previous_net
            lappend lines "latch $chain $position $latch_name [dict get $domain $previous]"
            incr chain_lockups
            incr lockups
        }
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $previous_net
        incr position
        lappend lines "cell $chain $position [$inst getName] [dict get $domain $inst]"
        set previous_net [[$inst findITerm QN] getNet]
        set previous $inst
    }
    set tie_net [$output_port getNet]
    if {$tie_net ne "NULL"} {
        $output_port disconnect
        lappend tie_nets $tie_net
    }
    $output_port connect $previous_net
    lappend report "chain $chain scan_in\[$chain\] scan_out\[$chain\] cells $position lockup_latches $chain_lockups" {*}$lines
}

# ties left without a load
# taken once each in the order met: a sort of the handles would follow their memory addresses,
# and the order in which objects are destroyed decides the ids that later objects take.
set unique_ties [dict create]
foreach net $tie_nets {
    dict set unique_ties [$net getName] $net
}
foreach net [dict values $unique_ties] {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# chain list
set lengths [lmap chain_cells $ordered {llength $chain_cells}]
set channel [open $list_path w]
puts $channel "# scan chains, written by flow/scripts/scan_stitch.tcl from the placed database"
puts $channel "# every scan cell inverts, since SDFH has QN only, and lockup latches (DLLx1, open while their clock is low) do not"
puts $channel "# cell CHAIN POSITION INSTANCE CLOCK, latch CHAIN AFTER_POSITION INSTANCE CLOCK, unscanned INSTANCE MASTER CLOCK"
puts $channel "# cells [llength $cells] chains $chain_count shortest [tcl::mathfunc::min {*}$lengths] longest [tcl::mathfunc::max {*}$lengths] lockup_latches $lockups"
foreach line $report {
    puts $channel $line
}
foreach entry [lsort -index 0 $unscanned] {
    puts $channel "unscanned [join $entry { }]"
}
close $channel
puts "scan_stitch: [llength $cells] cells in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [llength $unscanned] flops unscanned; list in $list_path"

if {$standalone} {
    write_db $::env(OUTPUT_DB)
}
