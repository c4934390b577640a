source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_corners

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing layers
# signals stay on M2 to M7, with the pins on M5 and M7, and M8 and M9 are left to the power
# mesh. The clock keeps to M4 and above, as its wire estimate assumed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# without -allow_congestion the router stops on any overflow that it cannot remove.
global_route -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) global_route_congestion.rpt]

estimate_parasitics -global_routing
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corner_slack "global route"

# repair on routed parasitics
set muxes [collar_muxes]
repair_design_with_margin

# hold margin
# half that of the routed repair: the routed stage measures extracted wires and repairs what
# is left, so a margin here mostly adds cells that sign-off does not need
repair_both_modes $muxes 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) global_route_repaired_congestion.rpt]
check_placement -verbose
global_connect
check_supply

# antennas
# the kit's technology LEF states no antenna rules and it has no diode cell, so the check
# finds nothing to repair. A violation here means the rules have changed and stops the stage.
set antenna_nets [check_antennas -report_file [file join $::env(REPORTS_DIR) antennas.rpt]]
if { $antenna_nets > 0 } {
  error "antenna violations on $antenna_nets nets"
}

estimate_parasitics -global_routing
report_corner_slack "repaired"
report_clock_spread
check_slvt_share
report_hold_cells
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_margins "global route"

write_db $::env(OUTPUT_DB)
