source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
read_corners

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked well ahead of the
# registers around them. Their clock pins leave the net here and join the register tree below.
set db [ord::get_db]
set block [ord::get_db_block]
set macro_clock_pins {}
foreach instance [$block getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  foreach pin [$instance getITerms] {
    if { [[$pin getMTerm] getSigType] eq "CLOCK" } {
      lappend macro_clock_pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}
puts "macro clock pins set aside: [llength $macro_clock_pins]"

# clock tree
# the tree builder's dummy loads name a cell that it then cannot find in the database
# (CTS-0118), so the tree is balanced without them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# macros on the register tree
# a macro clock pin loads 25 fF, and the ungated leaf buffers stand 40 to 80 um from the
# vertex banks, where a leaf net with the macros on it ran 150 ps late. Each macro therefore
# gets two buffers: a feeder beside the nearest ungated leaf buffer, driven from that leaf's
# parent's input net, and a driver at the macro's pins.
set macro_buffers {}
set macro_feeds {}
set macro_buffers_pins {}
foreach entry $macro_clock_pins {
  lassign $entry pin root
  set macro [$pin getInst]
  if { [dict exists $macro_buffers [$macro getName]] } {
    $pin connect [dict get $macro_buffers [$macro getName]]
    dict lappend macro_buffers_pins [$macro getName] $pin
    continue
  }

  set tree_nets [list $root]
  set leaf_buffers {}
  for { set i 0 } { $i < [llength $tree_nets] } { incr i } {
    set net [lindex $tree_nets $i]
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if { ![$load isInputSignal] || [[$sink getMaster] getName] ni $clock_buffers } {
        continue
      }
      set output [$sink findITerm Y]
      lappend tree_nets [$output getNet]
      foreach leaf [[$output getNet] getITerms] {
        set register [$leaf getInst]
        set gating 0
        foreach register_output [$register getITerms] {
          set register_net [$register_output getNet]
          if { [$register_output isOutputSignal] && $register_net ne "NULL"
               && [$register_net getSigType] eq "CLOCK" } {
            set gating 1
          }
        }
        if { [$leaf isInputSignal] && [[$register getMaster] isSequential]
             && ![[$register getMaster] isBlock] && !$gating } {
          lappend leaf_buffers $load
          break
        }
      }
    }
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance inf
  foreach buffer_input $leaf_buffers {
    lassign [$buffer_input getAvgXY] found buffer_x buffer_y
    set distance [expr { abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set nearest $buffer_input
    }
  }
  if { $best_distance == inf } {
    error "no leaf buffer on the tree of [$root getName] for [$macro getName]"
  }

  # the tree levels above the nearest leaf, from the leaf's own input net up to the root
  set taps [list [$nearest getNet]]
  while { 1 } {
    set tap_driver [[lindex $taps end] getFirstOutput]
    if { $tap_driver eq "NULL" || [[[$tap_driver getInst] getMaster] getName] ni $clock_buffers } {
      break
    }
    lappend taps [[[$tap_driver getInst] findITerm A] getNet]
  }

  # the feeder and the driver take about two buffer delays where the leaf takes one, so
  # the feeder starts one level above the leaf. The balance below moves it by timing.
  set level [expr { min(1, [llength $taps] - 1) }]
  set index [dict size $macro_buffers]
  set feeder [odb::dbInst_create $block [[$nearest getInst] getMaster] clkbuf_macro_feed_$index]
  set feed_net [odb::dbNet_create $block clknet_macro_feed_$index]
  $feed_net setSigType CLOCK
  [$feeder findITerm A] connect [lindex $taps $level]
  [$feeder findITerm Y] connect $feed_net
  $feeder setLocation {*}[[$nearest getInst] getLocation]
  $feeder setPlacementStatus PLACED

  set driver [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $feed_net
  [$driver findITerm Y] connect $net
  $driver setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $driver setPlacementStatus PLACED
  $pin connect $net
  dict set macro_buffers [$macro getName] $net
  dict set macro_feeds [$macro getName] [list $feeder $taps $level]
  dict lappend macro_buffers_pins [$macro getName] $pin
  puts [format "%s on clkbuf_macro_%d, fed beside %s, %.1f um away" [$macro getName] $index \
    [[$nearest getInst] getName] [expr { $best_distance / 1000.0 }]]
}
detailed_placement

# macro clock balance
# each macro should be clocked with the registers that launch its address, data and enables,
# so that neither its read path nor the hold of its inputs pays for the difference. The feeder's
# input moves up or down the tree levels by the measured difference, twice.
set ::clock_tree_built 1
read_constraints
# odb escapes the brackets of instance names, which the timer's patterns then read literally
proc clock_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# registers within a few cells ahead of a macro's inputs, through its collar muxes
proc launching_registers { macro } {
  set registers {}
  set frontier {}
  foreach pin [$macro getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
      lappend frontier [$pin getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net [lsort -unique $frontier] {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set instance [$driver getInst]
      if { [[$instance getMaster] isSequential] } {
        dict set registers [$instance getName] $instance
        continue
      }
      foreach input [$instance getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -placement
  dict for { name feed } $macro_feeds {
    lassign $feed feeder taps level
    set macro [$block findInst $name]
    set launch {}
    foreach register [launching_registers $macro] {
      set clock_pin [$register findITerm CLK]
      if { $clock_pin ne "NULL" } {
        lappend launch [clock_arrival $clock_pin]
      }
    }
    if { [llength $launch] == 0 } {
      error "no launching register found for $name"
    }
    set target [expr { [tcl::mathop::+ {*}$launch] / [llength $launch] }]
    set arrival [clock_arrival [lindex [dict get $macro_buffers_pins $name] 0]]
    set feed_arrival [clock_arrival [$feeder findITerm A]]

    # tap arrivals are read at the driving buffer's output
    set best_level $level
    set best_error inf
    for { set k 0 } { $k < [llength $taps] } { incr k } {
      set tap_driver [[lindex $taps $k] getFirstOutput]
      if { $tap_driver eq "NULL" } {
        continue
      }
      set tap_arrival [clock_arrival $tap_driver]
      set error [expr { abs($tap_arrival + $arrival - $feed_arrival - $target) }]
      if { $error < $best_error } {
        set best_error $error
        set best_level $k
      }
    }
    puts [format "round %d: %s at %.1f ps, its launching registers at %.1f ps (%d), tap level %d to %d" \
      $round $name $arrival $target [llength $launch] $level $best_level]
    if { $best_level != $level } {
      [$feeder findITerm A] disconnect
      [$feeder findITerm A] connect [lindex $taps $best_level]
      dict set macro_feeds $name [list $feeder $taps $best_level]
    }
  }
}

# propagated clocks
estimate_parasitics -placement

report_clock_latency -clocks {clk apb_clk} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "tree built"

# setup and hold repair
# the delay cells that the platform bars are freed for hold, since a buffer chain on each of
# the 3,000 macro inputs would take several times their area.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set muxes [collar_muxes]
set cells_before [llength [$block getInsts]]
repair_around_collars $muxes

# bist mode
# the collars hand the macros to the bist controllers here, and those paths, which the
# functional constraints switch off, need their own hold delay. The bist constraints differ
# from the functional ones only in the value of bist_mode, so they are read over them.
read_constraints bist
repair_around_collars $muxes
read_constraints func
puts "cells added by repair: [expr { [llength [$block getInsts]] - $cells_before }]"

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supply

estimate_parasitics -placement
report_clock_latency -clocks {clk apb_clk} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "repaired"
check_slvt_share
report_hold_cells
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
