set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] .. ..]]
set report_dir [file normalize $::env(TIMING_REPORT_DIR)]
file mkdir $report_dir

# one session for each mode and corner
# a session holds one corner only, as at sign-off, so that the macro derates that the SDC picks by corner apply
# alone, and each session is started afresh from the placed database.
if {![info exists ::env(TIMING_MODE)]} {
    set summary [open [file join $report_dir summary.txt] w]
    puts $summary [format "%-6s %-6s %12s %12s %12s %12s %14s %9s" mode corner setup_wns setup_tns hold_wns hold_tns check_setup warnings]
    set failed {}
    foreach mode {func bist shift} {
        foreach corner {SS FF} {
            set ::env(TIMING_MODE) $mode
            set ::env(TIMING_CORNER) $corner
            set log [file join $report_dir $mode.$corner.log]
            if {[catch {exec openroad -no_init -no_splash -exit -threads 2 $script >& $log}]} {
                lappend failed "$mode $corner: the session stopped, see $log"
                continue
            }
            set channel [open $log]
            set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} [read $channel]]
            close $channel
            set channel [open [file join $report_dir $mode.$corner.figures]]
            set figures [read -nonewline $channel]
            close $channel
            puts $summary [format "%s %9d" $figures $warnings]
            if {[lindex $figures end] > 0 || $warnings > 0} {
                lappend failed "$mode $corner: [lindex $figures end] check_setup findings and $warnings timer warnings, see $log"
            }
        }
    }
    close $summary
    set channel [open [file join $report_dir summary.txt]]
    puts [read -nonewline $channel]
    close $channel
    foreach line $failed {
        puts "timing_placed: $line"
    }
    exit [expr {[llength $failed] > 0}]
}

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set prefix "$mode.$corner"

suppress_message STA 1212

# kit liberty
# a clock gate held open by its test enable passes no rising edge in the timer, which would leave every gated register
# untimed in shift mode. The copy drops the condition on that arc.
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries [file join $platform lib NLDM "asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release"]
    }
}
set mended_dir [file join $report_dir liberty]
file mkdir $mended_dir
foreach library $libraries {
    if {![string match "*_SEQ_*" $library]} {
        read_liberty $library
        continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set mended [file join $mended_dir [file tail $library]]
    set channel [open $mended w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $mended
}

# macro liberty, typical only
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    read_liberty [file join $platform lib NLDM $macro.lib]
}

# placed design
read_db $::env(INPUT_DB)
source [file join $platform setRC.tcl]
cd $root
read_sdc [file join $root constraints $mode.sdc]
# in shift mode a clock gate is open through its test enable. Where its enable is held low as
# well, as at the collars (bist_mode low, and the core reset released), the timer propagates
# the low enable and passes no clock at all, and the registers behind the gate go untimed.
# The enable is therefore set high at each gate in this mode, which is what the test enable
# does to the gate's output.
if {$mode eq "shift"} {
    set gate_enables {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend gate_enables {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    }
    if {[llength $gate_enables] == 0} {
        error "no clock gate enable found in shift mode"
    }
    # the timer warns, on each collar gate, that the propagated low differs from the value set
    # here (STA-1521): that difference is the point of the setting
    suppress_message STA 1521
    set_case_analysis 1 $gate_enables
    puts "shift mode: [llength $gate_enables] clock gate enables set high"
}
estimate_parasitics -placement

# figures
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set setup_findings 0
foreach {line count} [regexp -all -inline {There (?:are|is) (\d+)} $setup_text] {
    incr setup_findings $count
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set channel [open [file join $report_dir $prefix.figures] w]
puts $channel [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f %14d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_findings]
close $channel

# reports
set channel [open [file join $report_dir $prefix.check_setup.txt] w]
puts $channel $setup_text
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $report_dir $prefix.setup.txt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file join $report_dir $prefix.hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir $prefix.electrical.txt]
