source [file join [file dirname [info script]] .. flow scripts corners.tcl]

foreach name {HOLD_DB HOLD_OUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}

# routed repair database and its extraction, read as the routed timing repair reads them
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_corners
set spef [file rootname $::env(HOLD_DB)].spef
if { ![file exists $spef] } {
  error "$spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints func

# fast corner hold slack
# the same endpoints and modes as the routed repair stage's dump before its reroute
set hold_file [open $::env(HOLD_OUT) w]
puts $hold_file "endpoint\tmode\tslack_ps"
foreach mode {func bist} {
  if { $mode eq "bist" } {
    unset_case_analysis [get_ports bist_mode]
  }
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 50]
  puts $hold_file "# $mode endpoints [sta::endpoint_count]"
  foreach end $ends {
    puts $hold_file [format "%s\t%s\t%.2f" [get_full_name [get_property $end endpoint]] $mode \
      [get_property $end slack]]
  }
  puts "$mode: [llength $ends] endpoints within 50 ps"
}
close $hold_file
