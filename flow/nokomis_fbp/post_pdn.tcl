# Power grid checks

# Drop the blockages that kept the straps off the partitions
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Refuse a TopMetal1 strap of the top over a partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bp_partition"} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          error "pdn: a $net TopMetal1 strap lies over [$inst getName]"
        }
      }
    }
  }
}
puts "pdn: no TopMetal1 strap of the top over a partition"
