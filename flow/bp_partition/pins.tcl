# Pin placement

source [file join [file dirname [info script]] column.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Every pin lies on the east edge, which faces the spine in all four
# placements. The clock and reset sit level with the projection band, the
# footprint bus just north of them next to the banks it writes.
set even [column_macro $block u_bank_even]
set odd [column_macro $block u_bank_odd]
set centre [expr {([[$odd getBBox] yMax] + [[$even getBBox] yMin]) / 2.0 / $dbu}]
set ::die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Pins of a group stand 2.4 um apart, five Metal3 tracks.
set ::pin_pitch 2.4

proc port_group {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc place_group {label names from direction} {
  set length [expr {[llength $names] * $::pin_pitch}]
  if {$direction eq "north"} {
    set low $from
    set high [expr {$from + $length}]
  } else {
    set low [expr {$from - $length}]
    set high $from
  }
  if {$low < 0 || $high > $::die_top} {
    error "pins: group $label does not fit on the east edge ($low to $high um)"
  }
  set_io_pin_constraint -pin_names $names -region right:[format %.2f $low]-[format %.2f $high] -group -order
  puts "pins: $label, [llength $names] pins, [format %.1f $low] to [format %.1f $high] um"
  return [expr {$direction eq "north" ? $high : $low}]
}

# Stack the groups north and south of the centre
set north [place_group clock [port_group {clk rst_n}] [expr {$centre - $::pin_pitch}] north]
set north [place_group footprint [port_group {fp_*}] [expr {$north + $::pin_pitch}] north]
set north [place_group geometry [port_group {geo_*}] [expr {$north + $::pin_pitch}] north]
set south [place_group control [port_group {ctl_*}] [expr {$centre - 2 * $::pin_pitch}] south]
set south [place_group drain [port_group {drain_*}] [expr {$south - $::pin_pitch}] south]
set south [place_group test [port_group {scan_* test_mode}] [expr {$south - $::pin_pitch}] south]
