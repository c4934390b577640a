source [file join [file dirname [info script]] corners.tcl]

# libraries and parasitics of the named corners
# the fast RVT library has a later release, whose half adder and XOR cells carry arcs that
# the slow one lacks. Those cells are kept out of the netlist.
proc read_corner_timing { corners } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners {*}$corners
  set libraries [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
  foreach corner $corners {
    foreach library [dict get $libraries $corner] {
      read_liberty -corner $corner $library
    }
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
  }
}

read_db $::env(INPUT_DB)
set output $::env(OUTPUT)
file delete $output

# internal nets named as ports
# write_verilog joins a net of a port's name to the port. A port moved off its net, with that
# net left inside, would give the port a second driver in the netlist view, so it stops here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net ne "NULL" && $net ne [$bterm getNet] } {
    error "net [$net getName] inside the block carries the name of port [$bterm getName], which is on net [[$bterm getNet] getName]"
  }
}

switch $::env(VIEW) {
  lef {
    # each layer that holds a shape is blocked over the whole span of its shapes, since the
    # block routes on M1 to M7 and carries its supply mesh on M8 and M9, so the chip level
    # reaches it only at its pins.
    write_abstract_lef -bloat_occupied_layers $output
  }

  netlist {
    # taps, fillers and decaps have no function and no liberty view
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $output
  }

  spef {
    # the kit's extraction rules hold a single process corner, so the slow and fast files
    # carry the same parasitics.
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output
  }

  timing_model {
    # one corner a session
    # with both corners loaded, the fast model takes the slow clock-to-output, which hides
    # hold misses at the chip level.
    set corner $::env(CORNER)
    read_corner_timing $corner

    # constraints without drivers and loads
    # write_timing_model adds the clock port's driving cell to every arc, so the functional
    # constraints are read from a copy without set_driving_cell. The port loads go too, since
    # write_timing_model sets them aside but the reduced parasitics keep them, and each output
    # arc would then hold the 4 fF budget under the chip level's own load. It sets the derates
    # aside as well, so the arcs carry neither the 5% variation nor the macro derates, which
    # only the slacks reported here include.
    set channel [open $::env(SDC_FILE)]
    set constraints [read $channel]
    close $channel
    foreach command {set_driving_cell set_load} {
      set removed [regsub -all -line "^\\s*$command\\s.*\$" $constraints {} constraints]
      if { $removed == 0 || [string match "*$command *" $constraints] } {
        error "no $command line found to remove from $::env(SDC_FILE)"
      }
    }
    set copy [file join $::env(REPORTS_DIR) views $corner func.sdc]
    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts -nonewline $channel $constraints
    close $channel

    set ::env(SDC_FILE) $copy
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    read_constraints func

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set suffix [dict get {slow ss fast ff} $corner]
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$suffix \
      -cell_name $::env(DESIGN_NAME) $output
  }

  sdc {
    # one corner a session, as the sign-off reads the constraints. The reference register of
    # the port budgets is then the one nearest the mean clock arrival at this corner, and the
    # macro derates are this corner's alone.
    set corner $::env(CORNER)
    read_corner_timing $corner
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    read_constraints $::env(MODE)
    write_sdc -no_timestamp $output
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}

# some writers only warn when they have nothing to write
if { ![file exists $output] } {
  error "$output was not written"
}
