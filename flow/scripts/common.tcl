proc read_timing { } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }

  # an SDC object that matches nothing is only a warning in OpenSTA, so the
  # messages of read_sdc are collected and any warning stops the stage.
  tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
  set warnings [regexp -all -inline -line {^.*STA-\d+.*$} $sdc_messages]
  if { [llength $warnings] > 0 } {
    error "SDC warnings:\n[join $warnings \n]"
  }

  source $::env(PLATFORM_DIR)/setRC.tcl

  # the platform gives M8 and M9 no resistance, which stops the power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
  if { [string trim $setup_messages] ne "" } {
    error "unconstrained endpoints:\n$setup_messages"
  }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach instance [$block getInsts] {
    if { [[$instance getMaster] isBlock] } {
      lappend macros $instance
    }
  }

  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if { ![$macro isPlaced] } {
      lappend faults "$name is not placed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    set location [$macro getLocation]
    if { [lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
    if { ([$box yMin] - [$core yMin]) % $row_height != 0 } {
      lappend faults "$name is off the row boundaries"
    }
    if { [$macro getOrient] ni {R0 MY} } {
      lappend faults "$name has orientation [$macro getOrient]"
    }
  }

  foreach first $macros {
    foreach second $macros {
      if { [$first getId] >= [$second getId] } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
           && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if { [llength $faults] > 0 } {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros legal: [llength $macros]"
}

proc check_supply { args } {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

proc macros_of { master_name } {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if { [[$instance getMaster] getName] eq $master_name } {
      lappend found [list [$instance getName] $instance]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# the row buffer's regfiles sit under the row_half instances of the top.
proc is_row_buffer { macro } {
  return [string match {row_half*} [$macro getName]]
}
