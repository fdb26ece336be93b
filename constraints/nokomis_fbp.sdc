# nokomis_fbp timing constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "nokomis_fbp.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set apb_period 40.0
  set pix_period 40.0
} else {
  set clk_period 6.451
  set apb_period 20.0
  set pix_period 10.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]

# Forward pix_clk on its own port, so that pix_data_out counts from the clock that leaves beside it
create_generated_clock -name pix_clk_out -source [get_ports pix_clk] -divide_by 1 [get_ports pix_clk_out]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
if {$mode eq "shift"} {
  # Scan shift holds the shift enable at 1
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift holds test_mode at 1, which bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional use holds the shift enable at 0
  set_case_analysis 0 [get_ports scan_en]
  # Functional use holds test_mode at 0, so resets pass through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]
set pix_clock [at_mean_arrival pix_clk]
set pix_forwarded [at_mean_arrival pix_clk_out]

if {$mode eq "shift"} {
  set ingest_delay 10.0
  set stream_delay 10.0
  set apb_delay 10.0
  set pix_delay 10.0
  set core_delay 10.0
} else {
  set ingest_delay 2.9
  set stream_delay 2.6
  set apb_delay 10.0
  set pix_delay 4.5
  set core_delay 2.9
}

# clk: ingest stream
set ingest_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max $ingest_delay $ingest_inputs
set_input_delay {*}$core_clock -min 0.0 $ingest_inputs
set_output_delay {*}$core_clock -max $ingest_delay [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# clk: output stream
set_input_delay {*}$core_clock -max $stream_delay [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max $stream_delay $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# clk: interrupt
set_output_delay {*}$core_clock -max $core_delay [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# apb_clk: configuration
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# pix_clk: pixel bus
set_input_delay {*}$pix_clock -max $pix_delay [get_ports {pix_data_in[*]}]
set_input_delay {*}$pix_clock -min 0.0 [get_ports {pix_data_in[*]}]
set_output_delay {*}$pix_forwarded -max $pix_delay [get_ports {pix_data_out[*]}]
set_output_delay {*}$pix_forwarded -min 0.0 [get_ports {pix_data_out[*]}]

# Scan chains by clock
# Chains 0 to 21 shift on clk, chain 22 on apb_clk and chain 23 on pix_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $core_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $core_delay [get_ports {scan_in[22]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$apb_clock -max $core_delay [get_ports {scan_out[22]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[22]}]
set_input_delay {*}$pix_clock -max $core_delay [get_ports {scan_in[23]}]
set_input_delay {*}$pix_clock -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$pix_clock -max $core_delay [get_ports {scan_out[23]}]
set_output_delay {*}$pix_clock -min 0.0 [get_ports {scan_out[23]}]

# Asynchronous resets
# rst_n is asserted at any time and released through synchronizers, so only its wire is bounded
set_max_delay 6.451 -from [get_ports rst_n]
# rst_n has no hold requirement against clk
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n is asserted at any time and released through a synchronizer, so only its wire is bounded
set_max_delay 20.0 -from [get_ports apb_rst_n]
# apb_rst_n has no hold requirement against apb_clk
set_false_path -hold -from [get_ports apb_rst_n]
# pix_rst_n is asserted at any time and released through a synchronizer, so only its wire is bounded
set_max_delay 10.0 -from [get_ports pix_rst_n]
# pix_rst_n has no hold requirement against pix_clk
set_false_path -hold -from [get_ports pix_rst_n]

# APB bridge
# The request and the APB reset state cross into clk through two-flop synchronizers, and the held access is
# copied only once the synchronized request qualifies it, so the crossing is bounded to one core period
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The apb_clk to clk crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge, the core reset state and the core half's report of the APB reset cross into apb_clk
# through two-flop synchronizers, and the response is read only once the synchronized acknowledge
# qualifies it, so the crossing is bounded to one core period
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clk to apb_clk crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
