# deliberate test bug: puts a buffer between the collar mux and raddr_in[2] of the low macro of vertex bank 3 in
# the final database, a second logic level that tools/collar_levels.py must find. signoff plants it in a
# throw-away copy of the project.
if {[file type build] eq "link"} {
  puts "the build folder is a link to a folder outside the checkout, so this damage would reach the working database"
  exit 1
}

# the ECO configurations plant it in their own final database
set final_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/tessellator_backend/6_final.odb"}]
read_db $final_db
set block [ord::get_db_block]

set macro [$block findInst {vertex_bank\[3\].memory/low_half}]
set pin [$macro findITerm {raddr_in[2]}]
set collar_net [$pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_collar_buffer]
set buffered_net [odb::dbNet_create $block fault_collar_net]
$collar_net setDoNotTouch 0
$pin disconnect
[$buffer findITerm A] connect $collar_net
[$buffer findITerm Y] connect $buffered_net
$pin connect $buffered_net
puts "buffered [$collar_net getName] to [$macro getName]/raddr_in\[2\]"

write_db $final_db
