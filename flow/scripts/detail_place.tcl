source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] margins.tcl]

read_db $::env(INPUT_DB)
read_timing
global_connect

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# slew, capacitance and fanout
# each mode's SDC holds the test pins constant, and repair passes over constant nets, so
# the case analysis is lifted here. Otherwise scan_enable, which reaches every scan flop,
# and bist_mode, which selects every collar, stay unbuffered.
unset_case_analysis [all_inputs]
estimate_parasitics -placement
repair_design_with_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_margins "detail place"

write_db $::env(OUTPUT_DB)

# congestion
# a global route after the database is written gives the congestion that placement leaves.
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) placed_congestion.rpt]
