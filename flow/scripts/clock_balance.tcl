# Routed clock balance by threshold-voltage swap
# The clock tree stage balances the clock gates' branches on placement estimates, and nothing
# later moves a branch: on the routed clock of release 1.1 the registers of clk spread over
# 75.5 ps at SS, where the tree stage measured 47.4 ps. The extremes are whole gate branches
# (the earliest a BIST sequencer's, the latest a vertex bank collar's). Here every clock cell
# above the latest or the earliest registers, the root buffer aside, is tried with a faster or
# a slower threshold variant, and the measured spread decides. The variants share every pin
# and obstruction shape, so no wire moves. A swap stays only when the spread of the registers'
# arrival falls and neither the slow corner's setup nor the fast corner's hold falls below its
# margin (or below its slack before, where that was already under it). Sourced by the routed
# timing repair, which defines worst_slack, worst_net_slew and the margins.

# the clock gates and clock buffers have L, R and SL variants; step 1 is faster, -1 slower
proc clock_vt_master { instance step } {
  set name [[$instance getMaster] getName]
  if { ![regexp {^((?:BUF|ICG)[^_]*_ASAP7_75t_)(L|R|SL)$} $name -> base vt] } {
    return NULL
  }
  set order {R L SL}
  set index [expr { [lsearch $order $vt] + $step }]
  if { $index < 0 || $index >= [llength $order] } {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

# the clock cells above a register's clock pin, the leaf driver first, without the root
# buffer, which every register shares
proc clock_cells_above { iterm } {
  set cells {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set instance [$driver getInst]
    set input [clock_input $instance]
    if { $input eq "NULL" } {
      break
    }
    lappend cells $instance
    set net [$input getNet]
  }
  return [lrange $cells 0 end-1]
}

namespace eval clock_balance {
  variable pins {}
  variable iterms {}
}

proc clock_balance::arrivals { } {
  variable pins
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}

# the registers' spread as {skew min_index max_index mean}
proc clock_balance::spread { } {
  set arrivals [arrivals]
  set low 0
  set high 0
  set i 0
  foreach arrival $arrivals {
    if { $arrival < [lindex $arrivals $low] } {
      set low $i
    }
    if { $arrival > [lindex $arrivals $high] } {
      set high $i
    }
    incr i
  }
  return [list [expr { [lindex $arrivals $high] - [lindex $arrivals $low] }] $low $high \
            [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
}

# a slower variant must keep its output net's slew at SS under 55 ps, which leaves the
# specification's 60 ps at TT a margin of about a third
set clock_balance::slew_limit 55

proc clock_balance::run { port setup_margin hold_margin rounds } {
  variable pins
  variable iterms
  variable slew_limit
  set block [ord::get_db_block]
  set iterms [registers_below [[$block findBTerm $port] getNet]]
  if { [llength $iterms] == 0 } {
    error "no registers below $port"
  }
  set pins [lmap iterm $iterms {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [spread] skew low high mean
  puts [format "clock %s: %d registers, skew %.1f ps, mean %.1f ps before the balance" $port \
          [llength $pins] $skew $mean]
  # a cell swapped one way is not swapped back
  set moved {}
  set swaps 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set swapped 0
    set setup_before [worst_slack slow max]
    set hold_before [worst_slack fast min]
    foreach side {high low} step {1 -1} {
      set index [set $side]
      foreach instance [clock_cells_above [lindex $iterms $index]] {
        set name [$instance getName]
        if { [dict exists $moved $name] && [dict get $moved $name] != $step } {
          continue
        }
        set master [clock_vt_master $instance $step]
        if { $master eq "NULL" } {
          continue
        }
        set old_master [$instance getMaster]
        $instance swapMaster $master
        lassign [spread] new_skew new_low new_high new_mean
        set kept [expr { $new_skew < $skew - 0.2 }]
        if { $kept } {
          set kept [expr { [worst_slack slow max] >= min($setup_margin, $setup_before)
                           && [worst_slack fast min] >= min($hold_margin, $hold_before) }]
        }
        if { $kept && $step < 0 } {
          set output [clock_output $instance]
          set kept [expr { $output ne "NULL" && [worst_net_slew $output] <= $slew_limit }]
        }
        if { $kept } {
          puts [format "clock swap %s %s -> %s: skew %.1f -> %.1f ps, mean %.1f ps" $name \
                  [$old_master getName] [$master getName] $skew $new_skew $new_mean]
          dict set moved $name $step
          lassign [list $new_skew $new_low $new_high $new_mean] skew low high mean
          incr swaps
          set swapped 1
          break
        }
        $instance swapMaster $old_master
      }
      if { $swapped } {
        break
      }
    }
    if { !$swapped } {
      break
    }
  }
  puts [format "clock %s: skew %.1f ps, mean %.1f ps after %d clock swaps" $port $skew $mean $swaps]
  return $swaps
}
