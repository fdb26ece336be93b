# Timing ECO on a routed layout, for the partition and the top alike
#
# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum wire resistance and capacitance, about 11% either side of the
# nominal rules that the flow extracts with, so slack that the flow reads as
# met can miss at sign-off. This stage takes the routed database with its fill
# cells out, repairs setup and hold on extracted wires with margins that cover
# that gap, routes the changes, and lays the fill cells again. It writes the
# variant's 5_route.odb, from which the flow's own finishing steps make the
# final database, reports and GDS.
#
# Environment: ODB (the routed database), OUT, REPORT_DIR, ECO_SDC,
# ECO_REPAIR_LIMITS (the flow's own repair targets, optional),
# ECO_SLOW_LIBS and ECO_FAST_LIBS, ECO_KEEP_CELLS (cells and their nets that
# stay as built, may be empty), ECO_SETUP_MARGIN, ECO_HOLD_MARGIN,
# ECO_SCAN_HOLD_MARGIN and FILL_CELLS.

set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules

# Both corners, as the flow repairs them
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
# The flow's own repair targets, if the level has any
if {[info exists ::env(ECO_REPAIR_LIMITS)] && $::env(ECO_REPAIR_LIMITS) ne ""} {
  read_sdc $::env(ECO_REPAIR_LIMITS)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Scan enable stays free, so that the scan links keep their hold checks.
unset_case_analysis [get_ports scan_en]

# Cells built by hand, such as the SRAM tap, stay as they are.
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

# Repair on extracted wires, route the changes, and extract again. The clock
# trees stay as built (-skip_last_gasp). The scan links keep a hold margin of
# their own, as after the tree: the first repair leaves the scan data pins out
# of hold, the second takes them on at their margin.
proc repair_rounds {setup_margin hold_margin} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap -skip_last_gasp -verbose} \
    -hold_args {-verbose} \
    -route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORT_DIR)/5_4_eco_drc.rpt]
}
set scan_data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"]
set_false_path -hold -to $scan_data_pins
repair_rounds $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_data_pins
repair_rounds $::env(ECO_SETUP_MARGIN) $::env(ECO_SCAN_HOLD_MARGIN)

# Fill the rows again, as the flow's fill step does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
timing_summary "after the repair, extracted wires"

check_antennas
set faults [check_wiring]
if {$faults != 0} {
  error "eco: check_wiring finds $faults faults in the routed wires"
}
write_db $::env(OUT)
puts "eco: wrote $::env(OUT)"
