set_cmd_units -time ps -capacitance fF

# core clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
set apb_clk_period 10000
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# bist mode
# bist_mode is static and high here, so the collars hand every macro to its bist controller, while scan and the
# reset bypass stay off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports bist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# macro derates
# the macros' liberty is typical only. Their delays are scaled to the corner by the ratio of the kit's own flops (1.45
# from TT to SS, 0.73 from TT to FF) with the 5% variation on top, and the other side keeps the 10% that a typical-only
# view needs. Their setup checks take the late ratio too, since -cell_delay leaves timing checks at the typical
# figure. With no corner named, as in a flow session that holds both corners, both scalings stand.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "any"}]
set macro_late [dict get [dict create slow [expr {1.45 * 1.05}] typical 1.10 fast 1.10 any [expr {1.45 * 1.05}]] $corner_role]
set macro_early [dict get [dict create slow 0.90 typical 0.90 fast [expr {0.73 * 0.95}] any [expr {0.73 * 0.95}]] $corner_role]
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -late -cell_check $macro_late $macro_cells
set_timing_derate -early -cell_delay $macro_early $macro_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# points
set_input_delay {*}$core_outside -max 375 [get_ports {point_valid point_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {point_valid point_data[*]}]
set_output_delay {*}$core_outside -max 375 [get_ports point_ready]
set_output_delay {*}$core_outside -min 0 [get_ports point_ready]

# patches
set_input_delay {*}$core_outside -max 425 [get_ports {patch_valid patch_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {patch_valid patch_data[*]}]
set_output_delay {*}$core_outside -max 425 [get_ports patch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports patch_ready]

# triangles
set_input_delay {*}$core_outside -max 375 [get_ports triangle_ready]
set_input_delay {*}$core_outside -min 0 [get_ports triangle_ready]
set_output_delay {*}$core_outside -max 375 [get_ports {triangle_valid triangle_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {triangle_valid triangle_data[*]}]

# apb
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_clk_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_clk_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan and bist
set test_inputs [get_ports {scan_enable test_mode bist_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# asynchronous resets
# reset_n and apb_reset_n are asynchronous at the pins and, with test_mode low, reach only the first stages of their
# synchronizers. A zero input delay starts each path, which is then bounded by its own clock's period, with no hold check.
set_input_delay -clock clk 0 [get_ports reset_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports reset_n]
set_false_path -hold -from [get_ports reset_n]
set_input_delay -clock apb_clk 0 [get_ports apb_reset_n]
set_max_delay -ignore_clock_latency $apb_clk_period -from [get_ports apb_reset_n]
set_false_path -hold -from [get_ports apb_reset_n]

# clock domain crossings
# clk and apb_clk are asynchronous in this mode. Every crossing ends in a two-stage synchronizer or in held data that a
# synchronized handshake qualifies, so each path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
