# deliberate test bug: removes the spare group nearest the core centre, with its tie-low net, from the final
# database, so that tools/spare_report.py must fail. signoff plants it in a throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

read_db build/tessellator_backend/6_final.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# groups by their tie-low cell
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_tielo$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  puts "no spare group in the final database"
  exit 1
}

# dont_touch cells and nets refuse every edit, so it is cleared first
set net [$block findNet spare_g${nearest}_tie_low]
if {$net ne "NULL"} {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_g${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$net ne "NULL"} {
  odb::dbNet_destroy $net
}
puts "removed group $nearest, $removed cells"

write_db build/tessellator_backend/6_final.odb
