source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

# fill
# the platform's filler and decap cells close every row, so that each well reaches a tap, in each
# threshold flavor, since the placer matches the implant of the cells on either side. They go
# in before the router, since a decap cell placed after it can break spacing to its wires.
set fillers {}
foreach flavor {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply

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

report_design_area
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# parasitics for the repair that follows
# extraction drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
