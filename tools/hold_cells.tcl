# hold cells by the kind of endpoint they delay
# usage: openroad -no_init -exit tools/hold_cells.tcl with HOLD_DB set to a database, and
# HOLD_LIST, if set, a file for each cell's kind
# A hold cell is counted once, at the first pin beyond it that is not a buffer or another hold
# cell: a scan cell's SI, a macro pin, a register's D fed straight from a register, or a logic
# path. Collar mux inputs count apart, since the plan puts the macros' hold delay there.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc passes { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [regexp {(^|/)hold(_final_)?\d+$} [$inst getName]] || [string match "BUF*" $master]
                 || [string match "HB*" $master] }]
}

proc single_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the register, port or gate that starts the delayed net, through buffers and hold cells
proc source_kind { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return port
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return register
    }
    if { ![passes $inst] } {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  return logic
}

proc endpoint_kind { inst } {
  set queue [list [single_output $inst]]
  for { set i 0 } { $i < [llength $queue] && $i < 4096 } { incr i } {
    set net [lindex $queue $i]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return "output port"
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set sink [$load getInst]
      set master [$sink getMaster]
      set pin [[$load getMTerm] getName]
      if { [passes $sink] } {
        lappend queue [single_output $sink]
        continue
      }
      if { [$master isBlock] } {
        return "macro input"
      }
      if { $pin eq "SI" } {
        return "scan SI"
      }
      if { [string match "*/pin_select/*" [$sink getName]] } {
        return "collar mux input"
      }
      if { [$master isSequential] } {
        if { [source_kind [[$inst findITerm A] getNet]] eq "register" } {
          return "register D, no logic"
        }
        return "logic path"
      }
      return "logic path"
    }
  }
  return "no load"
}

set counts [dict create]
set total 0
set listing ""
if { [info exists ::env(HOLD_LIST)] } {
  set listing [open $::env(HOLD_LIST) w]
  puts $listing "cell\tkind"
}
foreach inst [$block getInsts] {
  if { ![regexp {(^|/)hold(_final_)?\d+$} [$inst getName]] } {
    continue
  }
  set kind [endpoint_kind $inst]
  dict incr counts $kind
  incr total
  if { $listing ne "" } {
    puts $listing "[$inst getName]\t$kind"
  }
}
if { $listing ne "" } {
  close $listing
}
if { $total == 0 } {
  error "hold_cells: no hold cell in $::env(HOLD_DB)"
}
puts "hold cells: $total"
foreach kind [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $kind [dict get $counts $kind]]
}
