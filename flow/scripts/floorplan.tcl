source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set buffers 0
set ties 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if { [$master isSequential] && ![regexp {^ICG} $name] } {
    incr flops
  } elseif { [regexp {^(BUF|HB)} $name] } {
    incr buffers
  } elseif { [regexp {^TIE} $name] } {
    incr ties
  }
}
set logic_cells [expr {$cells - $buffers - $ties}]
puts [format "synthesized: %d cells, %d logic cells (no buffers or ties), %d flops, %d buffers, %d ties" \
  $cells $logic_cells $flops $buffers $ties]
puts [format "synthesized: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# outline
# the outline is frozen with the RTL: a die of 2:1 with the long side south around a core of
# 454 rows, which held the frozen RTL's cells and macros at 52% when it was first sized from
# them. The margin is a whole number of rows and the core width a whole number of sites.
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set margin [expr {8 * $row_height}]
set core_height [expr {454 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {($die_width - 2 * $margin) / $site_width * $site_width}]

initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {double($margin + $core_width) / $dbu}] [expr {double($margin + $core_height) / $dbu}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_north [$core yMax]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]

set regfiles [macros_of fakeregfile_64x64]
set row_buffer {}
set vertex_banks {}
foreach macro $regfiles {
  if { [is_row_buffer $macro] } {
    lappend row_buffer $macro
  } else {
    lappend vertex_banks $macro
  }
}
set patch_table [macros_of fakeram7_64x256]
if { [llength $vertex_banks] != 16 || [llength $row_buffer] != 4 || [llength $patch_table] != 1 } {
  error "expected 16 vertex macros, 4 row buffer macros and 1 patch table, found\
    [llength $vertex_banks], [llength $row_buffer] and [llength $patch_table]"
}

proc snap_up { value step } {
  return [expr {($value + $step - 1) / $step * $step}]
}

proc snap_down { value step } {
  return [expr {$value / $step * $step}]
}

proc place_at { macro x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$macro getName] -orientation $orientation -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# macro rows step by 2.16 um, a multiple of both the row height and the M4 pitch, so that
# each macro sits on a row boundary and its M4 pins lie on M4 tracks.
set macro_step [expr {8 * $row_height}]

# a pair of regfiles puts its pins into one channel between them: the west macro
# is mirrored so that its pins face east.
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [$regfile_master getWidth]
set regfile_height [$regfile_master getHeight]
set channel [expr {round(7.0 * $dbu)}]
set pair_pitch [snap_up [expr {[snap_up [expr {$regfile_width + $channel}] $site_width] + $regfile_width}] $site_width]

# vertex banks, west, two rows of four
set north_row [expr {[$core yMin] + [snap_down [expr {$core_north - $regfile_height - [$core yMin]}] $macro_step]}]
set south_row [expr {[$core yMin] + [snap_down [expr {$north_row - $regfile_height - [$core yMin]}] $macro_step]}]
foreach {west east} $vertex_banks bank {0 1 2 3 4 5 6 7} {
  set column [expr {$bank % 4}]
  set y [expr {$bank < 4 ? $north_row : $south_row}]
  set x [expr {$core_west + $column * $pair_pitch}]
  place_at $west $x $y MY
  place_at $east [snap_up [expr {$x + $regfile_width + $channel}] $site_width] $y R0
}
set west_end [expr {$core_west + 4 * $pair_pitch}]

# patch table, center, pins facing west across a channel from the banks
set table_channel [expr {round(12.0 * $dbu)}]
set table [lindex $patch_table 0]
set table_master [$table getMaster]
set table_x [snap_up [expr {$west_end + $table_channel}] $site_width]
set table_y [expr {[$core yMin] + [snap_down [expr {$core_north - [$table_master getHeight] - [$core yMin]}] $macro_step]}]
place_at $table $table_x $table_y R0
set table_east [expr {$table_x + [$table_master getWidth]}]

# row buffer, east, two facing pairs
set east_start [snap_down [expr {$core_east - 2 * $pair_pitch}] $site_width]
foreach {west east} $row_buffer half {0 1} {
  set x [expr {$east_start + $half * $pair_pitch}]
  place_at $west $x $north_row MY
  place_at $east [snap_up [expr {$x + $regfile_width + $channel}] $site_width] $north_row R0
}

# south clearance for pin escape and port registers
set lowest [expr {min($south_row, $table_y)}]
set clearance [expr {double($lowest - [$core yMin]) / $dbu}]
if { $clearance < 12.0 } {
  error "macros stand $clearance um from the south edge, below 12 um"
}
puts [format "macros: west group ends at %.3f um, patch table %.3f to %.3f um, row buffer from %.3f um" \
  [expr {double($west_end) / $dbu}] [expr {double($table_x) / $dbu}] \
  [expr {double($table_east) / $dbu}] [expr {double($east_start) / $dbu}]]

foreach macro [concat $vertex_banks $row_buffer $patch_table] {
  $macro setPlacementStatus FIRM
}
check_macros

# tie cells, one for each load
# the metal revision's pairs are held out, since the repair would give each load a new tie
# and drop the unloaded tie-highs. They are held again once the spare stage has joined their
# supply pins, which global_connect skips on a dont_touch cell.
set revision_cells [lsearch -all -inline -glob [lmap instance [$block getInsts] {$instance getName}] *metal_revision/*]
if { [llength $revision_cells] != 16 } {
  error "expected 16 metal revision cells, found [llength $revision_cells]"
}
foreach name $revision_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
}
foreach name $revision_cells {
  [$block findInst $name] setDoNotTouch 0
}

write_db $::env(OUTPUT_DB)
