# Clock arrival helpers, and the balance of the port registers against their clock's mean
# arrival. Sourced by the clock tree stage, which balances on placement parasitics and defines
# refresh_parasitics, and by the routed repair stage, which only measures on extracted ones.

# odb escapes the brackets of instance names, which the timer's patterns then read literally
proc clock_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# the clock net that an instance drives, or NULL
proc clock_output { instance } {
  foreach output [$instance getITerms] {
    set net [$output getNet]
    if { [$output isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return $net
    }
  }
  return NULL
}

# clock pins of the registers below a net, through buffers and clock gates
proc registers_below { net } {
  set pins {}
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach load [[lindex $nets $i] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set instance [$load getInst]
      set output [clock_output $instance]
      if { $output ne "NULL" } {
        lappend nets $output
      } elseif { [[$instance getMaster] isSequential] && ![[$instance getMaster] isBlock] } {
        lappend pins $load
      }
    }
  }
  return $pins
}

# the clock input of a register, buffer or clock gate, or NULL
proc clock_input { instance } {
  foreach input [$instance getITerms] {
    set net [$input getNet]
    if { [$input isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return $input
    }
  }
  return NULL
}

proc is_clock_buffer { instance } {
  return [string match BUF* [[$instance getMaster] getName]]
}

# port registers
# the specification holds the registers on port paths within 5% of the period of their
# clock's mean arrival, at every corner. The tree builder and the chain and macro feed
# balance treat whole subtrees, so a port register at the far end of a long leaf, or behind
# a collar's clock gate, can still stand 50 ps from the mean. The registers on port paths are
# found in the func mode and, with bist_mode free, in the bist mode. The test ports are held
# by case analysis there and are left out. The scan inputs and outputs stay, since the chain
# ends are timed in func mode too. The chains take their final order after the tree's
# balance, so their ends are only measured, in the routed stage.
proc port_registers { } {
  set registers {}
  set skipped {clk apb_clk scan_enable test_mode bist_mode}
  foreach mode_free {{} bist_mode} {
    read_constraints func
    if { $mode_free ne "" } {
      unset_case_analysis [get_ports $mode_free]
    }
    set pins {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if { $name in $skipped } {
        continue
      }
      lappend pins {*}[get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
    }
    foreach port [all_outputs] {
      lappend pins {*}[get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if { ![$master isSequential] || [$master isBlock] || [clock_output $instance] ne "NULL" } {
        continue
      }
      set clock_pin [clock_input $instance]
      if { $clock_pin eq "NULL" } {
        error "port register [$instance getName] has no clock pin on a clock net"
      }
      dict set registers [$instance getName] $clock_pin
    }
  }
  read_constraints func
  return [lmap name [lsort [dict keys $registers]] { dict get $registers $name }]
}

# the clock nets above a net through buffers only: the list ends at the net that a clock
# gate or the clock port drives, so that a stage fed from any of them stays behind the
# same gate
proc buffer_levels { net } {
  set levels [list $net]
  while { 1 } {
    set driver [[lindex $levels end] getFirstOutput]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      break
    }
    lappend levels [[clock_input [$driver getInst]] getNet]
  }
  return $levels
}

# the clock root net above a net
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set net [[clock_input [$driver getInst]] getNet]
  }
}

# a stage of its own for a port register
# the candidates are a buffer fed from the register's own net (for a register that is early)
# or from a buffer level above it, and, where a clock gate drives those levels, a copy of the
# gate with its enable and test enable, fed from the buffer levels above the gate. A stage's
# delay is taken as that of the register's present driver. The clock root itself feeds none.
proc port_stage_candidates { pin } {
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  set stage_delay [expr { [clock_arrival $pin] - [clock_arrival [clock_input $driver]] }]
  set buffer_source [expr { [is_clock_buffer $driver] ? $driver : "" }]
  set candidates {}
  set levels [buffer_levels $net]
  for { set k 0 } { $k < [llength $levels] } { incr k } {
    set level_driver [[lindex $levels $k] getFirstOutput]
    if { $level_driver eq "NULL" } {
      continue
    }
    set arrival [expr { $k == 0 ? [clock_arrival $pin] : [clock_arrival $level_driver] }]
    lappend candidates [list [expr { $arrival + $stage_delay }] [lindex $levels $k] $buffer_source]
  }
  set top_driver [[lindex $levels end] getFirstOutput]
  if { $top_driver ne "NULL" && ![is_clock_buffer [$top_driver getInst]] } {
    set gate [$top_driver getInst]
    foreach level [buffer_levels [[clock_input $gate] getNet]] {
      set level_driver [$level getFirstOutput]
      if { $level_driver eq "NULL" } {
        continue
      }
      lappend candidates [list [expr { [clock_arrival $level_driver] + $stage_delay }] $level $gate]
    }
  }
  return $candidates
}

proc add_port_stage { pin level source } {
  set block [ord::get_db_block]
  if { $source eq "" } {
    set source_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set connections [list A $level]
    set output Y
  } else {
    set source_master [$source getMaster]
    set clock_name [[[clock_input $source] getMTerm] getName]
    set connections {}
    foreach input [$source getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set name [[$input getMTerm] getName]
        lappend connections $name [expr { $name eq $clock_name ? $level : [$input getNet] }]
      }
      if { [$input isOutputSignal] } {
        set output [[$input getMTerm] getName]
      }
    }
  }
  set index 1
  while { [$block findInst clkbuf_port_$index] ne "NULL" } {
    incr index
  }
  set stage [odb::dbInst_create $block $source_master clkbuf_port_$index]
  set stage_net [odb::dbNet_create $block clknet_port_$index]
  $stage_net setSigType CLOCK
  foreach { name net } $connections {
    [$stage findITerm $name] connect $net
  }
  [$stage findITerm $output] connect $stage_net
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $stage_net

  # the stage stands beside the driver of the level that feeds it, so that the level's net
  # gains a short stub and the stage drives the long wire to its one register. Placed at the
  # register, it loaded a collar gate's net with the long wire and made the whole collar late.
  set level_driver [$level getFirstOutput]
  if { $level_driver ne "NULL" } {
    $stage setLocation {*}[[$level_driver getInst] getLocation]
  } else {
    $stage setLocation {*}[[$pin getInst] getLocation]
  }
  $stage setPlacementStatus PLACED

  # an earlier round's stage left without a load goes
  set old_driver [$old_net getFirstOutput]
  if { $old_driver ne "NULL" && [string match clkbuf_port_* [[$old_driver getInst] getName]] } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy [$old_driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  return $stage
}

# stage drive
# a stage stands beside its level's driver and drives the whole wire to its one register, so a
# long wire can leave the register's clock slew over the limit of 60 ps that sign-off sets at
# typical (67.4 ps on triangle_valid, release 1.2 candidate). The stage takes the next stronger
# cell of its kind until the slew at the slow corner, the longest, is within that limit.
proc stage_slew { stage } {
  set worst 0.0
  foreach output [$stage getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
  }
  return $worst
}

proc stronger_master { master } {
  set families {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind variant] } {
    return NULL
  }
  foreach family $families {
    set index [lsearch -exact $family $kind]
    if { $index >= 0 && $index + 1 < [llength $family] } {
      return [[ord::get_db] findMaster [lindex $family [expr { $index + 1 }]]$variant]
    }
  }
  return NULL
}

proc size_port_stages { round stages } {
  set limit 60.0
  set swaps 0
  if { [llength $stages] == 0 } {
    return 0
  }
  refresh_parasitics
  foreach stage $stages {
    set slew [stage_slew $stage]
    while { $slew > $limit } {
      set stronger [stronger_master [$stage getMaster]]
      if { $stronger eq "NULL" } {
        puts [format "%s: stage %s (%s) leaves %.1f ps of clock slew, and no stronger cell of its kind is left" \
          $round [$stage getName] [[$stage getMaster] getName] $slew]
        break
      }
      set weaker [[$stage getMaster] getName]
      $stage swapMaster $stronger
      incr swaps
      refresh_parasitics
      set next [stage_slew $stage]
      puts [format "%s: stage %s from %s to %s, clock slew %.1f to %.1f ps" \
        $round [$stage getName] $weaker [$stronger getName] $slew $next]
      set slew $next
    }
  }
  return $swaps
}

# one round: each port register further than half the limit, 47.15 ps, from its clock's mean
# gets the candidate stage whose arrival comes nearest the mean, if that gains 5 ps
proc balance_port_registers { round legalize } {
  set limit [expr { 0.05 * 943 * 0.5 }]
  set block [ord::get_db_block]
  refresh_parasitics
  set means {}
  foreach port {clk apb_clk} {
    set root [[$block findBTerm $port] getNet]
    set arrivals [lmap pin [registers_below $root] { clock_arrival $pin }]
    dict set means [$root getName] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  set port_pins [port_registers]
  set worst 0.0
  set over 0
  set added 0
  set stages {}

  # every register is measured before any stage is added, since each stage loads its level
  set deviations {}
  foreach pin $port_pins {
    set root [[clock_root [$pin getNet]] getName]
    if { ![dict exists $means $root] } {
      error "port register [[$pin getInst] getName] is on no clock root"
    }
    lappend deviations [expr { [clock_arrival $pin] - [dict get $means $root] }]
  }

  # a whole branch off the mean belongs to the clock tree stage's gate balance. A stage for
  # each of its registers would load one level with dozens of stubs, so a round gives at most
  # 16 stages from one level net, and the rest are reported.
  set from_level {}
  foreach pin $port_pins deviation $deviations {
    set root [[clock_root [$pin getNet]] getName]
    set mean [dict get $means $root]
    set worst [expr { max($worst, abs($deviation)) }]
    if { abs($deviation) <= $limit } {
      continue
    }
    incr over
    set name [[$pin getInst] getName]
    if { [[$pin getNet] getFirstOutput] eq "NULL" } {
      puts "$round: port register $name hangs on its clock's root and is left"
      continue
    }
    set best ""
    set best_error [expr { abs($deviation) - 5.0 }]
    foreach candidate [port_stage_candidates $pin] {
      set error [expr { abs([lindex $candidate 0] - $mean) }]
      if { $error < $best_error } {
        set best $candidate
        set best_error $error
      }
    }
    if { $best eq "" } {
      puts [format "%s: port register %s at %+.1f ps from the mean, no stage brings it nearer" \
        $round $name $deviation]
      continue
    }
    lassign $best arrival level source
    dict incr from_level [$level getName]
    if { [dict get $from_level [$level getName]] > 16 } {
      puts [format "%s: port register %s at %+.1f ps from the mean, left, since 16 stages hang on %s already" \
        $round $name $deviation [$level getName]]
      continue
    }
    set stage [add_port_stage $pin $level $source]
    lappend stages $stage
    incr added
    puts [format "%s: port register %s at %+.1f ps from the mean, on %s (%s) from %s, about %+.1f ps" \
      $round $name $deviation [$stage getName] [[$stage getMaster] getName] [$level getName] \
      [expr { $arrival - $mean }]]
  }
  puts [format "%s: %d port registers, the worst %.1f ps from its clock's mean, %d over %.1f ps, %d given a stage" \
    $round [llength $port_pins] $worst $over $limit $added]
  if { $added > 0 && $legalize } {
    detailed_placement
  }
  if { [size_port_stages $round $stages] > 0 && $legalize } {
    detailed_placement
  }
  return $added
}
