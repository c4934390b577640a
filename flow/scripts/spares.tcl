source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work [file dirname $::env(OUTPUT_DB)]

proc microns { value } {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_microns { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# group layout
# two rows of a group, lower row first. Each name is the cell's suffix after spare_gNN_.
set layout {
  { {tielo tielo TIELOx1} {inv_0 inv INVx2} {inv_1 inv INVx2} {nand2_0 nand2 NAND2x1}
    {nand2_1 nand2 NAND2x1} {nor2_0 nor2 NOR2x1} {nor2_1 nor2 NOR2x1} {ao21 ao21 AO21x1}
    {oa21 oa21 OA21x2} {xnor2 xnor2 XNOR2x1} }
  { {tiehi tiehi TIEHIx1} {inv_2 inv INVx2} {inv_3 inv INVx2} {mux mux AO22x1}
    {buf buf BUFx4f} {dff_0 dff SDFHx1} {dff_1 dff SDFHx1} }
}

# keep-outs
# the spares stay out of the macro halos and out of the channel mouths that were the most
# crowded gcells of the global route: below each regfile pair's pin channel, and along the
# channel between the vertex banks and the patch table.
set halo_x 1.0
set halo_y 2.16
set keepouts {}
set regfiles [macros_of fakeregfile_64x64]
set bank_east 0
foreach macro $regfiles {
  set box [$macro getBBox]
  if { ![is_row_buffer $macro] } {
    set bank_east [expr {max($bank_east, [$box xMax])}]
  }
  if { [$macro getOrient] ne "MY" } {
    continue
  }
  foreach partner $regfiles {
    set other [$partner getBBox]
    if { [$partner getOrient] ne "R0" || [$other yMin] != [$box yMin]
         || [$other xMin] < [$box xMax] || [$other xMin] - [$box xMax] > 8 * $dbu } {
      continue
    }
    set lowest 1
    foreach below $regfiles {
      set under [$below getBBox]
      if { [$under xMin] == [$box xMin] && [$under yMax] <= [$box yMin] } {
        set lowest 0
      }
    }
    if { $lowest } {
      lappend keepouts [list [expr {[microns [$box xMax]] - 4.0}] [expr {[microns [$box yMin]] - 12.0}] \
        [expr {[microns [$other xMin]] + 4.0}] [expr {[microns [$box yMin]] + 10.0}]]
    }
  }
}
set table [[lindex [macros_of fakeram7_64x256] 0] getBBox]
lappend keepouts [list [microns $bank_east] [expr {[microns [$table yMin]] - 12.0}] \
  [microns [$table xMin]] [expr {[microns [$table yMax]] - 20.0}]]

set channel [open $work/spares_keepout.txt w]
foreach box $keepouts {
  puts $channel [join $box " "]
}
close $channel

# placement plan
set blocked $keepouts
foreach instance [$block getInsts] {
  if { ![$instance isPlaced] } {
    continue
  }
  set box [$instance getBBox]
  if { [[$instance getMaster] isBlock] } {
    lappend blocked [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
      [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
  } else {
    lappend blocked [box_microns $box]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {{"x0": %s, "y": %s, "x1": %s, "height": %s}} \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [expr {[$box yMax] - [$box yMin]}]]]
}
set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set layout_json {}
foreach cells $layout {
  set entries {}
  foreach cell $cells {
    lassign $cell suffix kind master
    set width [microns [[$database findMaster ${master}_ASAP7_75t_L] getWidth]]
    lappend entries [format {["%s", "%s", %s]} $suffix $kind $width]
  }
  lappend layout_json "\[[join $entries ,]\]"
}

# revision pairs
# the eight tie pairs of the ID register's low byte stand in one row beside the APB register block.
set revision_cells {}
foreach instance [$block getInsts] {
  if { [string match *metal_revision* [$instance getName]] } {
    lappend revision_cells [list [$instance getName] $instance]
  }
}
if { [llength $revision_cells] != 16 } {
  error "expected 16 metal revision cells, found [llength $revision_cells]"
}
set revision_width 0.0
foreach entry $revision_cells {
  set revision_width [expr {$revision_width + [microns [[[lindex $entry 1] getMaster] getWidth]]}]
}

set core [$block getCoreArea]
set channel [open $work/spares_plan_in.json w]
puts $channel [format {{"site": %s, "spacing": 17.0, "limit": 19.0, "core": [%s],
 "revision": {"x": 156.0, "y": 116.0, "width": %s},
 "layout": [%s], "rows": [%s], "blocked": [%s]}} \
  $site [join [box_microns $core] ,] $revision_width [join $layout_json ,] [join $rows ,] \
  [join [lmap box $blocked {string cat "\[" [join $box ,] "\]"}] ,]]
close $channel
puts [exec python3 [file join [file dirname [info script]] spare_plan.py] \
  $work/spares_plan_in.json $work/spares_plan.json]

package require json
set channel [open $work/spares_plan.json]
set plan [json::json2dict [read $channel]]
close $channel
# rows in the plan's order, by y and then x
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$row getOrient]]
}
set row_boxes [lsort -integer -index 1 [lsort -integer -index 0 $row_boxes]]

proc place_cell { instance x row } {
  lassign $row row_x row_y orient
  if { $x < $row_x } {
    error "[$instance getName] would start before its row"
  }
  $instance setOrient $orient
  $instance setLocation $x $row_y
  $instance setPlacementStatus FIRM
}

# revision cells, each bit's tie-high beside its tie-low
set x [expr {round([dict get $plan revision x] * $dbu)}]
set row [lindex $row_boxes [dict get $plan revision row]]
foreach entry [lsort -dictionary -index 0 $revision_cells] {
  set instance [lindex $entry 1]
  place_cell $instance $x $row
  set x [expr {$x + [[$instance getMaster] getWidth]}]
}

# spare groups
set number 0
set names {}
foreach group [dict get $plan groups] {
  set prefix [format spare_g%02d $number]
  incr number
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set inputs {}
  foreach cells $layout level [dict get $group rows] {
    set x [expr {round([dict get $group x] * $dbu)}]
    set row [lindex $row_boxes $level]
    foreach cell $cells {
      lassign $cell suffix kind master
      set instance [odb::dbInst_create $block [$database findMaster ${master}_ASAP7_75t_L] ${prefix}_$suffix]
      place_cell $instance $x $row
      set x [expr {$x + [[$instance getMaster] getWidth]}]
      lappend names ${prefix}_$suffix
      foreach pin [$instance getITerms] {
        if { [$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" } {
          lappend inputs $pin
        }
      }
    }
  }
  [[$block findInst ${prefix}_tielo] findITerm L] connect $tie_net
  foreach pin $inputs {
    $pin connect $tie_net
  }
  $tie_net setDoNotTouch 1
}
global_connect

# kept through every later stage
foreach name $names {
  [$block findInst $name] setDoNotTouch 1
}
foreach entry $revision_cells {
  set instance [lindex $entry 1]
  $instance setDoNotTouch 1
  foreach pin [$instance getITerms] {
    if { [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial] } {
      [$pin getNet] setDoNotTouch 1
    }
  }
}
puts "spare groups: $number, spare cells: [llength $names]"

write_db $::env(OUTPUT_DB)
