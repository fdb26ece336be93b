# Via resistance for extraction
#
# The platform's setRC.tcl gives each via layer a resistance for the
# placement and global route estimates (2 ohm a cut on Via1 to Via4), and
# that value is written into the database's technology, where the extractor
# of the routed layout then reads it. The technology LEF gives 20 ohm a cut,
# as sign-off's extraction does. On one routed net of the top with 80
# single-cut vias, the flow read 620 ohm and sign-off 2,079 ohm, and a
# slew of 0.15 ns against 0.39 ns at the fast corner.
#
# restore_cut_resistance sets every cut layer of the database back to the
# resistance that the technology LEF gives it. Call it after setRC.tcl and
# before extract_parasitics.

proc lef_cut_resistance {lef} {
  set resistance {}
  set layer ""
  set cut 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    }
  }
  close $file
  return $resistance
}

proc restore_cut_resistance {lef} {
  set resistance [lef_cut_resistance $lef]
  if {[dict size $resistance] == 0} {
    error "cut resistance: no cut layer with a resistance in $lef"
  }
  set tech [ord::get_db_tech]
  set changed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $resistance $name]} {
      error "cut resistance: $lef gives no resistance for the cut layer $name"
    }
    set ohms [dict get $resistance $name]
    set was [$layer getResistance]
    $layer setResistance $ohms
    lappend changed "$name $was->$ohms"
  }
  puts "cut resistance: ohm a cut from [file tail $lef]: [join $changed {, }]"
}
