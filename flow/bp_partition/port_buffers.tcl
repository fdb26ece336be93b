# Input buffers to their pins, after the global placement (POST_GLOBAL_PLACE_TCL)
#
# The stock step buffers every signal port ahead of the global placement,
# and the placer then pulls each port buffer to its loads. On the layout of
# flow c0316d1 the buffer of fp_data[17] stood 1.19 mm west of its pin, so
# the pin carried that whole wire: 0.20 to 0.35 pF on the fp_data pins of
# the partition's view, which the view lumps at the pin, and flat timing read
# those pins up to 0.19 ns apart from the view. Each input's buffer is moved
# here to the core's edge beside its pin, so that the pin carries one buffer
# and a short stub; the repairs that follow then buffer the wire between the
# buffer and its loads, which the partition's own timing covers. The
# detailed placement legalizes the moved buffers.
#
# Output buffers stay where the placer put them, near their drivers, and
# drive the wire to the pin. Moved to the pins as well, they left the drain
# registers driving that wire, and drain_data[22] missed setup by 0.29 ns
# after the tree.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# The buffer that buffer_ports put on an input's net
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set direction [$bterm getIoType]
  set found ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} {
      continue
    }
    if {$direction eq "INPUT" && [$iterm isInputSignal] && [string match input* [$inst getName]]} {
      set found $inst
    }
  }
  return $found
}

set moved 0
set bare {}
set farthest 0.0
set farthest_name ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    lappend bare [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # The nearest place inside the core
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$bterm getName]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "port buffers: %d input buffers moved to their pins, the farthest %.0f um (%s); inputs without a port buffer: %d %s" \
  $moved $farthest $farthest_name [llength $bare] $bare]
