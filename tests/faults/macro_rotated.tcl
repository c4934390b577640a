# deliberate test bug: turns the patch table macro to R180 in the detailed-placed database, an orientation that
# tools/check_floorplan.py must refuse. signoff plants it in a throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

read_db build/tessellator_backend/3_3_detail_place.odb
set macro [[ord::get_db_block] findInst patch_table/table_macro]
set corner [$macro getBBox]
set x [$corner xMin]
set y [$corner yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $x $y
puts "[$macro getName] is now [$macro getOrient]"

write_db build/tessellator_backend/3_3_detail_place.odb
