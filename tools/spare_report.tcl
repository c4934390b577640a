read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_OUT) w]

proc box {rect} {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

puts $out "UNITS [$block getDbUnitsPerMicron]"

# rows
foreach row [$block getRows] {
  set site [$row getSite]
  puts $out "ROW [$row getName] [$row getOrigin] [$row getDirection] [$row getSiteCount] [$row getSpacing]\
    [$site getName] [$site getWidth] [$site getHeight]"
}

# masters, macros, spares and revision cells
set nets {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    puts $out "MACRO $name [box [$inst getBBox]]"
  }
  if {![string match spare_* $name] && [string first metal_revision $name] < 0} {
    continue
  }
  puts $out "CELL $name [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]\
    [$inst isDoNotTouch] [box [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "TERM $name [$mterm getName] [$mterm getIoType] -"
      continue
    }
    puts $out "TERM $name [$mterm getName] [$mterm getIoType] [$net getName]"
    dict set nets [$net getName] $net
  }
}
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  puts $out "MASTER $name [$master getType] [$master getWidth] [$master getHeight] [dict get $counts $name]"
}

# connections of the nets at those cells
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    puts $out "PINON $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts $out "PORTON $name [$bterm getName] [$bterm getIoType]"
  }
}
puts $out "END"
close $out
