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
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TOP_TM1_WIDTH_UM) -pitch $::env(TOP_TM1_PITCH_UM) \
  -offset $::env(TOP_TM1_OFFSET_UM)
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_TM2_WIDTH_UM) -pitch $::env(TOP_TM2_PITCH_UM) \
  -offset $::env(TOP_TM2_OFFSET_UM) -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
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
