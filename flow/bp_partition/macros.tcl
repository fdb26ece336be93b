# Macro placement

source [file join [file dirname [info script]] column.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($::column_halo_um * $dbu)}]

# Place the column against the west edge of the core
set plan [column_plan $block [$core xMin] [$core yMin] $row_height]
foreach entry $plan {
  lassign $entry inst orient x y
  $inst setOrient $orient
  $inst setLocation $x $y
  # setLocation keeps the lower-left corner of the placed outline for any orientation
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] [[$inst getMaster] getName] $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# Keep logic off the east edges and out of the back-to-back gaps
foreach entry $plan {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}
set boxes [lmap entry $plan {[lindex $entry 0] getBBox}]
for {set i 1} {$i < [llength $boxes]} {incr i 2} {
  set lower [lindex $boxes $i]
  set upper [lindex $boxes [expr {$i + 1}]]
  if {$upper eq ""} {
    break
  }
  set right [expr {max([$lower xMax], [$upper xMax]) + $halo}]
  odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $right [$upper yMin]
}
