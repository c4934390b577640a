source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_timing

# scan flops from the previous stage need their supply pins joined.
global_connect
check_supply -floorplanning

# the platform's list, and DFFHQx4, which has no scan twin. SLVT and RVT stay usable here,
# for repair and recovery.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# synthesis buffers go, so that the timing-driven placer and repair buffer by distance.
remove_buffers
buffer_ports

# density
# the target sits a quarter of the way from the uniform density of the rows to full, so
# that logic gathers by connection and still leaves room for repair and the clock tree.
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {$uniform + 0.25 * (1.0 - $uniform)}]
puts [format "placement density %.3f, uniform %.3f" $density $uniform]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_design_area

write_db $::env(OUTPUT_DB)
