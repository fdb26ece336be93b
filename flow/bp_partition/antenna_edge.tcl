# Antenna diodes at the partition's inputs

# The partition's abstract carries no antenna values, so the top's long wires
# into its inputs can break the antenna rule in the merged GDS while the
# top's own check passes. Put a diode on every input net beside its pin.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set inset [expr {round(5 * $dbu)}]

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set inst [odb::dbInst_create $block $diode "edge_diode_$count"]
  # The clock net is kept untouched behind the tree, so lift that for the diode.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "antenna edge: $count diodes at the input pins"

global_connect
detailed_placement
check_placement -verbose
