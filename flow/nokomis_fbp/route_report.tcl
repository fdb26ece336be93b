# Routed top reports

set platform $::env(TOP_PLATFORM)
set out $::env(TOP_OUT)
set corner $::env(TOP_CORNER)

# Load one corner a session with extracted parasitics
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/$::env(TOP_SRAM)_$sram_corner.lib
read_liberty $::env(TOP_PARTITION_LIB)
read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
# Extract with the technology LEF's via resistance, as sign-off does
source [file join [file dirname [info script]] ../cut_resistance.tcl]
restore_cut_resistance $platform/lef/sg13g2_tech.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nokomis_fbp_$corner.spef
read_spef $out/nokomis_fbp_$corner.spef

# Write the layout once
if {$corner eq "slow"} {
  write_def $out/nokomis_fbp.def
  puts "route report: wrote $out/nokomis_fbp.def"
}

# Report setup and hold
puts "route report: $corner corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt

# Measure the core clock's insertion delay and skew. A partition counts at its
# clk pin arrival plus the mean of its view's clock tree latency, an SRAM at its
# clock pin arrival plus its internal delay, the Liberty hold of its first address pin.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "route report: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc view_table {file type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set at [string first "timing_type : $type;" $text]
  if {$at < 0 || ![regexp {values\("([^"]+)"\)} [string range $text $at [expr {$at + 2000}]] -> values]} {
    error "route report: no $type table in $file"
  }
  return [split $values ,]
}

set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ne $::env(TOP_SRAM)} {
    lappend registers [clock_arrival $pin]
  }
}

set partitions {}
set first_min [lindex [view_table $::env(TOP_PARTITION_LIB) min_clock_tree_path] 0]
set first_max [lindex [view_table $::env(TOP_PARTITION_LIB) max_clock_tree_path] 0]
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == bp_partition"] -filter "name == clk"] {
  set arrival [clock_arrival $pin]
  lappend partitions [expr {$arrival + $first_min}] [expr {$arrival + $first_max}]
  puts [format "route report: %s pin %.3f ns, registers inside %.3f to %.3f ns" [get_full_name $pin] \
    $arrival [expr {$arrival + $first_min}] [expr {$arrival + $first_max}]]
}

set srams {}
foreach cell [get_cells * -filter "ref_name == $::env(TOP_SRAM)"] {
  set name [get_full_name $cell]
  with_output_to_variable text {report_checks -rise_to [get_pins $name/A_ADDR\[0\]] -path_delay min -digits 6}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> internal]} {
    error "route report: no hold check at $name"
  }
  set arrival [clock_arrival [get_pins $name/A_CLK]]
  lappend srams [expr {$arrival + $internal}]
  puts [format "route report: %s/A_CLK pin %.3f ns, internal %.3f ns" $name $arrival $internal]
}

proc span {name values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "route report: %-10s %5d, from %.3f to %.3f ns, mean %.3f ns" $name [llength $values] $low $high $mean]
}
span registers $registers
span partitions $partitions
span SRAMs $srams
set all [concat $registers $partitions $srams]
puts [format "route report: clk insertion delay at most %.3f ns, skew %.3f ns" \
  [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
set top [concat $registers $srams]
puts [format "route report: clk skew of the top's own sinks %.3f ns" \
  [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}]]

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
