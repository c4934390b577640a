source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

# detailed route
# the thread count is pinned, since the router's result depends on how its work is split.
# the router takes its layers from set_routing_layers, since its own layer options are
# refused (DRT-0509).
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report [file join $::env(REPORTS_DIR) detail_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $violations"

# fill
# the platform's filler and decap cells close every row, so that each well reaches a tap.
set fillers {}
foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fillers ${master}_ASAP7_75t_L
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply

report_design_area
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
