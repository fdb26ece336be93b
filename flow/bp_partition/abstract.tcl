# Partition abstract

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)
set corner $::env(CORNER)

# One corner a session, so that each view keeps its own clock-to-output
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)

# Read the functional constraints without port drivers. A routed partition
# has its tree, so its clock is propagated and its wires are extracted.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $routed
read_sdc [file join [file dirname [info script]] ../../constraints/bp_partition.sdc]
if {$routed} {
  set_propagated_clock [all_clocks]
}
# Extract with the technology LEF's via resistance, as sign-off does
source [file join [file dirname [info script]] ../cut_resistance.tcl]
restore_cut_resistance $platform/lef/sg13g2_tech.lef
# Extraction refuses a routed layout with shorts. The views then carry
# estimates from the global routes, so that the top can go on, and the log
# says so.
if {$routed && ![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  write_spef $out/bp_partition_$corner.spef
  read_spef $out/bp_partition_$corner.spef
} elseif {$routed} {
  puts "abstract: extraction refused the layout ($message), so the views carry global route estimates"
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view, and the LEF once
write_timing_model -library_name bp_partition_$corner $out/bp_partition_$corner.lib
puts "abstract: wrote $out/bp_partition_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bp_partition.lef
  puts "abstract: wrote $out/bp_partition.lef"
}
