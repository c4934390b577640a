source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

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
# (CTS-0118), so the tree is balanced without them. The installed tree builder no longer
# balances levels (-balance_levels is obsolete, CTS-0132). It builds the clock gates' tree
# and the ungated registers' tree apart and evens their latencies with delay buffers
# (delaybuf_*), which the steps below correct by measured arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# delay chains
# the delay buffers form chains of single-load buffers ahead of the ungated registers' tree.
# The first tree clocked the ungated registers, five chain buffers down, 80 to 130 ps after
# the gated ones, and the port registers among them broke the port skew limit. Each chain is
# therefore shortened until the mean arrival of the registers below it comes nearest the mean
# of all other registers of its clock: once here, and once more after the macros hang on the
# tree.

proc shorten_delay_chains { root_net clock_buffers } {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [registers_below $root_net] {
    dict set arrivals $pin [clock_arrival $pin]
  }
  set total [tcl::mathop::+ {*}[dict values $arrivals]]
  set count [dict size $arrivals]

  # a chain's bottom net has a buffer driver whose input net has that buffer as its only load
  set chains {}
  set nets [list $root_net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    set net [lindex $nets $i]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [clock_output [$load getInst]] ne "NULL" } {
        lappend nets [clock_output [$load getInst]]
      }
    }
    set chain [list $net]
    while { 1 } {
      set driver [[lindex $chain end] getFirstOutput]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers } {
        break
      }
      set input_net [[[$driver getInst] findITerm A] getNet]
      lappend chain $input_net
      if { [llength [$input_net getITerms]] != 2 } {
        break
      }
    }
    # the bottom net itself must not be a link of a longer chain: it has more than one load,
    # or a load that is not a buffer
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    set link [expr { [llength $loads] == 1
                     && [[[[lindex $loads 0] getInst] getMaster] getName] in $clock_buffers }]
    if { [llength $chain] >= 3 && !$link } {
      lappend chains $chain
    }
  }

  # chains are taken from the root down; one below a shortened chain keeps its buffers, since
  # its registers' arrivals have already moved.
  set moved {}
  foreach chain $chains {
    set bottom [lindex $chain 0]
    set below [registers_below $bottom]
    if { [llength $below] == 0 || [llength $below] == $count } {
      continue
    }
    if { [dict exists $moved [lindex $below 0]] } {
      puts "chain above [$bottom getName] kept: a chain above it was shortened"
      continue
    }
    set sum 0.0
    foreach pin $below {
      set sum [expr { $sum + [dict get $arrivals $pin] }]
    }
    set mean [expr { $sum / [llength $below] }]
    set target [expr { ($total - $sum) / ($count - [llength $below]) }]
    set bottom_arrival [clock_arrival [$bottom getFirstOutput]]
    set best 0
    set best_error [expr { abs($mean - $target) }]
    for { set k 1 } { $k < [llength $chain] } { incr k } {
      set tap_driver [[lindex $chain $k] getFirstOutput]
      if { $tap_driver eq "NULL" } {
        continue
      }
      set error [expr { abs($mean - ($bottom_arrival - [clock_arrival $tap_driver]) - $target) }]
      if { $error < $best_error } {
        set best $k
        set best_error $error
      }
    }
    puts [format "chain above %s: %d buffers, %d registers at %.1f ps, the others at %.1f ps, %d buffers taken out" \
      [$bottom getName] [expr { [llength $chain] - 1 }] [llength $below] $mean $target $best]
    if { $best == 0 } {
      continue
    }
    foreach pin $below {
      dict set moved $pin 1
    }
    set tap [lindex $chain $best]
    foreach load [$bottom getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $tap
      }
    }
    for { set k 0 } { $k < $best } { incr k } {
      set net [lindex $chain $k]
      set driver [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
shorten_delay_chains [[$block findBTerm clk] getNet] $clock_buffers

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
  dict set macro_feeds [$macro getName] [list $feeder [lmap tap $taps { $tap getName }]]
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
    # once each, in the order met: a sort of the handles would follow their memory addresses
    set unique [dict create]
    foreach net $frontier {
      dict set unique [$net getName] $net
    }
    foreach net [dict values $unique] {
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

# the tree levels above a macro's nearest leaf, by name, since a shortened chain takes nets
# away: the walk starts again from the lowest of them that is left
proc tap_nets { names } {
  global clock_buffers
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      break
    }
  }
  set taps [list $net]
  while { 1 } {
    set tap_driver [[lindex $taps end] getFirstOutput]
    if { $tap_driver eq "NULL" || [[[$tap_driver getInst] getMaster] getName] ni $clock_buffers } {
      break
    }
    lappend taps [[[$tap_driver getInst] findITerm A] getNet]
  }
  return $taps
}

proc balance_macro_feeds { round } {
  global macro_feeds macro_buffers_pins
  set block [ord::get_db_block]
  estimate_parasitics -placement
  dict for { name feed } $macro_feeds {
    lassign $feed feeder tap_names
    set taps [tap_nets $tap_names]
    set level [lsearch -exact $taps [[$feeder findITerm A] getNet]]
    if { $level < 0 } {
      error "the feeder of $name is off the tree levels above its leaf"
    }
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
    puts [format "round %s: %s at %.1f ps, its launching registers at %.1f ps (%d), tap level %d to %d" \
      $round $name $arrival $target [llength $launch] $level $best_level]
    if { $best_level != $level } {
      [$feeder findITerm A] disconnect
      [$feeder findITerm A] connect [lindex $taps $best_level]
      # the feeder stands beside the buffer through which its tap continues towards the leaf,
      # so that the tap net gains a short stub and the feeder drives the long wire
      if { $best_level > 0 } {
        set beside [[[lindex $taps [expr { $best_level - 1 }]] getFirstOutput] getInst]
        $feeder setLocation {*}[$beside getLocation]
      }
    }
    dict set macro_feeds $name [list $feeder [lmap tap $taps { $tap getName }]]
  }
}

balance_macro_feeds 1
balance_macro_feeds 2

estimate_parasitics -placement
shorten_delay_chains [[$block findBTerm clk] getNet] $clock_buffers

# clock gate branches
# the tree builder puts its delay buffers ahead of whole clusters of clock gates, so a
# collar's gate with 20 registers ends up behind the same three delay buffers as a gate with
# 300. The release 1.0 tree clocked its gated branches from 293 to 400 ps at SS, while each
# branch spread by 16 ps or less. Each gate is therefore moved up or down the buffer levels
# above it, or given a delay stage of its own, until its registers' mean arrival comes
# nearest the mean of all registers of the clock. Buffers left without a load go.
proc gate_branch_levels { gate } {
  set levels {}
  foreach net [buffer_levels [[clock_input $gate] getNet]] {
    if { [$net getFirstOutput] ne "NULL" } {
      lappend levels [$net getName]
    }
  }
  return $levels
}

proc mean_arrival { pins } {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc remove_unloaded_buffers { net_names } {
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      return
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc balance_gate_branches { root_net rounds tolerance } {
  global clock_buffers
  set block [ord::get_db_block]
  set gates {}
  foreach pin [registers_below $root_net] {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    while { $driver ne "NULL" && [is_clock_buffer [$driver getInst]] } {
      set net [[clock_input [$driver getInst]] getNet]
      set driver [$net getFirstOutput]
    }
    if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    }
  }
  set chains {}
  foreach name [lsort [dict keys $gates]] {
    dict set chains $name [gate_branch_levels [dict get $gates $name]]
  }
  set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set stage_index 0

  # the target stays where it was set before any move, since each delay stage raises the mean
  # and a target that follows it draws in more stages. It lies 10 ps before the mean, because
  # the early branches hold most of the registers and the insertion delay should not grow.
  estimate_parasitics -placement
  set target [expr { [mean_arrival [registers_below $root_net]] - 10.0 }]
  set moved_from {}
  set settled {}
  # a gate that leaves or joins a net changes the arrival of every gate below that net, and
  # gates moved all at once from one measurement swung from early to late between rounds. In
  # each round, therefore, only the furthest gate on each feeding net moves.
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set errors {}
    dict for { name gate } $gates {
      set registers [registers_below [clock_output $gate]]
      if { [llength $registers] > 0 } {
        lappend errors [list $name [expr { [mean_arrival $registers] - $target }]]
      }
    }
    set moved 0
    set worst 0.0
    set touched {}
    foreach entry [lsort -real -decreasing -index 2 [lmap entry $errors { list {*}$entry [expr { abs([lindex $entry 1]) }] }]] {
      lassign $entry name error
      set gate [dict get $gates $name]
      set worst [expr { max($worst, abs($error)) }]
      if { abs($error) <= $tolerance || [dict exists $settled $name] } {
        continue
      }
      # the predicted stage delay misses where a stage drives a long wire, and a gate then swung
      # between +45 and -45 ps from one round to the next. A gate that its last move took across
      # the target, with less than 5 ps gained, stays where it is.
      if { [dict exists $moved_from $name] } {
        set before [dict get $moved_from $name]
        if { $error * $before < 0 && abs($error) > abs($before) - 5.0 } {
          dict set settled $name 1
          puts [format "gate round %d: %s at %+.1f ps from %.1f ps, stays, since its last move from %+.1f ps crossed the target" \
            $round $name $error $target $before]
          continue
        }
      }
      # the gate's present level: the first net above it that no delay stage of this step drives
      set clock_pin [clock_input $gate]
      set gate_arrival [clock_arrival $clock_pin]
      set present [$clock_pin getNet]
      set stages 0
      while { [$present getFirstOutput] ne "NULL"
              && [string match clkbuf_branch_* [[[$present getFirstOutput] getInst] getName]] } {
        set present [[clock_input [[$present getFirstOutput] getInst]] getNet]
        incr stages
      }
      set feeding [$present getName]
      if { [dict exists $touched $feeding] } {
        puts [format "gate round %d: %s at %+.1f ps from %.1f ps, waits, since a gate on %s has moved" \
          $round $name $error $target $feeding]
        continue
      }
      if { [$present getFirstOutput] eq "NULL" } {
        continue
      }
      set present_arrival [clock_arrival [$present getFirstOutput]]

      # candidates: each buffer level of the gate's own chain with one or two delay stages, or
      # the gate's first level with none. The first stage stands beside the level's driver, so
      # that the level's net gains a short stub and the stage drives the long wire: a gate wired
      # straight to a level near the root loaded it and moved every gate below it in a trial.
      # A level is 40 to 60 ps at SS and a stage 25 to 30 ps.
      set stage_delay 25.0
      set best ""
      set best_error [expr { abs($error) - 5.0 }]
      foreach level_name [dict get $chains $name] {
        set level [$block findNet $level_name]
        if { $level eq "NULL" || [$level getFirstOutput] eq "NULL" } {
          continue
        }
        set shift [expr { [clock_arrival [$level getFirstOutput]] - $present_arrival }]
        foreach count {0 1 2} {
          if { $level eq $present && $count == $stages } {
            continue
          }
          if { $count == 0 && $level_name ne [lindex [dict get $chains $name] 0] } {
            continue
          }
          set predicted [expr { $error + $shift + ($count - $stages) * $stage_delay }]
          if { abs($predicted) < $best_error } {
            set best_error [expr { abs($predicted) }]
            set best [list $level $count]
          }
        }
      }
      if { $best eq "" } {
        puts [format "gate round %d: %s at %+.1f ps from %.1f ps, no level or stage brings it nearer" \
          $round $name $error $target]
        continue
      }

      lassign $best level count
      set old_chain [gate_branch_levels $gate]
      $clock_pin disconnect
      set feed $level
      for { set k 0 } { $k < $count } { incr k } {
        incr stage_index
        while { [$block findInst clkbuf_branch_$stage_index] ne "NULL" } {
          incr stage_index
        }
        set stage [odb::dbInst_create $block $stage_master clkbuf_branch_$stage_index]
        set stage_net [odb::dbNet_create $block clknet_branch_$stage_index]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect $feed
        [$stage findITerm Y] connect $stage_net
        if { $k == 0 } {
          $stage setLocation {*}[[[$level getFirstOutput] getInst] getLocation]
        } else {
          $stage setLocation {*}[$gate getLocation]
        }
        $stage setPlacementStatus PLACED
        set feed $stage_net
      }
      $clock_pin connect $feed
      dict set touched $feeding 1
      dict set touched [$level getName] 1
      dict set moved_from $name $error
      remove_unloaded_buffers $old_chain
      incr moved
      puts [format "gate round %d: %s at %+.1f ps from %.1f ps, %d stages from %s" $round $name \
        $error $target $count [$level getName]]
    }
    puts [format "gate round %d: target %.1f ps, worst gate branch %.1f ps from it, %d moved" \
      $round $target $worst $moved]
    if { $moved == 0 } {
      break
    }
    detailed_placement
  }
}

# gates moved onto one level wait for each other, one a round, so the rounds run until none moves.
# With 8, a gated branch of 246 port registers was left 33 ps late, and the port balance then gave
# each of its registers a stage of its own.
balance_gate_branches [[$block findBTerm clk] getNet] 20 10.0

# the macros below a shortened chain moved with its registers, those elsewhere did not, and
# each macro's launching registers may lie on either side, so the balance is measured twice more
balance_macro_feeds 3
balance_macro_feeds 4

# port registers at the mean arrival, from placement parasitics; the routed repair stage
# measures them again from the extracted ones
proc refresh_parasitics { } {
  estimate_parasitics -placement
}
foreach round {1 2 3} {
  balance_port_registers "tree $round" 1
}

# propagated clocks
estimate_parasitics -placement

report_clock_latency -clocks {clk apb_clk} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "tree built"

# scan chains by clock leaf
source [file join [file dirname [info script]] chain_order.tcl]
chain_order::reorder $::env(SCAN_CHAIN_LIST) 16

# the new chain order moves the tails of some chains across the block, and release 1.0 left
# 11 of their nets within 20 ps of the slew limit at the end of this stage
repair_design_with_margin

# setup and hold repair
# the delay cells that the platform bars are freed for hold, since a buffer chain on each of
# the 3,000 macro inputs would take several times their area.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set muxes [collar_muxes]
set cells_before [llength [$block getInsts]]
# hold is repaired here only where the placement estimate already misses it, with no margin:
# in release 1.0 the 10 ps margin of this stage and the next kept 642 hold cells that sign-off
# did not need within 10 ps (*Clock and hold-cell trace of release 1.0*). The routed repair
# keeps the margin.
repair_both_modes $muxes 0
puts "cells added by repair: [expr { [llength [$block getInsts]] - $cells_before }]"

# no mirroring here: optimize_mirroring visits nets of equal wire length in the order of their
# addresses, so the stage gave 27,855 or 27,853 mirrored cells from one input. The global route
# stage's detailed placement sets every cell back to its row's orientation in any case.
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply

estimate_parasitics -placement
report_clock_latency -clocks {clk apb_clk} -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "repaired"
report_clock_spread
check_slvt_share
report_hold_cells
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_margins "clock tree"

write_db $::env(OUTPUT_DB)
