source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]

# slow and fast corners
# the macros have typical liberty only, so both corners read it and the SDC's macro derates
# scale it, late to the slow corner and early to the fast one.
proc read_corners { } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  # the fast RVT library has a later release, whose half adder and XOR cells carry arcs that
  # the slow one lacks. Those cells are kept out of the netlist.
  suppress_message STA 1111
  define_corners slow fast
  foreach library $::env(LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }

  read_constraints

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # the platform estimates clock wires at 51 ohm/um, while M5, where the tree is routed, has 19.
  set_wire_rc -clock -layer M5
}

# constraints
# read again once the tree is built, so that the port budgets count from the propagated
# clock arrival. Any warning, such as an object that matches nothing, stops the stage.
proc read_constraints { { mode func } } {
  set sdc_file [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  tee -variable sdc_messages [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^.*STA-\d+.*$} $sdc_messages]
  if { [llength $warnings] > 0 } {
    error "SDC warnings:\n[join $warnings \n]"
  }

  # with bist_mode high the functional datapath is held constant, so full coverage is
  # required of the functional constraints alone.
  if { $mode eq "func" } {
    tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
    if { [string trim $setup_messages] ne "" } {
      error "unconstrained endpoints:\n$setup_messages"
    }
  }
}

proc report_corner_slack { label } {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1 -digits 1
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
      puts [format "%s %s %s worst slack %.1f ps" $label $corner $check [sta::time_sta_ui $slack]]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# threshold voltage share
# SLVT enters only through repair, and the specification holds it to 35% of the cells.
proc check_slvt_share { } {
  set cells 0
  set slvt 0
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set share [expr { 100.0 * $slvt / $cells }]
  puts [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]
  if { $share > 35.0 } {
    error "SLVT share over 35%"
  }
}

# the resizer names its hold buffers hold<number>, under the hierarchy of the pin it delays.
proc report_hold_cells { } {
  set count 0
  foreach instance [[ord::get_db_block] getInsts] {
    if { [regexp {(^|/)hold(_final_)?\d+$} [$instance getName]] } {
      incr count
    }
  }
  puts "hold cells: $count"
}

# collar muxes
# hold delay goes on the launch side of a collar mux, never between the mux and the macro,
# so the nets from the muxes into the macros are never buffered. The muxes themselves are
# kept only through setup repair, because hold repair cannot place delay ahead of a cell
# that is dont_touch (RSZ-3009).
proc collar_muxes { } {
  set muxes [get_cells -filter "ref_name == AO22x2_ASAP7_75t_L" */pin_select/*]
  if { [llength $muxes] == 0 } {
    error "no collar mux found"
  }
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $muxes -filter "direction == output"]]
  puts "collar muxes: [llength $muxes]"
  return $muxes
}

proc repair_around_collars { muxes hold_margin } {
  set_dont_touch $muxes
  repair_timing -setup -setup_margin 5
  unset_dont_touch $muxes
  repair_hold $hold_margin
}

# hold repair with delay cells
# the resizer takes the buffer with the most delay for its area, which among the plain buffers
# is BUFx2 in RVT at 11 to 16 ps a cell at FF, while a path into a macro or from an input port
# needs 30 to 50 ps. The delay cells are offered alone first, and the buffers only for the
# endpoints that a delay cell would push past their setup margin.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  set buffers [get_lib_cells */BUF*]
  unset_dont_use $delay_cells
  set_dont_use $buffers
  repair_timing -hold -hold_margin $margin
  puts "delay cells given a buffer's drive: [swap_weak_hold_cells]"
  unset_dont_use $buffers
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

# a delay cell drives as weakly as the smallest buffer, and the resizer put one ahead of seven
# gates and a large buffer (606 ps of slew in a trial). Such a cell becomes a BUFx2 of its own
# threshold voltage, and the buffer pass that follows makes up the delay that it loses.
proc swap_weak_hold_cells { } {
  global slew_limit repair_slew_margin
  set target [expr { $slew_limit - $repair_slew_margin }]
  set db [ord::get_db]
  set swapped 0
  foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if { ![regexp {(^|/)hold\d+$} [$instance getName]]
         || ![regexp {^HB\dxp67_(ASAP7_75t_[LRS]+)$} $master -> suffix] } {
      continue
    }
    set net [[$instance findITerm Y] getNet]
    if { [worst_net_slew $net] <= $target } {
      continue
    }
    $instance swapMaster [$db findMaster BUFx2_$suffix]
    incr swapped
  }
  return $swapped
}

# both modes
# with bist_mode held at 1 the collars' clock gates see an enable held at 1, and the timer then
# passes no clock through them (an ICG with ENA held high passes no edge in OpenSTA), so the
# bist constraints would leave the collar registers untimed. The functional constraints differ
# from the bist ones only in the value of bist_mode, so hold is repaired once more with
# bist_mode free, over the paths of both modes. Setup is not: with bist_mode free the timer
# also joins paths that neither mode has, 540 ps long at the vertex banks' data pins.
proc repair_both_modes { muxes hold_margin } {
  read_constraints func
  repair_around_collars $muxes $hold_margin
  unset_case_analysis [get_ports bist_mode]
  repair_hold $hold_margin
  read_constraints func

  # a delay cell drives as weakly as the smallest buffer, and one on a long net broke the slew
  # limit (763.7 ps in a trial), so slew and capacitance are repaired once more
  repair_design_with_margin
}

# register clock arrivals
# the spread of the rising arrival over the registers of each clock at the slow corner, with
# the macro clock pins apart, as the stage's measure of skew and insertion
proc report_clock_spread { } {
  set block [ord::get_db_block]
  foreach port {clk apb_clk} {
    set registers {}
    set macros {}
    foreach pin [registers_below [[$block findBTerm $port] getNet]] {
      set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      lappend registers $arrival
    }
    foreach instance [$block getInsts] {
      if { ![[$instance getMaster] isBlock] } {
        continue
      }
      foreach pin [$instance getITerms] {
        if { [[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"
             && [[clock_root [$pin getNet]] getName] eq [[[$block findBTerm $port] getNet] getName] } {
          lappend macros [get_property [get_pins [$instance getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        }
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
    puts [format "clock %s: %d registers from %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" $port \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr { [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] }] $mean]
    if { [llength $macros] > 0 } {
      puts [format "clock %s: %d macro clock pins from %.1f to %.1f ps" $port [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
  }
}
