# Power grid

# Connect every supply pin, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the top's TopMetal1 straps off the partitions, whose own supply pins lie there.
# The blockages go again once the grid is built.
set block [ord::get_db_block]
set top_metal_1 [[[ord::get_db] getTech] findLayer TopMetal1]
set ::partition_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bp_partition"} continue
  set box [$inst getBBox]
  lappend ::partition_blockages [odb::dbObstruction_create $block $top_metal_1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spine and channels: Metal1 rails under TopMetal1 straps, TopMetal2 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Cut the core's width where rails end: at the partitions' pin edges and beside the geometry SRAMs
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] / double($dbu)}]
set east_edge [expr {[$core xMax] / double($dbu)}]
set spine_west $west_edge
set spine_east $east_edge
set column_west $east_edge
set column_east $west_edge
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  set master [[$inst getMaster] getName]
  if {$master eq "bp_partition"} {
    if {$high < ($west_edge + $east_edge) / 2} {
      set spine_west [expr {max($spine_west, $high)}]
    } else {
      set spine_east [expr {min($spine_east, $low)}]
    }
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set column_west [expr {min($column_west, $low - $::env(TOP_MACRO_ROW_HALO_UM))}]
    set column_east [expr {max($column_east, $high + $::env(TOP_MACRO_ROW_HALO_UM))}]
  }
}

# Feed every rail from both ends: a VDD and VSS pair of TopMetal1 straps stands just inside
# each end of each stretch, with pairs spread evenly between at no more than the pitch. The
# straps are cut over the partitions, so the stretches west and east of the spine feed the
# channels' rows, and over the SRAMs, so the SRAM column's pairs feed the rows north and
# south of the SRAMs and between them.
set strap $::env(TOP_TM1_WIDTH_UM)
set pair [expr {2 * $strap + $::env(TOP_TM1_PAIR_SPACING_UM)}]
set inset $::env(TOP_TM1_END_INSET_UM)
foreach {low high} [list $west_edge $spine_west $spine_west $column_west $column_west $column_east \
  $column_east $spine_east $spine_east $east_edge] {
  set span [expr {$high - $low - 2 * $inset - $pair}]
  set pairs [expr {int(ceil($span / $::env(TOP_TM1_PITCH_UM))) + 1}]
  set pitch [expr {round(100 * $span / ($pairs - 1)) / 100.0}]
  set offset [expr {round(100 * ($low + $inset - $west_edge)) / 100.0}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $strap -spacing $::env(TOP_TM1_PAIR_SPACING_UM) \
    -pitch $pitch -offset $offset -number_of_straps $pairs
  puts [format "pdn: %d TopMetal1 pairs from %.2f to %.2f um, %.2f um apart" $pairs $low $high $pitch]
}
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_TM2_WIDTH_UM) -pitch $::env(TOP_TM2_PITCH_UM) \
  -offset $::env(TOP_TM2_OFFSET_UM) -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $::env(TOP_RAIL_VIA_COLUMNS)
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells bp_partition
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Geometry SRAMs: their Metal4 supply bars run across the spine once turned, so TopMetal1
# straps over each SRAM cross them, with a VDD strap over both the periphery and the array
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -halo 2
add_pdn_stripe -grid srams -layer TopMetal1 -width $::env(TOP_SRAM_TM1_WIDTH_UM) \
  -pitch $::env(TOP_SRAM_TM1_PITCH_UM) -offset $::env(TOP_SRAM_TM1_OFFSET_UM)
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
