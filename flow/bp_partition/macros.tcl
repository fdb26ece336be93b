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

# Keep each SRAM's capture registers in a strip along its pin edge. The read
# path leaves well under a nanosecond after the SRAM's clock-to-output, and
# these flops otherwise drift east towards their many readers.
set density 0.6
foreach entry $plan {
  lassign $entry inst orient
  set box [$inst getBBox]
  set flops {}
  set area 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[string match sg13g2_sdf* [[$flop getMaster] getName]] && $flop ni $flops} {
        lappend flops $flop
        incr area [expr {[[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
      }
    }
  }
  set rows [expr {max(2, int(ceil($area / ($density * [$box dx]) / $row_height)))}]
  if {$orient eq "R0"} {
    set low [expr {[$box yMin] - $rows * $row_height}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $rows * $row_height}]
  }
  set name "capture_[lindex [split [$inst getName] .] 0]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "macros: [llength $flops] capture flops of [$inst getName] in $rows rows at its pin edge"
}
