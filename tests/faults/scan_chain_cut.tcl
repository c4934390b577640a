# deliberate test bug: cuts scan chain 5 at its 270th cell, whose SI is tied low in the final database, so that
# tools/scan_shift_sim.py must find the chain broken. signoff plants it in a throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

set chain_cell ""
set list [open build/tessellator_backend/scan_chains.txt]
while {[gets $list line] >= 0} {
  if {[lindex $line 0] eq "cell" && [lindex $line 1] == 5 && [lindex $line 2] == 270} {
    set chain_cell [lindex [split $line] 3]
  }
}
close $list

# the ECO configurations plant it in their own final database
set final_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/tessellator_backend/6_final.odb"}]
read_db $final_db
set block [ord::get_db_block]

set cell [$block findInst $chain_cell]
set scan_input [$cell findITerm SI]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_chain_tie]
set tie_net [odb::dbNet_create $block fault_chain_net]
[$scan_input getNet] setDoNotTouch 0
$scan_input disconnect
[$tie findITerm L] connect $tie_net
$scan_input connect $tie_net
puts "cut chain 5 at $chain_cell"

write_db $final_db
