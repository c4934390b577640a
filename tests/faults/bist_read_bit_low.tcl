# deliberate test bug: ties read data bit 7 of the high macro of vertex bank 5 (macro 11) low in the final database,
# a stuck bit that the netlist BIST run of tools/bist_netlist_sim.py must report. signoff plants it in a
# throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

# the ECO configurations plant it in their own final database
set final_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/tessellator_backend/6_final.odb"}]
read_db $final_db
set block [ord::get_db_block]

set macro [$block findInst {vertex_bank\[5\].memory/high_half}]
set pin [$macro findITerm {rdata_out[7]}]
set read_net [$pin getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_read_tie]
$read_net setDoNotTouch 0
$pin disconnect
[$tie findITerm L] connect $read_net
puts "tied [$read_net getName] low"

write_db $final_db
