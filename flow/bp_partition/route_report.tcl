# Routed partition reports

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)
set corner $::env(CORNER)

# Load one corner a session with extracted parasitics
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/bp_partition.sdc]
set_propagated_clock [all_clocks]

# Write the layout and netlists once
if {$corner eq "slow"} {
  write_def $out/bp_partition.def
  write_verilog $out/bp_partition.v
  puts "route report: wrote $out/bp_partition.def and $out/bp_partition.v"
}

# Extract with the technology LEF's via resistance, as sign-off does
source [file join [file dirname [info script]] ../cut_resistance.tcl]
restore_cut_resistance $platform/lef/sg13g2_tech.lef

# Extract the wires. Extraction refuses a layout with shorts, and the report
# then goes on from the global routes and says so in every figure's line.
set source extracted
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route report: extraction refused the layout ($message)"
  puts "route report: the figures below are estimates from the global routes"
  set source estimated
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  write_spef $out/bp_partition_$corner.spef
  read_spef $out/bp_partition_$corner.spef
}

# Report setup and hold
puts "route report: $corner corner, $source wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt

# Measure insertion delay and skew. An SRAM counts at its clock pin arrival
# plus its internal delay, which is the Liberty hold of its first address
# pin for a rising input at this corner and slew.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "route report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_full_name $cell] in $macros || [string match *gcp* [get_property $cell ref_name]]} {
    continue
  }
  lappend registers [clock_arrival $pin]
}
set srams {}
foreach name $macros {
  with_output_to_variable text {report_checks -rise_to [get_pins $name/A_ADDR\[0\]] -path_delay min -digits 6}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> internal]} {
    error "route report: no hold check at $name"
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match *_CLK [get_name $pin]] && ![string match *BIST* [get_name $pin]]} {
      set arrival [clock_arrival $pin]
      lappend srams [expr {$arrival + $internal}]
      puts [format "route report: %s pin %.3f ns, internal %.3f ns" [get_full_name $pin] $arrival $internal]
    }
  }
}
set all [concat $registers $srams]
puts [format "route report: registers %d, from %.3f to %.3f ns" [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts [format "route report: SRAM clock pins %d, sampling from %.3f to %.3f ns" [llength $srams] \
  [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
puts [format "route report: insertion delay at most %.3f ns, skew %.3f ns" \
  [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# Count the hold cells against the cell area
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "route report: %d hold cells, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# Write a copy without the scan outputs for the equivalence check, which
# compares functional mode only
if {$corner eq "slow"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $out/bp_partition_functional.v
  puts "route report: wrote $out/bp_partition_functional.v"
}
