# Clock and hold-cell trace of a routed database, one corner and one mode a session
# usage: openroad -no_init -exit tools/clock_trace.tcl, with
#   TRACE_DB       the database
#   TRACE_SPEF     its extracted parasitics at the corner
#   TRACE_LIBS     the corner's Liberty files, space-separated
#   TRACE_SDC      the mode's constraints
#   TRACE_ROLE     slow, typical or fast, as the constraints' macro derates read it
#   TRACE_OUT      a folder for clock.tsv, cells.tsv and hold.tsv
# clock.tsv has a row for each clock pin of a register, lockup latch, clock gate and macro:
# its branch, its kind and its rising arrival. hold.tsv has a row for each hold cell: the
# worst hold path through it, the branches that launch and capture that path, their clock
# arrivals, the path's slack (all in ps, the constraints' unit), the delay of the hold cells on it, and the cells on it that are
# neither hold cells nor buffers. cells.tsv has a row for each clock cell: its master, family,
# threshold variant and the branches below it.

foreach name {TRACE_DB TRACE_SPEF TRACE_LIBS TRACE_SDC TRACE_ROLE TRACE_OUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set ::env(SIGNOFF_ROLE) $::env(TRACE_ROLE)
suppress_message STA 1212
foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
read_db $::env(TRACE_DB)
# the extraction names hierarchical nets with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TRACE_SPEF)] 1]
tee -variable spef_messages [list read_spef $::env(TRACE_SPEF)]
sta::set_path_divider /
if { [regexp {STA-\d+} $spef_messages] } {
  error "parasitics that do not match the database:\n[string range $spef_messages 0 2000]"
}
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(TRACE_SDC)]
if { [regexp {STA-\d+} $sdc_messages] } {
  error "SDC warnings:\n$sdc_messages"
}
file mkdir $::env(TRACE_OUT)
set block [ord::get_db_block]

proc is_hold_cell { instance } {
  return [regexp {(^|/)hold(_final_)?\d+$} [$instance getName]]
}

proc clock_input_of { instance } {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return NULL
}

proc drives_clock { instance } {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# the branch of a clock pin: the first clock gate, port stage or macro feeder above it,
# walking up the tree to the clock port; "ungated" when there is none
proc branch_of { iterm } {
  set net [$iterm getNet]
  set depth 0
  set branch ""
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set root [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
      break
    }
    set instance [$driver getInst]
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    incr depth
    if { $branch eq "" } {
      if { [string match ICG* $master] } {
        set branch "gate $name"
      } elseif { [string match clkbuf_port_* $name] } {
        set branch "port stage"
      } elseif { [string match clkbuf_macro* $name] } {
        set branch "macro feeder"
      }
    }
    set input [clock_input_of $instance]
    if { $input eq "NULL" } {
      error "clock driver $name has no clock input"
    }
    set net [$input getNet]
  }
  if { $branch eq "" } {
    set branch ungated
  }
  return [list $root $branch $depth]
}

proc sink_kind { instance } {
  set master [$instance getMaster]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match DLL* [$master getName]] } {
    return lockup
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  return register
}

proc arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# clock pins
set clock_file [open [file join $::env(TRACE_OUT) clock.tsv] w]
puts $clock_file "pin\tclock_port\tkind\tbranch\tlevels\tarrival_ps"
set pins 0
set unclocked 0
set branch_of_instance {}
set spare_flops 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if { ![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
    continue
  }
  # spare flip-flops stay off the tree in the base, their clock pins on their group's tie-low
  # cell, so they have no clock to trace; any other clock pin without a clock input stops
  if { [string match spare_* [$instance getName]] } {
    incr spare_flops
    continue
  }
  foreach iterm [$instance getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [branch_of $iterm] root branch depth
    set value [arrival $iterm]
    # a clock gate whose enable the mode holds high passes no edge in the timer, so its
    # registers have no arrival in that mode: they are written as such and counted
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      set value none
      incr unclocked
    } else {
      set value [format %.2f $value]
    }
    puts $clock_file [format "%s/%s\t%s\t%s\t%s\t%d\t%s" [$instance getName] \
      [[$iterm getMTerm] getName] $root [sink_kind $instance] $branch $depth $value]
    dict set branch_of_instance [$instance getName] $branch
    incr pins
  }
}
close $clock_file
puts "clock pins traced: $pins, $unclocked with no arrival in this mode, $spare_flops spare flip-flops left out"

# clock cells
# every cell that drives a clock net, by master family and threshold variant, with the branches
# of the clock pins below it. A clock gate heads its own branch, and a cell above several
# branches is on the trunk.
proc branches_below { instance } {
  global branch_of_instance
  set branches {}
  foreach output [$instance getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [drives_clock $load] } {
        foreach branch [branches_below $load] {
          dict set branches $branch 1
        }
      } elseif { [dict exists $branch_of_instance [$load getName]] } {
        dict set branches [dict get $branch_of_instance [$load getName]] 1
      }
    }
  }
  return [dict keys $branches]
}

proc clock_loads { instance } {
  set loads 0
  foreach output [$instance getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
    }
  }
  return $loads
}

set unloaded {}
set cell_file [open [file join $::env(TRACE_OUT) cells.tsv] w]
puts $cell_file "cell\tmaster\tfamily\tvariant\tbranch\tbranches_below"
set clock_cells 0
foreach instance [$block getInsts] {
  if { [[$instance getMaster] isBlock] || ![drives_clock $instance] } {
    continue
  }
  set master [[$instance getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> family variant] } {
    error "clock cell [$instance getName] has master $master, which is not a kit cell"
  }
  set branches [branches_below $instance]
  # a clock cell whose output net has no load at all is listed as such; one with loads that
  # reach no traced clock pin stops the trace
  if { [llength $branches] == 0 } {
    if { [clock_loads $instance] > 0 } {
      error "clock cell [$instance getName] feeds no traced clock pin"
    }
    lappend unloaded [$instance getName]
    set branches [list "no load"]
  }
  if { [string match ICG* $master] } {
    set branch "gate [$instance getName]"
  } elseif { [llength $branches] == 1 } {
    set branch [lindex $branches 0]
  } else {
    set branch trunk
  }
  puts $cell_file [format "%s\t%s\t%s\t%s\t%s\t%s" [$instance getName] $master $family $variant \
    $branch [join $branches ,]]
  incr clock_cells
}
close $cell_file
puts "clock cells traced: $clock_cells, [llength $unloaded] without a load: [join $unloaded { }]"

# hold cells
# the worst hold path through each hold cell's output. The delay that the hold cells give the
# path is the sum of their arcs on it; the slack less that delay is what the path would have
# without them, to the first order (the loads they present are ignored).
proc branch_or_unknown { name } {
  global branch_of_instance
  if { [dict exists $branch_of_instance $name] } {
    return [dict get $branch_of_instance $name]
  }
  return unknown
}

set hold_file [open [file join $::env(TRACE_OUT) hold.tsv] w]
puts $hold_file "cell\tstartpoint\tendpoint\tlaunch_branch\tcapture_branch\tlaunch_clock_ps\tcapture_clock_ps\tslack_ps\thold_delay_ps\tother_cells\tunconstrained"
set cells 0
set unconstrained 0
foreach instance [$block getInsts] {
  if { ![is_hold_cell $instance] } {
    continue
  }
  incr cells
  set output [get_pins [$instance getName]/Y]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if { [llength $ends] == 0 } {
    incr unconstrained
    puts $hold_file [format "%s\t-\t-\t-\t-\t-\t-\t-\t-\t-\t1" [$instance getName]]
    continue
  }
  # the path end is read before any pin's arrival is asked for, since that query searches
  # again and frees the path ends
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points [get_property $end points]
  set first_arrival [get_property [lindex $points 0] arrival]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set hold_delay 0.0
  set others 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set owner [sta::sta_to_db_pin $pin]
    if { $owner ne "NULL" && $owner ne "" } {
      set cell [$owner getInst]
      set cell_name [$cell getName]
      if { $previous ne "" && [lindex $previous 0] eq $cell_name } {
        # an arc through the cell: from its input point to its output point
        if { [is_hold_cell $cell] } {
          set hold_delay [expr { $hold_delay + $time - [lindex $previous 1] }]
        } elseif { ![string match BUF* [[$cell getMaster] getName]]
                   && ![string match HB* [[$cell getMaster] getName]]
                   && ![[$cell getMaster] isSequential] } {
          incr others
        }
      }
      set previous [list $cell_name $time]
    } else {
      set previous ""
    }
  }
  set start_db [sta::sta_to_db_pin $start_pin]
  set end_db [sta::sta_to_db_pin $end_pin]
  # an input's launch is the port's own arrival: the reference register's clock arrival, its
  # minimum input delay being 0
  set launch_branch port
  set launch_clock $first_arrival
  if { $start_db ne "NULL" && $start_db ne "" } {
    set start_instance [$start_db getInst]
    set launch_branch [branch_or_unknown [$start_instance getName]]
    set clock_pin [clock_input_of $start_instance]
    if { $clock_pin ne "NULL" } {
      set launch_clock [get_property [get_pins [$start_instance getName]/[[$clock_pin getMTerm] getName]] arrival_min_rise]
    }
  }
  set capture_branch port
  set capture_clock 0.0
  if { $end_db ne "NULL" && $end_db ne "" } {
    set end_instance [$end_db getInst]
    set capture_branch [branch_or_unknown [$end_instance getName]]
    set clock_pin [clock_input_of $end_instance]
    if { $clock_pin ne "NULL" } {
      set capture_clock [get_property [get_pins [$end_instance getName]/[[$clock_pin getMTerm] getName]] arrival_min_rise]
    }
  }
  puts $hold_file [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t0" [$instance getName] \
    [get_full_name $start_pin] [get_full_name $end_pin] $launch_branch $capture_branch \
    $launch_clock $capture_clock $slack $hold_delay $others]
}
close $hold_file
puts "hold cells traced: $cells, $unconstrained with no constrained path"
