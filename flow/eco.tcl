# Timing ECO on a routed layout

# Load both corners, as the flow repairs them
set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(ECO_REPAIR_LIMITS)] && $::env(ECO_REPAIR_LIMITS) ne ""} {
  read_sdc $::env(ECO_REPAIR_LIMITS)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Extract with the technology LEF's via resistance, as sign-off does
source [file join [file dirname [info script]] cut_resistance.tcl]
restore_cut_resistance $platform/lef/sg13g2_tech.lef

# Leave scan enable free, so that the scan links keep their hold checks
unset_case_analysis [get_ports scan_en]

# Keep hand-built cells, such as the SRAM tap, as they are
if {[string trim $::env(ECO_KEEP_CELLS)] ne ""} {
  set kept [get_cells $::env(ECO_KEEP_CELLS)]
  set_dont_touch $kept
  set_dont_touch [get_nets -of_objects $kept]
  puts "eco: [llength $kept] cells and their nets kept as built"
}

proc timing_summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Take the fill cells out, so that repairs find room in the rows
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
timing_summary "before the repair, extracted wires"

# Repair functional paths, then the scan links at their own hold margin.
# Sign-off extracts its corners with 12% more and less capacitance than the
# flow's nominal rules, and its wire resistance differs, so slack that the
# flow reads as met can miss there; the margins cover that gap.
source $::env(ECO_TOOL_SCRIPT)
set scan_data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"]
set_false_path -hold -to $scan_data_pins
eco_repair_rounds $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_data_pins
eco_repair_rounds $::env(ECO_SETUP_MARGIN) $::env(ECO_SCAN_HOLD_MARGIN)

# Fill the rows again, as the flow's fill step does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
timing_summary "after the repair, extracted wires"

# Check antennas and the routed metal, then write the variant's routed database
check_antennas
set faults [eco_wiring_faults]
if {$faults != 0} {
  error "eco: the wiring check finds $faults faults in the routed metal"
}
write_db $::env(OUT)
puts "eco: wrote $::env(OUT)"
