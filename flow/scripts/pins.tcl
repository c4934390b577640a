source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# port lists in edge order, buses expanded by ascending bit index
proc expand_ports { names } {
  set ports {}
  foreach name $names {
    set bits {}
    foreach terminal [[ord::get_db_block] getBTerms] {
      if { [regexp "^${name}\\\[(\\d+)\\\]\$" [$terminal getName] -> index] } {
        lappend bits [list $index [$terminal getName]]
      } elseif { [$terminal getName] eq $name } {
        lappend bits [list 0 $name]
      }
    }
    if { [llength $bits] == 0 } {
      error "no port named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set point_ports [expand_ports {point_valid point_ready point_data}]
set patch_ports [expand_ports {patch_valid patch_ready patch_data}]
set triangle_ports [expand_ports {triangle_valid triangle_ready triangle_data}]
set north_ports [expand_ports {
  clk reset_n apb_clk apb_reset_n
  apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr
  test_mode scan_enable scan_in scan_out
  bist_mode bist_done bist_fail
}]

set placed [concat $point_ports $patch_ports $triangle_ports $north_ports]
foreach terminal [$block getBTerms] {
  set name [$terminal getName]
  if { [[$terminal getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 } {
    error "port $name has no edge"
  }
}

# tracks of the pin layers
proc track_grid { layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set positions [[$block findTrackGrid $layer] getGridX]
  return [list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]]
}

proc place_row { ports start pitch edge } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {round(0.5 * $dbu)}]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge == [$die yMin] ? $edge + $length / 2 : $edge - $length / 2}]
  set index 0
  foreach port $ports {
    set layer [expr {$index % 2 == 0 ? "M5" : "M7"}]
    lassign [track_grid $layer] origin step
    set x [expr {$start + $index * $pitch}]
    set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
    set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    incr index
  }
}

# south edge
# pins alternate between M5 and M7, so pins of one layer stand two pitches apart. Points
# take the west end and triangles the east end, and patches are centered on the die. The
# pitch is the widest that fits, in steps of 12 nm, and at 0.128 um or more each layer
# keeps at least four M7 tracks between its pins.
set gap [expr {round(2.0 * $dbu)}]
set west [$core xMin]
set east [$core xMax]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set patch_half [expr {[llength $patch_ports] / 2.0}]
set pitch [expr {min(
  double($center - $west - $gap) / ([llength $point_ports] + $patch_half),
  double($east - $center - $gap) / ([llength $triangle_ports] + $patch_half))}]
set pitch [expr {int($pitch / 12) * 12}]
puts [format "south: %d pins at a pitch of %.3f um, %.3f um on each layer" \
  [llength [concat $point_ports $patch_ports $triangle_ports]] \
  [expr {double($pitch) / $dbu}] [expr {2.0 * $pitch / $dbu}]]
if { $pitch < 0.128 * $dbu } {
  error "south pins do not fit"
}
set south [$die yMin]
place_row $point_ports $west $pitch $south
place_row $patch_ports [expr {round($center - $patch_half * $pitch)}] $pitch $south
place_row $triangle_ports [expr {$east - ([llength $triangle_ports] - 1) * $pitch}] $pitch $south

# north edge
# the control pins sit over the free core between the patch table and the row buffer,
# where their logic is placed. The clocks come first, at the west end, the point of that
# opening nearest the die's center line.
set table_east [[[lindex [macros_of fakeram7_64x256] 0] getBBox] xMax]
set row_buffer_west [$core xMax]
foreach macro [macros_of fakeregfile_64x64] {
  if { [is_row_buffer $macro] } {
    set row_buffer_west [expr {min($row_buffer_west, [[$macro getBBox] xMin])}]
  }
}
set opening [expr {$row_buffer_west - $table_east}]
set north_pitch [expr {int(min(0.48 * $dbu, double($opening) / ([llength $north_ports] + 1)) / 12) * 12}]
puts [format "north: %d pins at a pitch of %.3f um between %.3f and %.3f um" \
  [llength $north_ports] [expr {double($north_pitch) / $dbu}] \
  [expr {double($table_east) / $dbu}] [expr {double($row_buffer_west) / $dbu}]]
if { $north_pitch < 0.128 * $dbu } {
  error "north pins do not fit"
}
set north_start [expr {($table_east + $row_buffer_west) / 2 - ([llength $north_ports] - 1) * $north_pitch / 2}]
place_row $north_ports $north_start $north_pitch [$die yMax]

write_db $::env(OUTPUT_DB)
