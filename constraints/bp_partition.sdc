# bp_partition constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "bp_partition.sdc: unknown mode $mode"
}

# Timing views are written without the port drivers, which would otherwise be
# counted into every arc of the view.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# Core clock
if {$mode eq "func"} {
  set period 6.451
} else {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
set test_value [expr {$mode eq "shift"}]
# Scan enable is held at 1 in shift and at 0 in functional use.
set_case_analysis $test_value [get_ports scan_en]
# test_mode bypasses the reset synchronizer in shift and is 0 in functional use.
set_case_analysis $test_value [get_ports test_mode]

# Port environment
if {!$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Footprint, geometry and control inputs
set functional_inputs [get_ports {fp_* geo_* ctl_start ctl_first ctl_pitch* ctl_rows* ctl_drain drain_credit}]
set_input_delay {*}$outside -max 4.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

# Drain data outputs
# The top's FIFO write path behind drain_data takes up to 4.0 ns of the period.
set drain_outputs [get_ports {drain_last drain_data*}]
set_output_delay {*}$outside -max 4.3 $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs

# Status outputs
# ctl_busy feeds the top's issue cycle counter, up to 4.5 ns of the period.
set status_outputs [get_ports {ctl_taken ctl_released ctl_busy}]
set_output_delay {*}$outside -max 4.8 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Drain handshake output
# drain_valid feeds the top's FIFO write and credit logic, up to 5.1 ns of the period.
set_output_delay {*}$outside -max 5.2 [get_ports drain_valid]
set_output_delay {*}$outside -min 0.0 [get_ports drain_valid]

# Scan chains
# The top's chain wiring from its west-edge scan ports takes up to 4.8 ns
# (scan_in) and 4.5 ns (scan_out) in functional use, and 1.9 ns beyond the
# top's own 10.0 ns scan budget in shift.
if {$mode eq "func"} {
  set scan_in_budget 5.0
  set scan_out_budget 4.7
} else {
  set scan_in_budget 13.0
  set scan_out_budget 13.0
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
if {$mode eq "func"} {
  set reset_bound 4.0
} else {
  set reset_bound 10.0
}
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so only its delay from the port is bounded. In shift
# test_mode passes it straight to every register.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# The release is synchronized, so the hold check from the port is void.
set_false_path -hold -from [get_ports rst_n]
