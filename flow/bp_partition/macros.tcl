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
  # The location is the lower-left corner of the turned outline, whatever the orientation.
  $inst setLocation $x $y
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

  # Keep one more row free beside the narrower macro, where the wider one's
  # well edge faces cells across the gap. Cells in that row broke the kit's
  # 1.8 um PWell width between NWells (NW.b1).
  if {[$upper xMax] < [$lower xMax]} {
    odb::dbBlockage_create $block [$upper xMax] [$upper yMin] $right [expr {[$upper yMin] + $row_height}]
  } elseif {[$lower xMax] < [$upper xMax]} {
    odb::dbBlockage_create $block [$lower xMax] [expr {[$lower yMax] - $row_height}] $right [$lower yMax]
  }
}

# Keep each SRAM's capture registers in a strip along its pin edge, eight
# bits to a segment beside their own output pins. The read path leaves well
# under a nanosecond after the SRAM's clock-to-output, and these flops
# otherwise drift towards their many readers, along the strip or out of it.
set density 0.5
set bits 8
foreach entry $plan {
  lassign $entry inst orient
  set box [$inst getBBox]

  # Pair each output pin with the flop that it feeds
  set captures {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x
    foreach load [$net getITerms] {
      if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        lappend captures [list $x [$load getInst]]
      }
    }
  }
  set captures [lsort -integer -index 0 $captures]

  # Cut the strip into segments of eight pins, split midway between pins
  set left [$box xMin]
  set segments 0
  set depth([$inst getName]) 0
  for {set first 0} {$first < [llength $captures]} {incr first $bits} {
    set group [lrange $captures $first [expr {$first + $bits - 1}]]
    set next [lindex $captures [expr {$first + $bits}] 0]
    set right [expr {$next eq "" ? [$box xMax] : ([lindex $group end 0] + $next) / 2}]
    set area 0
    foreach capture $group {
      set master [[lindex $capture 1] getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows [expr {max(3, int(ceil($area / ($density * ($right - $left)) / $row_height)))}]
    if {$orient eq "R0"} {
      set low [expr {[$box yMin] - $rows * $row_height}]
      set high [$box yMin]
    } else {
      set low [$box yMax]
      set high [expr {[$box yMax] + $rows * $row_height}]
    }
    set name "capture_[lindex [split [$inst getName] .] 0]_$segments"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $low $right $high
    $region setRegionType INCLUSIVE
    set members [odb::dbGroup_create $region $name]
    foreach capture $group {
      $members addInst [lindex $capture 1]
    }
    set left $right
    incr segments
    set depth([$inst getName]) [expr {max($rows, $depth([$inst getName]))}]
  }
  puts "macros: [llength $captures] capture flops of [$inst getName] in $segments segments at its pin edge"
}

# Keep other logic out of the projection band between its capture strips.
# Both banks' read data, their write data and addresses leave the band at its
# east end, and logic placed in the band adds its own wires to that mouth,
# where the global route overflowed. The blockage is soft, so repair buffers
# can still stand on the wires.
set odd [column_macro $block u_bank_odd]
set even [column_macro $block u_bank_even]
set low [expr {[[$odd getBBox] yMax] + $depth([$odd getName]) * $row_height}]
set high [expr {[[$even getBBox] yMin] - $depth([$even getName]) * $row_height}]
set region [lmap value [list [[$odd getBBox] xMin] $low [[$odd getBBox] xMax] $high] {expr {double($value) / $dbu}}]
create_blockage -soft -region $region
puts [format "macros: soft blockage over the projection band (%.2f %.2f) to (%.2f %.2f)" {*}$region]
