# Layout picture

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

# Leave the supply straps out, so that the cells and macros show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "bp_partition_place.png"}]
save_image -width 480 $::env(OUT)/$image
puts "picture: wrote $::env(OUT)/$image"
