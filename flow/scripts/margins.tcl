# slew and fanout margins
# repair_design works to 10% under the Liberty slew and capacitance limits (320 ps becomes 288 ps),
# so that later stages, which add wire and load, leave at least 20 ps under the limit. A data net
# drives at most 24 loads, beyond which the repair splits it.
set repair_slew_margin 10
set repair_cap_margin 10
set max_data_fanout 24

proc repair_design_with_margin { } {
  global repair_slew_margin repair_cap_margin max_data_fanout
  set_max_fanout $max_data_fanout [current_design]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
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
