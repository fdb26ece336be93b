# Placement reports

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)

# Load the placed design at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc [file join [file dirname [info script]] ../../constraints/bp_partition.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the layout and the netlist
write_def $out/bp_partition.def
write_verilog $out/bp_partition.v
puts "report: wrote $out/bp_partition.def and $out/bp_partition.v"

# Report setup and hold on clk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area

# Report the standard-cell utilization of the core less macros and halos
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box dx]) * [$box dy]}]
}
puts [format "report: standard cells %.0f um2 in %.0f um2 of free core, utilization %.1f%%" \
  [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $cells / $free}]]

# Check the scan chains
source [file join [file dirname [info script]] scan_trace.tcl]

# Write a copy without the scan outputs for the equivalence check, which
# compares functional mode only
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/bp_partition_functional.v
puts "report: wrote $out/bp_partition_functional.v"
