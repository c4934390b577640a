read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# one line for each spare and each metal revision cell, in name order
set entries {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { [regexp {^spare_(g\d+)_([a-z0-9]+?)(_\d+)?$} $name -> group kind] } {
  } elseif { [regexp {metal_revision/revision_bit\\?\[(\d+)\\?\]\.tie_(high|low)$} $name -> bit side] } {
    set group revision_bit_$bit
    set kind tie$side
  } else {
    continue
  }
  set box [$instance getBBox]
  set nets {}
  foreach pin [$instance getITerms] {
    if { [$pin isInputSignal] || [$pin isOutputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" } {
      set net [$pin getNet]
      lappend nets "[[$pin getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
  }
  lappend entries [list $name $group $kind [[$instance getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$instance getOrient] [join $nets " "]]
}
if { [llength $entries] == 0 } {
  error "no spare cells in $::env(INPUT_DB)"
}

set channel [open $::env(OUTPUT) w]
puts $channel "instance,group,kind,cell,x_um,y_um,orientation,pins"
foreach entry [lsort -dictionary -index 0 $entries] {
  puts $channel [join $entry ,]
}
close $channel
puts "spare list: [llength $entries] cells"
