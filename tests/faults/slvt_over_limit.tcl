# deliberate test bug: swaps two cells in five of the final database to their SLVT twins, about 40% of the
# standard cells, so that tools/slvt_share.py must fail. signoff plants it in a throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

# the ECO configurations plant it in their own final database
set final_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/tessellator_backend/6_final.odb"}]
read_db $final_db
set database [ord::get_db]

set counted 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
      || [$inst isDoNotTouch]} {
    continue
  }
  incr counted
  if {$counted % 5 >= 2} {
    continue
  }
  set twin [$database findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $counted cells to SLVT"

write_db $final_db
