# Supply net shapes for the current-density check

if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $::env(LAYOUT)
}
set block [ord::get_db_block]
set out [open $::env(SHAPES_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

# Layers in stack order
foreach layer [[ord::get_db_tech] getLayers] {
  puts $out "layer [$layer getName] [$layer getType] [$layer getDirection]"
}

set vias {}
set masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $out "net $name [$net getSigType]"

  # Special wires and vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set via_name [$via getName]
        if {![dict exists $vias $via_name]} {
          dict set vias $via_name 1
          foreach part [$via getBoxes] {
            puts $out "viadef $via_name [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]"
          }
        }
        puts $out "via $name $via_name [$box getViaXY] [$box getWireShapeType]"
      } elseif {[$box getDirection] == 3} {
        # Direction 3 is an octilinear wire, whose box is not its shape
        puts $out "octilinear $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

  # Block pins, which the IR session turns into wires
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] PIN [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

  # Instance pins, each master's shapes once
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set pin [$term getMTerm]
    set key "[$master getName] [$pin getName]"
    if {![dict exists $masters $key]} {
      dict set masters $key 1
      puts $out "master [$master getName] [$master getWidth] [$master getHeight]"
      foreach mpin [$pin getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry isVia]} {
            puts $out "pinvia $key"
          } else {
            puts $out "pin $key [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]"
          }
        }
      }
    }
    set bbox [$inst getBBox]
    puts $out "inst $name $key [$inst getOrigin] [$inst getOrient] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
  }
}
close $out
puts "supply shapes: written to $::env(SHAPES_OUT)"
