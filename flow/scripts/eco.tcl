source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_corners

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# extracted parasitics
# the kit has one set of extraction rules, so both corners read the same file. Extraction drops
# the router's patches, so the routed stage's own extraction is read here, and this stage
# extracts only after its database is written.
proc read_extracted { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_extracted [file rootname $::env(INPUT_DB)].spef
report_corner_slack "routed"

# placement before the change
set before {}
set nets_before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getMaster] {*}[$instance getLocation]]
  set nets {}
  foreach pin [$instance getITerms] {
    if { [$pin getNet] ne "NULL" } {
      lappend nets [[$pin getNet] getName]
    }
  }
  dict set nets_before [$instance getName] $nets
}

# repair
# the fill goes first so that the placer can move and add cells; the collar muxes and their
# macro nets stay as they are, as in the earlier stages.
remove_fillers

# the resizer estimates the nets that it changes from placement and keeps the extracted
# parasitics of the others. Its trees from global routes, in an incremental routing session,
# fail on short nets whose guide reaches one of two pins (RSZ-0074), so the nets are routed
# globally afresh after the change instead.
estimate_parasitics -placement
read_extracted [file rootname $::env(INPUT_DB)].spef
# scan port buffers
# the scan ports join the chains after the port buffers are placed, so each scan port that
# meets a register directly gets a buffer beside its pin: an input's loads move behind the
# buffer, and an output takes the buffer's net.
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if { ![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set buffered 1
  foreach pin [$net getITerms] {
    if { ![string match BUF* [[[$pin getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }

  incr port_buffers
  set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_$port_buffers]
  set buffered_net [odb::dbNet_create $block scan_port_net_$port_buffers]
  if { [$port getIoType] eq "INPUT" } {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
  } else {
    # the port keeps its net, which may carry the port's name, and the driver and any other
    # loads move to the new net ahead of the buffer. Moving the port instead left a net of
    # the port's name inside, which the netlist writer joined to the port, closing a loop.
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $buffered_net
    }
    [$buffer findITerm A] connect $buffered_net
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  puts "buffer on port [$port getName]"
}
global_connect

# port registers on the routed clock nets
# the clock tree stage balances the port registers on placement estimates, and this stage
# only measures them. A stage added here would be timed on a placement estimate of its own net
# until the reroute below builds it. On the clean build of 6967dac, a balance here gave 266
# registers a stage of their own, each already within the limit (the worst 39.2 ps from its
# clock's mean), and the reroute then took up to 32 ps of hold at FF from the point input's
# registers on such stages (head_point[7]/D from +15.4 to -10.7 ps), against 0.2 ps on average
# from the other endpoints. Seven of those stages, hung behind an earlier stage about 100 um
# from their registers, left 71.3 ps of clock slew at TT against sign-off's 60 ps
# (runs/release_1_2.rst). The measure is that of the balance: each port register's rising
# arrival at SS against the mean over its clock's registers.
proc report_port_registers { label } {
  set block [ord::get_db_block]
  set means {}
  foreach port {clk apb_clk} {
    set root [[$block findBTerm $port] getNet]
    set arrivals [lmap pin [registers_below $root] { clock_arrival $pin }]
    dict set means [$root getName] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  set pins [port_registers]
  set worst 0.0
  set worst_name ""
  foreach pin $pins {
    set mean [dict get $means [[clock_root [$pin getNet]] getName]]
    set deviation [expr { [clock_arrival $pin] - $mean }]
    if { abs($deviation) > abs($worst) } {
      set worst $deviation
      set worst_name [[$pin getInst] getName]
    }
  }
  puts [format "port registers %s: %d, the worst %s at %+.1f ps from its clock's mean" \
    $label [llength $pins] $worst_name $worst]
}
estimate_parasitics -placement
read_extracted [file rootname $::env(INPUT_DB)].spef
report_port_registers "routed"

repair_design_with_margin

# nets of many loads whose wire sets the slew
# the reroute below changes the topology of every net, and on such nets it raised the slew at
# the fast corner by up to 35%, from 263.3 ps to 330.1 ps on 101 loads behind one BUFx24 in the
# patch table (runs/release_1_2.rst). A net of more than 16 loads whose worst load slew is over
# 230 ps, more than half of it from the wire, therefore has its farther half of loads moved
# behind a buffer at their centre, so that no route of it can break the 320 ps limit.
proc split_wire_loads { target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
         || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 18 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads {}
    set macro 0
    foreach pin [$net getITerms] {
      if { [[[$pin getInst] getMaster] isBlock] } {
        set macro 1
      } elseif { $pin ne $driver } {
        lappend loads $pin
      }
    }
    if { $macro } {
      continue
    }
    set slew [worst_net_slew $net]
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if { $slew <= $target || $slew - [get_property $driver_pin slew_max] < $slew / 2 } {
      continue
    }

    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach pin $loads {
      lassign [$pin getAvgXY] found x y
      lappend ranked [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $pin $x $y]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr { [llength $ranked] / 2 }] end]
    set names {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry distance pin x y
      lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / double([llength $far]) / $dbu }]
    set y [expr { $sum_y / double([llength $far]) / $dbu }]

    # the buffer is named here, since a name made by the tool crashed it (signal 11)
    incr split
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name load_split_$split -net_name load_split_net_$split
    puts [format "split %s: %d of %d loads behind a buffer at (%.1f, %.1f), slew %.1f -> %.1f ps" \
      [$net getName] [llength $far] [llength $loads] $x $y $slew [worst_net_slew $net]]
  }
  return $split
}
puts "nets split: [split_wire_loads 230]"
set muxes [collar_muxes]

# setup margin
# the whole design is routed again after the repair, and that reroute cost the evaluator's
# partial-product paths 25 ps against the parasitics that the repair read (+5.9 ps before,
# -19.4 ps after, runs/routing.rst). Those paths are repaired here to 30 ps, beyond the
# 5 ps of the earlier stages.
set_dont_touch $muxes
repair_timing -setup -setup_margin 30
unset_dont_touch $muxes

repair_both_modes $muxes 10

# patch table inputs
# the reroute below took up to 24 ps of hold from the patch table's write data pins (19 ps in
# release 1.1), and at most 16 ps from any other macro pin (runs/hold_reroute.rst). Those pins
# are repaired once more to 25 ps. The clock pin's hold uncertainty replaces the constraints'
# 8 ps, so it is set to 23 ps for this repair and then removed.
set_clock_uncertainty -hold 23 [get_pins patch_table/table_macro/clk]
repair_hold 10
unset_clock_uncertainty -hold [get_pins patch_table/table_macro/clk]
repair_design_with_margin

# hold slack before the reroute
# each endpoint within 50 ps at the fast corner, on the parasitics that the repair read, in
# func and with bist_mode free as the repair times bist. The reroute's change is measured
# against the routed database's own extraction afterwards.
set hold_file [open [file join $::env(REPORTS_DIR) hold_before_reroute.tsv] w]
puts $hold_file "endpoint\tmode\tslack_ps"
foreach mode {func bist} {
  if { $mode eq "bist" } {
    unset_case_analysis [get_ports bist_mode]
  }
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 50]
  puts $hold_file "# $mode endpoints [sta::endpoint_count]"
  foreach end $ends {
    puts $hold_file [format "%s\t%s\t%.2f" [get_full_name [get_property $end endpoint]] $mode \
      [get_property $end slack]]
  }
}
close $hold_file
read_constraints func

# legalization
# only new, moved and resized cells move: the others are locked while the placer runs, so that
# the routed wiring around them stays valid, and are set back to placed afterwards. A cell is
# the one of the same name before the change only where its master and location are the same
# too, since the port balance gives a new stage the lowest free name, which can be that of a
# stage it has just removed. Matched by name and master alone, such a stage, placed on its
# level's driver, was locked there (DPL-0005, clkbuf_port_251 on clkbuf_2_1__f_clk_regs, clean
# build of e9cab0f).
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [$instance getMaster] {*}[$instance getLocation]]
  if { [$instance getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq $now } {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
puts "cells locked through legalization: [llength $locked]"
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}

# rerouted nets
# the nets on new, moved or resized cells, and those of removed buffers, are the change.
# Rerouted alone, on a database that kept the other wires, they left the router with 52
# shorts and spacing violations beside the new cells, on wires of nets that it did not
# reroute (runs/routing.rst). Every signal and clock wire is therefore removed, and the
# router builds all of them again from a fresh global route, around the placement as
# changed.
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [$instance getMaster] {*}[$instance getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
dict for { name nets } $nets_before {
  if { [$block findInst $name] ne "NULL" } {
    continue
  }
  foreach net_name $nets {
    dict set touched $net_name 1
  }
}
puts "nets changed: [dict size $touched]"
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "wires removed: $unrouted nets"

global_route -verbose

# fill
set fillers {}
foreach flavor {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply

# detailed routing
# the router's count of violations is read from the router itself; a database with any left
# is written under another name, for the diagnosis, and the stage fails.
set drc_report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations after the change: $violations"
if { $violations > 0 } {
  write_db [file rootname $::env(OUTPUT_DB)]_unclean.odb
  error "$violations violations left by the router"
}

# the database is written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
read_extracted [file rootname $::env(OUTPUT_DB)].spef
report_corner_slack "after the change"
report_port_registers "after the change"
check_slvt_share
report_hold_cells
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_margins "routed repair"

