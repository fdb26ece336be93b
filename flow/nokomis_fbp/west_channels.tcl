# West channel blockages

# Keep the placer's logic out of the three west channels. Logic spread there
# joins the channels through nets that no layer can carry across a partition,
# and global routing overflowed over the north-west partition. The blockages
# are soft, so port buffers and repair buffers are still placed along the wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edges {}
set spine_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bp_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + ([$core xMax] - [$core xMin]) / 2} {
    lappend west_edges [$box yMin] [$box yMax]
    set spine_west [expr {max($spine_west, [$box xMax])}]
  }
}
if {[llength $west_edges] != 4} {
  error "west channels: [expr {[llength $west_edges] / 2}] west partitions, not 2"
}
set edges [concat [$core yMin] [lsort -integer $west_edges] [$core yMax]]
foreach {low high} $edges {
  if {$high <= $low} {
    continue
  }
  set region [lmap value [list [$core xMin] $low $spine_west $high] {expr {double($value) / $dbu}}]
  create_blockage -soft -region $region
  puts [format "west channels: soft blockage (%.2f %.2f) to (%.2f %.2f)" {*}$region]
}
