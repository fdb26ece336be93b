# Timing repair after the clock tree

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)

# Hang the SRAMs on their early tap
source [file join [file dirname [info script]] clock_tap.tcl]
set tap_cells [get_cells {sram_tap_* register_delay*}]
set_dont_touch $tap_cells
set_dont_touch [get_nets -of_objects $tap_cells]

# Read the constraints again, so that the port budgets follow the final tree
read_sdc $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en free, so that hold is repaired on the chain links too.
unset_case_analysis [get_ports scan_en]

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing_helper -setup
set before_hold [cell_area]
set cells_before [llength [[ord::get_db_block] getInsts]]
# Hold is repaired in two passes. The functional paths get the full margin
# first, with the scan data pins left out; the scan links, which join
# neighbouring flops on one leaf of the tree and only shift patterns, then get
# a margin of their own. With one margin of 0.2 ns for both, 5,676 endpoints
# fell within it, nearly all at scan data pins, and hold cells took 6.3% of
# the cell area.
set scan_data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"]
puts "cts repair: [llength $scan_data_pins] scan data pins get the scan links' hold margin"
set_false_path -hold -to $scan_data_pins
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_data_pins
set functional_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $functional_margin
set hold_area [expr {[cell_area] - $before_hold}]
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts [format "cts repair: hold repair added %d cells, %.0f um2, %.2f%% of the cell area" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / [cell_area]}]]

# Legalize the tap and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
