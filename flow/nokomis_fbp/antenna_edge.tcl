# Antenna diodes at the partitions' edges

# The partition's abstract carries no antenna values, so a long top wire into
# one of its inputs, or out of one of its outputs into a gate, can break the
# antenna rule in the merged GDS while the top's own check passes. Put a
# diode beside each partition input and beside each gate that a partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set inset [expr {round(3 * $dbu)}]

proc edge_diode {block diode net x y} {
  set name "edge_diode_[llength [$block getInsts]]"
  set inst [odb::dbInst_create $block $diode $name]
  # The clock branches are kept untouched behind the tree, so lift that for the diode.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the partitions' input pins and the gates behind their outputs
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bp_partition"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x > $middle ? [$box xMax] + $inset : [$box xMin] - $inset}]
      edge_diode $block $diode $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set location [[$sink getInst] getLocation]
          edge_diode $block $diode $net {*}$location
          incr gates
        }
      }
    }
  }
}
puts "antenna edge: $inputs diodes at partition inputs, $gates at gates that partitions drive"

global_connect
detailed_placement
check_placement -verbose
