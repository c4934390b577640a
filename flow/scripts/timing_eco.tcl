source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_balance.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Routed timing repair by threshold-voltage swap
# The routed repair stage reroutes the whole design, and the reroute moves the timing that its
# repair met by some tens of picoseconds. The misses left after it are repaired here without
# metal: the kit's L, R and SL variants of a cell share every pin and obstruction shape and
# differ only in the threshold implant layer, so a swap leaves every wire and via where it was
# and every net's extracted parasitics as they were. No cell moves and no net is rerouted, but
# for the repeaters that register clock pins over the slew limit take first, and the delay
# cells that a hold miss which no swap mends takes last, below.
# Setup misses take faster variants on the failing path, hold misses slower ones, and each swap
# is kept only when its own path gains and no path through the cell falls below the margins.

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_corners
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# extracted parasitics of the routed repair stage; the constraints are read again after them,
# so that the port budgets count from the extracted clock arrival, as at sign-off.
set input_spef [file rootname $::env(INPUT_DB)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
read_constraints func
report_corner_slack "routed"

# margins over the slow corner's setup and the fast corner's hold, and over the specification's
# 320 ps limit of data slew
set setup_margin 10
set hold_margin 5
set slew_limit 320
set slew_margin 20

# swappable cells
# combinational standard cells only: registers and clock gates stay as they are, so that the
# clock tree's loads and the scan paths' hold keep their figures, and so do the collar muxes,
# whose logic levels the specification counts. The one exception is the scan hop pass below.
set kept_cells {}
foreach mux [get_cells -filter "ref_name == AO22x2_ASAP7_75t_L" */pin_select/*] {
  dict set kept_cells [get_full_name $mux] 1
}
if { [dict size $kept_cells] == 0 } {
  error "no collar mux found"
}

proc vt_master { instance step } {
  set name [[$instance getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base vt] } {
    return NULL
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name] } {
    return NULL
  }
  set order {R L SL}
  set index [expr { [lsearch $order $vt] + $step }]
  if { $index < 0 || $index >= [llength $order] } {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

# the cells on a path, each as {delay instance output_pin}, the largest delay first
proc path_cells { path_end } {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "output" } {
      set instance [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if { $instance ne "NULL" } {
        lappend cells [list [expr { $arrival - $previous }] $instance [get_full_name $pin]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

proc worst_slack { scene delay } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
}

# by exact name, since a pattern would read the brackets of a bus index
proc pin_object { name } {
  if { [string first / $name] < 0 } {
    return [get_ports $name]
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "no pin $name"
  }
  return $pin
}

proc pin_slack { name delay } {
  return [get_property [pin_object $name] slack_$delay]
}

# One pass over the endpoints below the margin. delay is max (setup, at the slow corner,
# faster variants) or min (hold, at the fast corner, slower variants). A swap stays when the
# endpoint gains, no path through the cell falls below the other check's margin (or below
# its slack before, where that was already under), and the design's worst slack of the other
# check does not fall.
proc vt_pass { delay margin other_margin } {
  global kept_cells
  if { $delay eq "max" } {
    set scene slow
    set other_scene fast
    set other min
    set step 1
  } else {
    set scene fast
    set other_scene slow
    set other max
    set step -1
  }
  set swaps 0
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
              -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set endpoints {}
  foreach path_end $ends {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  foreach endpoint $endpoints {
    set tried {}
    while { [pin_slack $endpoint $delay] < $margin } {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -to [pin_object $endpoint]] 0]
      set swapped 0
      foreach cell [path_cells $path_end] {
        lassign $cell cell_delay instance output
        set name [$instance getName]
        if { [dict exists $tried $name] || [dict exists $kept_cells $name] || [$instance isDoNotTouch] } {
          continue
        }
        dict set tried $name 1
        set master [vt_master $instance $step]
        if { $master eq "NULL" } {
          continue
        }
        set old_master [$instance getMaster]
        set endpoint_before [pin_slack $endpoint $delay]
        set other_before [pin_slack $output $other]
        set worst_other_before [worst_slack $other_scene $other]
        $instance swapMaster $master
        set endpoint_after [pin_slack $endpoint $delay]
        set other_after [pin_slack $output $other]
        set worst_other_after [worst_slack $other_scene $other]
        if { $endpoint_after > $endpoint_before + 0.05
             && $other_after >= min($other_margin, $other_before)
             && $worst_other_after >= min($other_margin, $worst_other_before)
             && ($step > 0 || [output_slew_ok $instance]) } {
          puts [format "swap %s %s -> %s: %s %.1f -> %.1f ps" $name [$old_master getName] \
                  [$master getName] $endpoint $endpoint_before $endpoint_after]
          incr swaps
          set swapped 1
          break
        }
        $instance swapMaster $old_master
      }
      if { !$swapped } {
        puts [format "no swap left for %s at %.1f ps" $endpoint [pin_slack $endpoint $delay]]
        break
      }
    }
  }
  return $swaps
}

# Data slew. A net whose worst pin slew at the slow corner comes within the margin of the limit
# takes a faster variant of its driver, kept on the same conditions for hold as the setup swaps.
# Only drivers over 200 ps are looked at, since the wire adds little to a net's slew beyond its
# driver's.
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_net_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [pin_name $iterm]]
    if { $pin ne "NULL" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# a slower variant must not bring its output net within the margin of the slew limit
proc output_slew_ok { instance } {
  global slew_limit slew_margin
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
         && [worst_net_slew [$iterm getNet]] > $slew_limit - $slew_margin } {
      return 0
    }
  }
  return 1
}

proc slew_pass { limit margin hold_margin } {
  global kept_cells
  set swaps 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set output [pin_name $driver]
    set pin [sta::find_pin $output]
    if { $pin eq "NULL" || [get_property $pin slew_max] < 200 } {
      continue
    }
    while { [set slew_before [worst_net_slew $net]] > $limit - $margin } {
      set instance [$driver getInst]
      set master [vt_master $instance 1]
      if { $master eq "NULL" || [dict exists $kept_cells [$instance getName]] || [$instance isDoNotTouch] } {
        puts [format "no swap left for net %s at %.1f ps" [$net getName] $slew_before]
        break
      }
      set old_master [$instance getMaster]
      set hold_before [pin_slack $output min]
      set worst_hold_before [worst_slack fast min]
      $instance swapMaster $master
      set slew_after [worst_net_slew $net]
      if { $slew_after < $slew_before
           && [pin_slack $output min] >= min($hold_margin, $hold_before)
           && [worst_slack fast min] >= min($hold_margin, $worst_hold_before) } {
        puts [format "swap %s %s -> %s: net %s slew %.1f -> %.1f ps" [$instance getName] \
                [$old_master getName] [$master getName] [$net getName] $slew_before $slew_after]
        incr swaps
      } else {
        $instance swapMaster $old_master
        puts [format "no swap left for net %s at %.1f ps" [$net getName] $slew_before]
        break
      }
    }
  }
  return $swaps
}

# clock pins over the slew limit
# a port stage that the clock tree stage placed beside its level's driver drives a long wire
# to its register, and the wire's resistance, not the stage, sets the slew there. In the build
# of 81e6ebd, clkbuf_port_257 (BUFx24) left 14.1 ps at its output and, over 16.9 fF of wire,
# 75.5 ps at SS at the clock pin of front/point_input/backlog[1] (73.8 ps at TT in sign-off,
# against its 60 ps). A stronger stage gains nothing there. So the register clock pins over
# 65 ps at SS get a repeater beside them, one for the pins of each net, and only the nets that
# change are routed again, around every other wire. In that build the pins at 62.4 ps and
# below at SS stayed within 60 ps at TT, and those at 72.8 ps and above did not. A repeater
# makes its registers about 13 ps later: with a limit of 55 ps it took sum_x/rounded[26] to
# -7.3 ps of hold at FF (build of 01e8952).
proc clock_pins_over { limit } {
  set block [ord::get_db_block]
  set over {}
  foreach port {clk apb_clk} {
    foreach iterm [registers_below [[$block findBTerm $port] getNet]] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] > $limit } {
        dict lappend over [[$iterm getNet] getName] $iterm
      }
    }
  }
  return $over
}

proc add_clock_repeaters { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  set nets {}
  dict for { net_name iterms } [clock_pins_over $limit] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      puts [format "clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    set x [expr { $sum_x / double([llength $iterms]) / $dbu }]
    set y [expr { $sum_y / double([llength $iterms]) / $dbu }]
    set index [expr { [llength $repeaters] + 1 }]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] \
      -load_pins $pins -location [list $x $y] \
      -buffer_name clock_repeater_$index -net_name clock_repeater_net_$index
    # the buffer is found as the new driver of the pins, whatever name the tool gives it
    set driver [[[lindex $iterms 0] getNet] getFirstOutput]
    if { $driver eq "NULL" || [$driver getInst] eq [[[$block findNet $net_name] getFirstOutput] getInst] } {
      error "no repeater was placed on $net_name"
    }
    set repeater [$driver getInst]
    set output [clock_output_net $repeater]
    $output setSigType CLOCK
    lappend repeaters $repeater
    lappend nets $net_name [$output getName]
  }
  return [list $repeaters $nets]
}

# the net on a repeater's output, which has no clock type yet
proc clock_output_net { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "[$instance getName] drives no net"
}

# the resizer estimates the nets that the repeaters change from placement and keeps the
# extraction of the others. Read again after the change, the extraction gave the changed
# stage nets their old wiring to the registers, and the timing below missed the repeaters'
# delay (build of 01e8952). The estimate follows the start of the incremental routing, since
# the other way round the resizer stops on EST-0104.
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $input_spef
}
read_constraints func
lassign [add_clock_repeaters 65.0] repeaters repeated_nets
puts "clock repeaters: [llength $repeaters]"
if { [llength $repeaters] > 0 } {
  # only the repeaters move while the placer runs
  set locked {}
  foreach instance [$block getInsts] {
    if { [$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $instance] < 0 } {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  foreach name $repeated_nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
if { [llength $repeaters] > 0 } {
  set drc_report [file join $::env(REPORTS_DIR) clock_repeaters_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations after the clock repeaters: $violations"
  if { $violations > 0 } {
    write_db [file rootname $::env(OUTPUT_DB)]_unclean.odb
    error "$violations violations left by the router"
  }
}
set fillers {}
foreach flavor {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect

report_corner_slack "after the clock repeaters"
foreach repeater $repeaters {
  foreach iterm [[clock_output_net $repeater] getITerms] {
    if { [$iterm isInputSignal] } {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts [format "clock pin %s behind %s at %.1f ps" $name [$repeater getName] \
              [get_property [get_pins $name] slew_max]]
    }
  }
}

set masters_before {}
foreach instance [$block getInsts] {
  dict set masters_before [$instance getName] [[$instance getMaster] getName]
}

puts "clock swaps: [clock_balance::run clk $setup_margin $hold_margin 80]"
report_corner_slack "after the clock swaps"
puts "slew swaps: [slew_pass $slew_limit $slew_margin $hold_margin]"
puts "setup swaps: [vt_pass max $setup_margin $hold_margin]"
puts "hold swaps: [vt_pass min $hold_margin $setup_margin]"

# hold with bist_mode free, over the paths of both modes, as in the earlier stages
unset_case_analysis [get_ports bist_mode]
puts "hold swaps with bist_mode free: [vt_pass min $hold_margin $setup_margin]"
read_constraints func

# scan hops
# a hold miss on a hop from one scan cell's QN straight into the next cell's SI has no
# combinational cell to swap, so the launching scan cell takes its slower variant, kept on the
# same conditions for setup as the swaps above
proc scan_hop_pass { margin other_margin } {
  set swaps 0
  # the hops are listed before any swap, since a swap times the design again and frees the
  # path ends. A hop is named by its endpoint and the database's own launching instance: the
  # timer's names lack the escapes of bracketed instance names, which findInst then misses.
  set hops {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if { ![string match */SI $endpoint] } {
      continue
    }
    set start [get_property $path_end startpoint]
    if { [$start is_top_level_port] } {
      puts "no swap for $endpoint, launched from a port"
      continue
    }
    lappend hops [list $endpoint [sta::sta_to_db_inst [$start instance]]]
  }
  foreach hop $hops {
    lassign $hop endpoint instance
    set start_name [$instance getName]
    set old_master [$instance getMaster]
    if { ![regexp {^(SDFH.*_ASAP7_75t_)(L|SL)$} [$old_master getName] -> base vt] } {
      puts [format "no swap left for %s at %.1f ps" $endpoint [pin_slack $endpoint min]]
      continue
    }
    set master [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
    set output $start_name/QN
    set endpoint_before [pin_slack $endpoint min]
    set setup_before [pin_slack $output max]
    set worst_setup_before [worst_slack slow max]
    $instance swapMaster $master
    if { [pin_slack $endpoint min] > $endpoint_before + 0.05
         && [pin_slack $output max] >= min($other_margin, $setup_before)
         && [worst_slack slow max] >= min($other_margin, $worst_setup_before) } {
      puts [format "swap %s %s -> %s: %s %.1f -> %.1f ps" [$instance getName] [$old_master getName] \
              [$master getName] $endpoint $endpoint_before [pin_slack $endpoint min]]
      incr swaps
    } else {
      $instance swapMaster $old_master
      puts [format "no swap left for %s at %.1f ps" $endpoint [pin_slack $endpoint min]]
    }
  }
  return $swaps
}
puts "scan hop swaps: [scan_hop_pass $hold_margin $setup_margin]"

# launching clock cells
# a hold miss that neither a data cell nor the launching scan cell can take, such as a scan
# hop from one clock gate's branch into another's, takes a slower variant of a clock cell above
# its launching register that the capturing register does not share, the leaf first. After the
# routed repair of 81e6ebd, skid_point[36] launched into head_point[34]/SI at -2.5 ps at FF,
# with the skid branch 28 ps ahead of the head branch, and the scan hop pass kept no swap of
# the skid register. Such a swap makes every register below the cell later, so it stays only
# when the endpoint gains, the design's worst hold at FF and worst setup at SS stay at their
# margins (or at their slack before, where that was already under), the total negative hold
# slack does not grow, and the cell's output slew stays within the clock balance's limit.
proc hold_tns { } {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
}

proc launch_clock_pass { margin other_margin } {
  set swaps 0
  # each endpoint's worst path from a register: with bist_mode free, the worst path into a
  # macro's read enable starts at the bist_mode port, which sign-off holds constant
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                      -endpoint_path_count 10 -slack_max 0 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    if { [$start is_top_level_port] || [$end is_top_level_port]
         || [lsearch -exact -index 0 $misses $name] >= 0 } {
      continue
    }
    lappend misses [list $name [sta::sta_to_db_inst [$start instance]] \
                      [sta::sta_to_db_inst [$end instance]]]
  }
  foreach miss $misses {
    lassign $miss endpoint launch capture
    set launch_clock [clock_input $launch]
    set capture_clock [clock_input $capture]
    if { $launch_clock eq "NULL" || $capture_clock eq "NULL" } {
      puts [format "no clock swap for %s at %.1f ps: a register without a clock pin" $endpoint \
              [pin_slack $endpoint min]]
      continue
    }
    set shared [lmap instance [clock_cells_above $capture_clock] { $instance getName }]
    foreach instance [clock_cells_above $launch_clock] {
      set before [pin_slack $endpoint min]
      if { $before >= $margin } {
        break
      }
      if { [$instance getName] in $shared } {
        break
      }
      set master [clock_vt_master $instance -1]
      if { $master eq "NULL" } {
        continue
      }
      set old_master [$instance getMaster]
      set hold_before [worst_slack fast min]
      set tns_before [hold_tns]
      set setup_before [worst_slack slow max]
      $instance swapMaster $master
      set output [clock_output $instance]
      if { [pin_slack $endpoint min] > $before + 0.05
           && [worst_slack fast min] >= min($margin, $hold_before)
           && [hold_tns] >= $tns_before
           && [worst_slack slow max] >= min($other_margin, $setup_before)
           && $output ne "NULL" && [worst_net_slew $output] <= $clock_balance::slew_limit } {
        puts [format "clock swap %s %s -> %s: %s %.1f -> %.1f ps" [$instance getName] \
                [$old_master getName] [$master getName] $endpoint $before [pin_slack $endpoint min]]
        incr swaps
      } else {
        $instance swapMaster $old_master
      }
    }
    if { [pin_slack $endpoint min] < 0 } {
      puts [format "no clock swap left for %s at %.1f ps" $endpoint [pin_slack $endpoint min]]
    }
  }
  return $swaps
}
puts "launching clock swaps: [launch_clock_pass $hold_margin $setup_margin]"

# with bist_mode free, as for the hold swaps above. In the build of 81e6ebd a collar's read
# register launched into row_half[1].memory/high_half/ren_in at -2.6 ps at FF in bist mode
# (sign-off), where the routed repair had left 5.7 ps before its reroute.
unset_case_analysis [get_ports bist_mode]
puts "launching clock swaps with bist_mode free: [launch_clock_pass $hold_margin $setup_margin]"
read_constraints func

# launching registers
# a hold miss that no combinational cell and no clock cell can take, such as a collar's read
# register straight into the mux ahead of a macro's read enable, takes the slower variant of its
# launching register, whose clock-to-output then grows while no wire changes. In the build of
# 53941af, row_half[1].memory/collar/macro_read launched into row_half[1].memory/high_half/ren_in
# at -2.6 ps at FF in bist mode, and neither pass above found a swap. Each endpoint is timed on
# its worst path from a register, since with bist_mode free the endpoint's own slack can be that
# of a path from the bist_mode port, which sign-off holds constant. A swap stays on the
# conditions of the launching clock pass, and each output of the register keeps its setup
# margin (or its slack before, where that was already under).
proc register_misses { margin } {
  set misses {}
  set names {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                      -endpoint_path_count 10 -slack_max $margin -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    if { [get_property $path_end slack] >= $margin || [$start is_top_level_port]
         || [$end is_top_level_port] || $name in $names } {
      continue
    }
    lappend names $name
    lappend misses [list $name [get_full_name $start] [sta::sta_to_db_inst [$start instance]]]
  }
  return $misses
}

proc register_path { start endpoint } {
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast \
                          -from [pin_object $start] -to [pin_object $endpoint]] 0]
  if { $path_end eq "" } {
    error "no path from $start to $endpoint"
  }
  return $path_end
}

proc register_path_slack { start endpoint } {
  return [get_property [register_path $start $endpoint] slack]
}

proc output_pins { instance } {
  set pins {}
  foreach iterm [$instance getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pins [$instance getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc launch_register_pass { margin other_margin } {
  set swaps 0
  foreach miss [register_misses $margin] {
    lassign $miss endpoint start instance
    set before [register_path_slack $start $endpoint]
    if { $before >= $margin } {
      continue
    }
    set old_master [$instance getMaster]
    if { ![regexp {^((DFF|SDF|DHL|DLL)\S*_ASAP7_75t_)(L|SL)$} [$old_master getName] -> base kind vt] } {
      puts [format "no register swap for %s at %.1f ps: %s is %s" $endpoint $before \
              [$instance getName] [$old_master getName]]
      continue
    }
    set master [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
    set setup_before {}
    foreach output [output_pins $instance] {
      dict set setup_before $output [pin_slack $output max]
    }
    set worst_setup_before [worst_slack slow max]
    set hold_before [worst_slack fast min]
    set tns_before [hold_tns]
    $instance swapMaster $master
    set after [register_path_slack $start $endpoint]
    set kept [expr { $after > $before + 0.05
                     && [worst_slack fast min] >= min($margin, $hold_before)
                     && [hold_tns] >= $tns_before
                     && [worst_slack slow max] >= min($other_margin, $worst_setup_before) }]
    dict for { output slack } $setup_before {
      if { [pin_slack $output max] < min($other_margin, $slack) } {
        set kept 0
      }
    }
    if { $kept } {
      puts [format "register swap %s %s -> %s: %s %.1f -> %.1f ps" [$instance getName] \
              [$old_master getName] [$master getName] $endpoint $before $after]
      incr swaps
    } else {
      $instance swapMaster $old_master
      puts [format "no register swap left for %s at %.1f ps" $endpoint $before]
    }
  }
  return $swaps
}
puts "launching register swaps: [launch_register_pass $hold_margin $setup_margin]"
unset_case_analysis [get_ports bist_mode]
puts "launching register swaps with bist_mode free: [launch_register_pass $hold_margin $setup_margin]"
read_constraints func

# hold delay cells
# a miss that no swap mends, in either mode, gets a delay cell ahead of its endpoint, sized up
# until the endpoint's path from its register meets the hold margin. Endpoints within the
# margin but not below zero are left as they are, so that no cell is added where none is
# needed. Where the endpoint is a
# macro pin behind a collar mux, the cell goes ahead of the mux, as in the earlier stages' hold
# repair, so that a collar keeps its one logic level on a macro's address and enable pins. Only
# the new cells move while the placer runs, and only the nets that they split are routed again,
# around every other wire. A cell goes in only where the load pin's setup slack at SS leaves
# room for the largest delay cell over the setup margin.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cell_room 70

proc all_register_misses { margin } {
  set misses [lmap miss [register_misses $margin] { lrange $miss 0 1 }]
  unset_case_analysis [get_ports bist_mode]
  foreach miss [register_misses $margin] {
    if { [lsearch -exact -index 0 $misses [lindex $miss 0]] < 0 } {
      lappend misses [lrange $miss 0 1]
    }
  }
  read_constraints func
  return $misses
}

# the input pin on the path that takes the delay cell: the last one whose net no collar mux drives
proc hold_load_pin { start endpoint } {
  global kept_cells
  set pins {}
  foreach point [get_property [register_path $start $endpoint] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "input" } {
      lappend pins $pin
    }
  }
  foreach pin [lreverse $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [dict exists $kept_cells [[$driver getInst] getName]] } {
      continue
    }
    return $iterm
  }
  return NULL
}

proc add_hold_delay_cells { margin other_margin } {
  global hold_delay_cells hold_cell_room
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set nets {}
  foreach mode {func bist} {
    if { $mode eq "bist" } {
      unset_case_analysis [get_ports bist_mode]
    }
    foreach miss [register_misses 0] {
      lassign $miss endpoint start
      set before [register_path_slack $start $endpoint]
      if { $before >= 0 } {
        continue
      }
      set iterm [hold_load_pin $start $endpoint]
      if { $iterm eq "NULL" } {
        puts [format "no delay cell for %s at %.1f ps: no pin ahead of it" $endpoint $before]
        continue
      }
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set setup [pin_slack $load max]
      if { $setup < $other_margin + $hold_cell_room } {
        puts [format "no delay cell for %s at %.1f ps: %s has %.1f ps of setup" $endpoint \
                $before $load $setup]
        continue
      }
      set net_name [[$iterm getNet] getName]
      set old_driver [[$iterm getNet] getFirstOutput]
      lassign [$iterm getAvgXY] found x y
      set index [expr { [llength $added] + 1 }]
      # with a single load the tool ignores -net and names the cell itself, so the cell is found
      # as the load pin's new driver and takes the stage's name
      insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_nets $net_name] \
        -load_pins [get_pins $load] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name hold_final_$index -net_name hold_final_net_$index
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" || $driver eq $old_driver } {
        error "no delay cell was placed on $net_name"
      }
      set cell [$driver getInst]
      if { [$cell getName] ne "hold_final_$index" } {
        $cell rename hold_final_$index
      }
      set new_net [[$iterm getNet] getName]
      foreach master [lrange $hold_delay_cells 1 end] {
        if { [register_path_slack $start $endpoint] >= $margin } {
          break
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      puts [format "delay cell %s %s at %s: %s %.1f -> %.1f ps, setup at the pin %.1f -> %.1f ps" \
              [$cell getName] [[$cell getMaster] getName] $load $endpoint $before \
              [register_path_slack $start $endpoint] $setup [pin_slack $load max]]
      lappend added $cell
      lappend nets $net_name $new_net
    }
  }
  read_constraints func
  return [list $added $nets]
}

set hold_cells_added {}
set misses [all_register_misses 0]
puts "hold misses from registers after the swaps: [llength $misses]"
if { [llength $misses] > 0 } {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
  read_constraints func
  lassign [add_hold_delay_cells $hold_margin $setup_margin] hold_cells_added split_nets
  puts "hold delay cells: [llength $hold_cells_added]"
  if { [llength $hold_cells_added] > 0 } {
    set locked {}
    foreach instance [$block getInsts] {
      if { [$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_cells_added $instance] < 0 } {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
      }
    }
    detailed_placement
    foreach instance $locked {
      $instance setPlacementStatus PLACED
    }
    foreach name $split_nets {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  if { [llength $hold_cells_added] > 0 } {
    set drc_report [file join $::env(REPORTS_DIR) hold_cells_drc.rpt]
    detailed_route -output_drc $drc_report -verbose 1
    set violations [detailed_route_num_drvs]
    puts "router violations after the hold delay cells: $violations"
    if { $violations > 0 } {
      write_db [file rootname $::env(OUTPUT_DB)]_unclean.odb
      error "$violations violations left by the router"
    }
  }
  filler_placement $fillers
  global_connect
}

# every change is a threshold swap of one cell, but for the hold delay cells above; the fill is
# placed again around those and is not compared
set changed 0
set compared 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if { $master in $fillers || [lsearch -exact $hold_cells_added $instance] >= 0 } {
    continue
  }
  incr compared
  if { ![dict exists $masters_before $name] } {
    error "$name was added"
  }
  set old [dict get $masters_before $name]
  if { $old ne $master } {
    if { [regsub {_(L|R|SL)$} $old ""] ne [regsub {_(L|R|SL)$} $master ""] } {
      error "$name changed from $old to $master, which is more than a threshold swap"
    }
    incr changed
  }
}
set compared_before 0
dict for { name master } $masters_before {
  if { $master ni $fillers } {
    incr compared_before
  }
}
if { $compared != $compared_before } {
  error "cells were removed"
}
puts "cells swapped: $changed"

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# the extraction is unchanged but for the driver cells that the parasitics name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(OUTPUT_DB)].spef
}
read_constraints func
report_corner_slack "after the swaps"
check_slvt_share
report_hold_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_margins "timing repair"
set worst_slew 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set pin [sta::find_pin [pin_name [$net getFirstOutput]]]
  if { $pin ne "NULL" && [get_property $pin slew_max] >= 200 } {
    set worst_slew [expr { max($worst_slew, [worst_net_slew $net]) }]
  }
}
puts [format "worst data slew %.1f ps, limit %d ps" $worst_slew $slew_limit]
