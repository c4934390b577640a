source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_corners
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set output [file rootname $::env(OUTPUT_DB)]
file mkdir $::env(REPORTS_DIR)

# the constraints are read again after the parasitics, so that the port budgets count from
# the extracted clock arrival, as at sign-off
proc read_extracted { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints func
}

proc worst_slacks { } {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
      dict set slacks "$corner $check" [sta::time_sta_ui $slack]
    }
  }
  return $slacks
}

# endpoints whose slack the change moves
proc endpoint_slacks { } {
  set slacks {}
  foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { [string is double -strict $setup] && [string is double -strict $hold]
         && abs($setup) < 1e6 && abs($hold) < 1e6 } {
      dict set slacks [get_full_name $pin] [list $setup $hold]
    }
  }
  return $slacks
}

proc report_endpoint_changes { label before } {
  set changes {}
  dict for { name slacks } [endpoint_slacks] {
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] setup_before hold_before
    lassign $slacks setup hold
    set change [expr { max(abs($setup - $setup_before), abs($hold - $hold_before)) }]
    if { $change > 0.5 } {
      lappend changes [list $change $name $setup_before $setup $hold_before $hold]
    }
  }
  puts "$label: [llength $changes] endpoints moved by more than 0.5 ps"
  foreach entry [lrange [lsort -real -decreasing -index 0 $changes] 0 19] {
    lassign $entry change name setup_before setup hold_before hold
    puts [format "  %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name $setup_before $setup $hold_before $hold]
  }
}

# base timing
# the estimate sets the resizer up, so that changed nets can be estimated one by one later
estimate_parasitics -placement
read_extracted [file rootname $::env(INPUT_DB)].spef
report_corner_slack "base"
set base_slacks [worst_slacks]
set base_endpoints [endpoint_slacks]

# cells and connections
# the change may rewire any pin but may not add, remove, move, turn or resize a cell. Both are
# recorded before the change and compared after it.
proc cell_places { } {
  set places {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set places [$instance getName] [list [[$instance getMaster] getName] \
      {*}[$instance getLocation] [$instance getOrient] [$instance getPlacementStatus]]
  }
  return $places
}

proc pin_nets { } {
  set nets {}
  foreach instance [[ord::get_db_block] getInsts] {
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$instance getName]/[[$pin getMTerm] getName] [$net getName]
      }
    }
  }
  return $nets
}

# wiring by net and layer, a via on its cut layer
set cut_layers {}
proc cut_layer { via } {
  global cut_layers
  set name [$via getName]
  if { ![dict exists $cut_layers $name] } {
    set tech [[ord::get_db] getTech]
    dict set cut_layers $name [[$tech findLayer [expr { [[$via getBottomLayer] getNumber] + 1 }]] getName]
  }
  return [dict get $cut_layers $name]
}

proc net_wiring { } {
  set wiring {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set layers {}
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          dict lappend layers [cut_layer $via] "[$via getName] [$shape getViaXY]"
        } else {
          dict lappend layers [[$shape getTechLayer] getName] \
            "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    dict for { layer shapes } $layers {
      dict set layers $layer [lsort $shapes]
    }
    dict set wiring [$net getName] $layers
  }
  return $wiring
}

set start_places [cell_places]
set start_nets [pin_nets]
set start_wiring [net_wiring]

# change vocabulary
# spare cells are named spare_g<group>_<kind>; a spare is taken before any of its pins is
# edited. Ties are broken only on nets driven by a tie cell, such as a spare group's tie-low
# or a metal revision pair.
set taken {}

proc find_instance { name } {
  set instance [[ord::get_db_block] findInst $name]
  if { $instance eq "NULL" } {
    error "no instance $name"
  }
  return $instance
}

proc find_pin { instance_name pin_name } {
  set instance [find_instance $instance_name]
  set pin [$instance findITerm $pin_name]
  if { $pin eq "NULL" || [$pin getSigType] ni {SIGNAL CLOCK} } {
    error "no signal pin $pin_name on $instance_name"
  }
  if { [string match spare_* $instance_name] && ![dict exists $::taken $instance_name] } {
    error "spare $instance_name is edited before it is taken"
  }
  return $pin
}

proc is_tie_net { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver ne "NULL" && [regexp {^TIE(HI|LO)x} [[[$driver getInst] getMaster] getName]] }]
}

# dont_touch on a spare's cell or tie net stops the database from rewiring it (ODB-0370),
# so it is lifted for the one edit and set again after it
proc rewire { pin net } {
  set held {}
  foreach object [list [$pin getInst] [$pin getNet] $net] {
    if { $object ne "NULL" && $object ne "" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $net eq "" } {
    $pin disconnect
  } else {
    $pin connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc take { name } {
  global taken
  if { ![regexp {^spare_g\d+_} $name] } {
    error "$name is not a spare cell"
  }
  if { [dict exists $taken $name] } {
    error "spare $name is taken twice"
  }
  set instance [find_instance $name]
  $instance setDoNotTouch 0
  dict set taken $name 1
  puts "take $name [[$instance getMaster] getName]"
}

proc net_of { instance_name pin_name } {
  set net [[[find_instance $instance_name] findITerm $pin_name] getNet]
  if { $net eq "NULL" } {
    error "$instance_name/$pin_name is open"
  }
  return [$net getName]
}

proc break_tie { instance_name pin_name } {
  set pin [find_pin $instance_name $pin_name]
  set net [$pin getNet]
  if { $net eq "NULL" || ![is_tie_net $net] } {
    error "$instance_name/$pin_name is not tied"
  }
  rewire $pin ""
  puts "break tie $instance_name/$pin_name from [$net getName]"
}

proc disconnect { instance_name pin_name } {
  set pin [find_pin $instance_name $pin_name]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "$instance_name/$pin_name is open"
  }
  if { [is_tie_net $net] && [$pin isInputSignal] } {
    error "$instance_name/$pin_name is tied: break_tie it"
  }
  rewire $pin ""
  puts "disconnect $instance_name/$pin_name from [$net getName]"
}

proc connect { instance_name pin_name net_name } {
  set block [ord::get_db_block]
  set pin [find_pin $instance_name $pin_name]
  if { [$pin getNet] ne "NULL" } {
    error "$instance_name/$pin_name is on [[$pin getNet] getName]: disconnect it first"
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    puts "new net $net_name"
  }
  if { [$net isSpecial] } {
    error "$net_name is a supply net"
  }
  rewire $pin $net
  puts "connect $instance_name/$pin_name to $net_name"
}

# change checks
# every pin whose net differs from the start is listed, and its old and new nets are the
# nets that the change touched
proc changed_nets { start_places start_nets } {
  set block [ord::get_db_block]
  set faults {}
  set places [cell_places]
  dict for { name place } $start_places {
    if { ![dict exists $places $name] } {
      lappend faults "$name removed"
    } elseif { [dict get $places $name] ne $place } {
      lappend faults "$name changed from {$place} to {[dict get $places $name]}"
    }
  }
  dict for { name place } $places {
    if { ![dict exists $start_places $name] } {
      lappend faults "$name added"
    }
  }

  set touched {}
  set nets [pin_nets]
  foreach pin [lsort -unique [concat [dict keys $start_nets] [dict keys $nets]]] {
    set before [expr { [dict exists $start_nets $pin] ? [dict get $start_nets $pin] : "" }]
    set after [expr { [dict exists $nets $pin] ? [dict get $nets $pin] : "" }]
    if { $before eq $after } {
      continue
    }
    if { [string match spare_* $pin] && ![dict exists $::taken [file dirname $pin]] } {
      lappend faults "$pin of a spare that was not taken is rewired"
    }
    foreach name [list $before $after] {
      if { $name ne "" } {
        dict set touched $name 1
      }
    }
  }

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        incr drivers
      } elseif { [$pin isInputSignal] } {
        incr loads
      }
    }
    if { $drivers > 1 || ($drivers == 0 && $loads > 0) } {
      lappend faults "net $name has $drivers drivers and $loads loads"
    }
  }

  if { [llength $faults] > 0 } {
    error "the change is not metal-only:\n[join $faults \n]"
  }
  return [lsort [dict keys $touched]]
}

# misses on changed nets
# a net misses when any of its pins has negative setup or hold slack at either corner, or
# breaks a slew or capacitance limit of the Liberty
proc limit_violators { } {
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $checks \n] {
    if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin] } {
      dict set pins $pin 1
    }
  }
  return $pins
}

proc net_misses { names } {
  set block [ord::get_db_block]
  set violators [limit_violators]
  set misses {}
  foreach name $names {
    set net [$block findNet $name]
    if { [is_tie_net $net] } {
      continue
    }
    set setup 1e30
    set hold 1e30
    set over 0
    foreach pin [$net getITerms] {
      set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      set setup [expr { min($setup, [get_property $sta_pin slack_max]) }]
      set hold [expr { min($hold, [get_property $sta_pin slack_min]) }]
      if { [dict exists $violators [get_full_name $sta_pin]] } {
        incr over
      }
    }
    if { $setup < 0 || $hold < 0 || $over > 0 } {
      puts [format "miss on %s: setup %.1f ps, hold %.1f ps, %d pins over a slew or capacitance limit" \
        $name $setup $hold $over]
      dict set misses $name [list $setup $hold $over]
    }
  }
  return $misses
}

# a repair round must lower the pins over a limit, or else the negative slack
proc repaired_some { misses earlier } {
  foreach name {misses earlier} {
    set over 0
    set negative 0.0
    foreach miss [dict values [set $name]] {
      lassign $miss setup hold pins
      incr over $pins
      set negative [expr { $negative - min($setup, 0.0) - min($hold, 0.0) }]
    }
    dict set total $name [list $over $negative]
  }
  lassign [dict get $total misses] over negative
  lassign [dict get $total earlier] earlier_over earlier_negative
  return [expr { $over < $earlier_over || ($over == $earlier_over && $negative < $earlier_negative - 0.1) }]
}

proc estimate_changed { names } {
  foreach name $names {
    set pin [lindex [[[ord::get_db_block] findNet $name] getITerms] 0]
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    est::estimate_parasitic_net [$sta_pin net]
  }
  sta::delays_invalid
}

# repair by spare buffer
# the loads of a net that misses move behind the free spare buffer nearest to the point
# halfway between the driver and the middle of the loads, which splits a long wire
proc free_spare_buffers { } {
  set buffers {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if { [regexp {^spare_g\d+_buf} $name] && ![dict exists $::taken $name]
         && [is_tie_net [[$instance findITerm A] getNet]] } {
      lappend buffers $instance
    }
  }
  return $buffers
}

proc buffer_net { name } {
  set net [[ord::get_db_block] findNet $name]
  set loads {}
  set x 0
  set y 0
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
      lassign [[$pin getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  if { [$net getFirstOutput] ne "NULL" } {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set x [expr { ($driver_x + $x) / 2 }]
    set y [expr { ($driver_y + $y) / 2 }]
  }

  set nearest ""
  foreach buffer [free_spare_buffers] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [$buffer getName]
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "no free spare buffer left for $name"
  }

  puts [format "repair %s by %s, %.1f um from the point halfway to its loads" $name $nearest \
    [expr { double($nearest_distance) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
  take $nearest
  break_tie $nearest A
  foreach load $loads {
    disconnect {*}$load
    connect {*}$load ${nearest}_out
  }
  connect $nearest A $name
  connect $nearest Y ${nearest}_out
  return $nearest
}

# change
# the global router follows every net that the change touches from here on, and routes
# them again at the end of the session
global_route -start_incremental
puts "change [file tail $::env(ECO_CHANGE)]"
source $::env(ECO_CHANGE)
set touched [changed_nets $start_places $start_nets]
puts "nets changed: [llength $touched]"

# timing of the change
# the base's extraction stands for the untouched nets, and the changed ones, the repair's
# buffers included, are estimated from placement
estimate_changed $touched
report_corner_slack "changed, estimated"
report_endpoint_changes "changed, estimated" $base_endpoints
set repair_buffers {}
set misses [net_misses $touched]
while { [dict size $misses] > 0 } {
  foreach name [dict keys $misses] {
    lappend repair_buffers [buffer_net $name]
  }
  set touched [changed_nets $start_places $start_nets]
  estimate_changed $touched
  set earlier $misses
  set misses [net_misses $touched]
  if { [dict size $misses] > 0 && ![repaired_some $misses $earlier] } {
    error "spare buffers do not repair [join [dict keys $misses] {, }]"
  }
}
puts "spare buffers taken for repair: [llength $repair_buffers]"

# routing
# only the changed nets lose their wires, and the router keeps the others where it can
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# the router can stop on a pin of an untouched cell that has lost its access point
# (DRT-1231). The wires of every net on that cell are taken off and the router started again.
set drc_report [file join $::env(REPORTS_DIR) metal_eco_drc.rpt]
set attempt 0
while { [catch { tee -variable route_messages [list detailed_route -output_drc $drc_report -verbose 1] } message] } {
  incr attempt
  if { $attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin] } {
    error $message
  }
  set instance [find_instance [file dirname $pin]]
  set nets {}
  foreach cell_pin [$instance getITerms] {
    set net [$cell_pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  puts "attempt $attempt: no access to $pin, routed again: [join $nets {, }]"
}
set violations [detailed_route_num_drvs]
puts "router violations after the change: $violations"
if { $violations > 0 } {
  write_db ${output}_unclean.odb
  error "$violations violations left by the router"
}

# layers changed
proc missing { shapes others } {
  set present {}
  foreach shape $others {
    dict set present $shape 1
  }
  set count 0
  foreach shape $shapes {
    if { ![dict exists $present $shape] } {
      incr count
    }
  }
  return $count
}

set wiring [net_wiring]
set rerouted {}
set layer_changes {}
foreach name [lsort -unique [concat [dict keys $start_wiring] [dict keys $wiring]]] {
  set before [expr { [dict exists $start_wiring $name] ? [dict get $start_wiring $name] : {} }]
  set after [expr { [dict exists $wiring $name] ? [dict get $wiring $name] : {} }]
  if { $before eq $after } {
    continue
  }
  lappend rerouted $name
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr { [dict exists $before $layer] ? [dict get $before $layer] : {} }]
    set new [expr { [dict exists $after $layer] ? [dict get $after $layer] : {} }]
    if { $old ne $new } {
      dict incr layer_changes "$layer nets"
      dict incr layer_changes "$layer removed" [missing $old $new]
      dict incr layer_changes "$layer added" [missing $new $old]
    }
  }
}

puts "nets rerouted: [llength $rerouted], of which [llength $touched] changed"
foreach name $rerouted {
  puts "rerouted $name[expr { $name in $touched ? "" : ", not changed" }]"
}
set unchanged {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if { [$layer getType] ni {ROUTING CUT} } {
    continue
  }
  if { [dict exists $layer_changes "$name nets"] } {
    puts [format "layer %s changed: %d nets, %d shapes removed, %d added" $name \
      [dict get $layer_changes "$name nets"] [dict get $layer_changes "$name removed"] \
      [dict get $layer_changes "$name added"]]
  } else {
    lappend unchanged $name
  }
}
puts "layers unchanged: [join $unchanged]"

# the database is written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $output.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_extracted $output.spef
report_corner_slack "after the change"
set final_slacks [worst_slacks]
report_endpoint_changes "after the change" $base_endpoints

puts "worst slack before and after the change, ps"
dict for { check slack } $base_slacks {
  puts [format "  %-12s %8.1f %8.1f" $check $slack [dict get $final_slacks $check]]
}
report_check_types -max_slew -max_capacitance -violators

# the repair reads estimates, so the extracted result is held to the base's timing: a changed
# net may not miss, and no check may fall below zero where the base met it
set misses [dict keys [net_misses $touched]]
set worse {}
dict for { check slack } $final_slacks {
  if { $slack < 0 && $slack < [dict get $base_slacks $check] } {
    lappend worse $check
  }
}
if { [llength $misses] > 0 || [llength $worse] > 0 } {
  file rename -force $::env(OUTPUT_DB) ${output}_unclean.odb
  error "the extracted change misses on [join [concat $misses $worse] {, }]"
}
