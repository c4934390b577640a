# scan chains by clock leaf
# the chains were stitched by placement before the tree, and neighbouring cells on leaves of
# different arrival needed hold cells on nearly every hop into SI. Each chain keeps its cells
# and its foreign runs, but its own-domain cells now follow the tree: leaves in bands of
# 4 ps of fast-corner arrival, latest band first, so that a hop between leaves never goes to
# a later clock by more than the band. Bands alternate north and south by leaf centre, and
# cells follow each other in placement order within a leaf.
source [file join [file dirname [info script]] scan_clocks.tcl]

namespace eval chain_order {
  variable band 4.0
  variable port_domain clk
  variable lockup_master DLLx1_ASAP7_75t_L
}

proc chain_order::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc chain_order::distance { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc chain_order::fast_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc chain_order::hold_slack { inst } {
  return [get_property [get_pins [$inst getName]/SI] slack_min]
}

# the next chain element below a net: a scan cell's SI, a lockup latch's D or the scan_out
# port, through any buffers that repair has put on the way
proc chain_order::successor { net } {
  set found {}
  set queue [list $net]
  for { set i 0 } { $i < [llength $queue] } { incr i } {
    set net [lindex $queue $i]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [regexp {^SDF[HL]x} $master] } {
        lappend found [list cell $inst $net]
      } elseif { $pin eq "D" && [string match "scan_lockup_*" [$inst getName]] } {
        lappend found [list latch $inst $net]
      } elseif { [string match "BUF*" $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    error "chain_order: [llength $found] chain successors below [$net getName]"
  }
  return [lindex $found 0]
}

# chains as the database holds them: cells in order, the net that feeds the first cell from
# scan_in, and the element that takes the last cell's bit to scan_out
proc chain_order::trace { chain } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "chain_order: scan_in\[$chain\] drives nothing"
  }
  set cells {}
  set latches {}
  set net [$port getNet]
  set head ""
  while { 1 } {
    lassign [successor $net] kind object object_net
    if { $kind eq "port" } {
      break
    }
    if { $kind eq "latch" } {
      lappend latches $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    if { $head eq "" } {
      set head $object_net
    }
    lappend cells $object
    set net [[$object findITerm QN] getNet]
  }

  # the tail is the port itself or the input of the buffer that drives it. The walk stops
  # at a net that also feeds logic, since moving the input of a buffer that repair shares
  # between the chain and the function would rewire the function.
  set tail $object
  set tail_net [$object getNet]
  while { $tail_net ne [[[lindex $cells end] findITerm QN] getNet] } {
    if { [llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] > 2 } {
      break
    }
    set driver [$tail_net getFirstOutput]
    if { $driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      error "chain_order: no buffer path from the last cell of chain $chain to its scan_out"
    }
    set tail [[$driver getInst] findITerm A]
    set tail_net [$tail getNet]
  }
  return [list $cells $latches $head $tail]
}

# leaves in bands of arrival, alternately southward and northward, cells in placement order
proc chain_order::order { cells start } {
  variable band
  set leaves {}
  foreach inst $cells {
    dict lappend leaves [[[scan::clock_pin $inst] getNet] getName] $inst
  }
  set keys {}
  dict for { leaf members } $leaves {
    set sum 0.0
    set y 0.0
    foreach inst $members {
      set sum [expr { $sum + [fast_arrival $inst] }]
      set y [expr { $y + [lindex [center $inst] 1] }]
    }
    set count [llength $members]
    lappend keys [list $leaf [expr { int(floor($sum / $count / $band)) }] [expr { $y / $count }]]
  }
  set bands [lsort -integer -decreasing -unique [lmap key $keys { lindex $key 1 }]]
  set sorted {}
  foreach number $bands {
    set members [lsearch -all -inline -index 1 $keys $number]
    if { [lsearch -exact $bands $number] % 2 == 0 } {
      lappend sorted {*}[lsort -real -decreasing -index 2 $members]
    } else {
      lappend sorted {*}[lsort -real -increasing -index 2 $members]
    }
  }

  set ordered {}
  set position $start
  foreach key $sorted {
    set left [dict get $leaves [lindex $key 0]]
    while { [llength $left] > 0 } {
      set best 0
      set best_distance inf
      for { set i 0 } { $i < [llength $left] } { incr i } {
        set distance [distance $position [center [lindex $left $i]]]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      set position [center $inst]
    }
  }
  return $ordered
}

# foreign-domain runs go back where the detour is shortest, as at the stitch
proc chain_order::insert_runs { main runs } {
  dict for { name run } $runs {
    set best_cost ""
    set best_place 1
    for { set place 1 } { $place < [llength $main] } { incr place } {
      set before [center [lindex $main [expr { $place - 1 }]]]
      set after [center [lindex $main $place]]
      set cost [expr { [distance $before [center [lindex $run 0]]]
                       + [distance [center [lindex $run end]] $after] - [distance $before $after] }]
      if { $best_cost eq "" || $cost < $best_cost } {
        set best_cost $cost
        set best_place $place
      }
    }
    set main [linsert $main $best_place {*}$run]
  }
  return $main
}

proc chain_order::wire_length { cells } {
  set length 0
  for { set i 1 } { $i < [llength $cells] } { incr i } {
    incr length [distance [center [lindex $cells [expr { $i - 1 }]]] [center [lindex $cells $i]]]
  }
  return $length
}

proc chain_order::hold_summary { label cells_by_chain margin } {
  set below 0
  set worst inf
  foreach cells $cells_by_chain {
    foreach inst $cells {
      set slack [hold_slack $inst]
      set worst [expr { min($worst, $slack) }]
      if { $slack < $margin } {
        incr below
      }
    }
  }
  puts [format "%s: %d SI pins under %.0f ps of hold slack, worst %.1f ps" $label $below $margin $worst]
}

# remove buffers left driving nothing once their SI load has moved
proc chain_order::remove_dead_buffers { } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match "BUF*" [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc chain_order::reorder { list_path chain_count } {
  variable port_domain
  variable lockup_master
  set block [ord::get_db_block]

  set traced {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend traced [trace $chain]
  }
  hold_summary "chains as stitched" [lmap entry $traced { lindex $entry 0 }] 10

  # new order
  set orders {}
  set length_before 0
  set length_after 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lassign [lindex $traced $chain] cells latches head tail
    set main {}
    set runs {}
    foreach inst $cells {
      set domain [scan::clock_root [scan::clock_pin $inst]]
      if { $domain eq $port_domain } {
        lappend main $inst
      } else {
        dict lappend runs $domain $inst
      }
    }
    set ordered [insert_runs [order $main [center [lindex $cells 0]]] $runs]
    if { [llength $ordered] != [llength $cells] } {
      error "chain_order: chain $chain has [llength $ordered] cells after ordering, [llength $cells] before"
    }
    incr length_before [wire_length $cells]
    incr length_after [wire_length $ordered]
    lappend orders $ordered
  }

  # lockup latches go and come back where the new order changes clock
  foreach entry $traced {
    foreach latch [lindex $entry 1] {
      set q_net [[$latch findITerm Q] getNet]
      odb::dbInst_destroy $latch
      odb::dbNet_destroy $q_net
    }
  }

  # stitch
  set master [[ord::get_db] findMaster $lockup_master]
  set report {}
  set lockups 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lassign [lindex $traced $chain] cells latches head tail
    set ordered [lindex $orders $chain]
    set previous_net $head
    set previous ""
    set previous_domain ""
    set position 0
    set chain_lockups 0
    set lines {}
    foreach inst $ordered {
      set domain [scan::clock_root [scan::clock_pin $inst]]
      if { $previous ne "" && $domain ne $previous_domain } {
        set latch_name "scan_lockup_${chain}_$chain_lockups"
        set latch [odb::dbInst_create $block $master $latch_name]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[scan::clock_pin $previous] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $previous_net
        lappend lines "latch $chain $position $latch_name $previous_domain"
        incr chain_lockups
        incr lockups
      }
      set serial [$inst findITerm SI]
      $serial disconnect
      $serial connect $previous_net
      incr position
      lappend lines "cell $chain $position [$inst getName] $domain"
      set previous_net [[$inst findITerm QN] getNet]
      set previous $inst
      set previous_domain $domain
    }
    $tail disconnect
    $tail connect $previous_net
    lappend report "chain $chain scan_in\[$chain\] scan_out\[$chain\] cells $position lockup_latches $chain_lockups" {*}$lines
  }
  set removed [remove_dead_buffers]

  # a scan_out port that left a net shared with logic leaves that net with the port's name,
  # and the netlist writer joins a net of a port's name to the port, which shorts the logic
  # to the chain's new last cell. Such a net is renamed.
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set named [$block findNet [$port getName]]
    if { $named ne "NULL" && $named ne [$port getNet] } {
      $named rename "scan_out_${chain}_logic"
      puts "chain order: net [$port getName] keeps its logic loads as scan_out_${chain}_logic"
    }
  }

  # chain list, with the unscanned registers as the stitch listed them
  set unscanned {}
  set channel [open $list_path r]
  foreach line [split [read $channel] \n] {
    if { [string match "unscanned *" $line] } {
      lappend unscanned $line
    }
  }
  close $channel
  set lengths [lmap cells $orders { llength $cells }]
  set total [tcl::mathop::+ {*}$lengths]
  set channel [open $list_path w]
  puts $channel "# scan chains, written by flow/scripts/chain_order.tcl from the database after the clock tree"
  puts $channel "# every scan cell inverts, since SDFH has QN only, and lockup latches (DLLx1, open while their clock is low) do not"
  puts $channel "# cell CHAIN POSITION INSTANCE CLOCK, latch CHAIN AFTER_POSITION INSTANCE CLOCK, unscanned INSTANCE MASTER CLOCK"
  puts $channel "# cells $total chains $chain_count shortest [tcl::mathfunc::min {*}$lengths] longest [tcl::mathfunc::max {*}$lengths] lockup_latches $lockups"
  foreach line [concat $report $unscanned] {
    puts $channel $line
  }
  close $channel

  set microns [expr { 1000.0 * [$block getDbUnitsPerMicron] }]
  puts [format "chain order: %d cells in %d chains, %d lockup latches, %d buffers removed, cell-to-cell length %.1f mm before, %.1f mm after; list in %s" \
    $total $chain_count $lockups $removed [expr { $length_before / $microns }] [expr { $length_after / $microns }] $list_path]
  estimate_parasitics -placement
  hold_summary "chains by clock leaf" $orders 10
}
