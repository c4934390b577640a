set_cmd_units -time ps -capacitance fF

# core clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
# the tester drives both clocks in phase at the same period, so they are timed together and every crossing keeps its
# setup and hold checks.
set apb_clk_period 10000
create_clock -name apb_clk -period $apb_clk_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_enable and test_mode are static and high while the chains shift, so every register takes SI, clock gates are
# open, and the reset pins reach the registers directly past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 0 [get_ports bist_mode]

# the tester holds both resets released while the chains shift. In test mode a reset pin bypasses its synchronizer,
# so without this the path from apb_reset_n to apb_ready would be timed as one combinational path, and reset_n, which
# never changes while shifting, would keep a hold check into its synchronizer's unscanned first stage.
set_case_analysis 1 [get_ports apb_reset_n]
set_case_analysis 1 [get_ports reset_n]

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

# core ports
set core_inputs [get_ports {reset_n point_valid point_data[*] patch_valid patch_data[*] triangle_ready scan_enable test_mode bist_mode scan_in[*]}]
set core_outputs [get_ports {point_ready patch_ready triangle_valid triangle_data[*] scan_out[*] bist_done bist_fail}]
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb ports
set apb_inputs [get_ports {apb_reset_n apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_clk_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_clk_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# functional crossings while shifting
# every scanned register takes SI while the chains shift, and the synchronizers' first stages, which no chain
# passes, are not observed. A functional crossing therefore ends at a D pin whose capture the chains never carry,
# and has no hold check in this mode. The chains' own crossings end at SI pins behind lockup latches and keep theirs.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set apb_data_pins [get_pins -of_objects [all_registers -clock apb_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks apb_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks clk] -to $apb_data_pins
