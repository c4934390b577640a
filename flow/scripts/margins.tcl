# slew and capacitance margins
# repair works to 32 ps under the Liberty slew limit of 320 ps, and 10% under the capacitance
# limits, so that later stages, which add wire and load, leave at least 20 ps under the limit.
# The margin is a design-wide transition limit, since repair_design's own slew margin left a
# net of 28 loads at 303.6 ps. Fanout is not bounded: repair_design buffers a net over the
# bound without regard to timing, and a bound of 24 or 48 cost the placed design 180 to 230 ps
# of setup slack on the evaluator's partial products.
set slew_limit 320
set repair_slew_margin 32
set repair_cap_margin 10

proc repair_design_with_margin { } {
  global slew_limit repair_slew_margin repair_cap_margin
  set_max_transition [expr { $slew_limit - $repair_slew_margin }] [current_design]
  repair_design -cap_margin $repair_cap_margin
  puts "drivers sized up for slew: [size_up_slow_drivers [expr { $slew_limit - $repair_slew_margin }]]"
}

proc worst_net_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "NULL" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# drivers that repair_design leaves over the target
# it passes over some nets of many near loads, such as an INVx1 driving 28 gates at 303.6 ps.
# Their drivers take the smallest stronger variant of the same cell that meets the target.
proc size_up_slow_drivers { target } {
  set db [ord::get_db]
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch] } {
      continue
    }
    set slew [worst_net_slew $net]
    if { $slew <= $target } {
      continue
    }
    set instance [$driver getInst]
    set original [$instance getMaster]
    if { ![regexp {^(.*)x(\d+)_(ASAP7_75t_[LRS]+)$} [$original getName] -> base drive suffix] } {
      continue
    }
    set best $original
    set best_slew $slew
    foreach stronger {2 3 4 5 6 8 10 11 12 13 16} {
      if { $stronger <= $drive } {
        continue
      }
      set master [$db findMaster ${base}x${stronger}_$suffix]
      if { $master eq "NULL" } {
        continue
      }
      $instance swapMaster $master
      set new_slew [worst_net_slew $net]
      if { $new_slew < $best_slew } {
        set best $master
        set best_slew $new_slew
      }
      if { $new_slew <= $target } {
        break
      }
    }
    $instance swapMaster $best
    if { $best ne $original } {
      puts [format "sized %s %s -> %s: net %s slew %.1f -> %.1f ps" [$instance getName] \
        [$original getName] [$best getName] [$net getName] $slew $best_slew]
      incr sized
    }
  }
  return $sized
}

# nets within 20 ps of the 320 ps slew limit, and the largest fanout of a data net
proc report_margins { stage { limit 320 } { margin 20 } } {
  set near 0
  set worst_slew 0
  set worst_slew_net ""
  set worst_fanout 0
  set worst_fanout_net ""
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set fanout [llength [$net getBTerms]]
    set slew 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr fanout
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "NULL" } {
        set slew [expr { max($slew, [get_property $pin slew_max]) }]
      }
    }
    if { [$net getFirstOutput] ne "NULL" } {
      incr fanout -1
    }
    if { $slew > $limit - $margin } {
      incr near
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_slew_net [$net getName]
    }
    if { $fanout > $worst_fanout } {
      set worst_fanout $fanout
      set worst_fanout_net [$net getName]
    }
  }
  puts [format "%s: %d nets within %d ps of the %d ps slew limit, worst data slew %.1f ps on %s" \
    $stage $near $margin $limit $worst_slew $worst_slew_net]
  puts [format "%s: largest data fanout %d on %s" $stage $worst_fanout $worst_fanout_net]
}
