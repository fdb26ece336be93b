# Clock balance and timing repair after the tree

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean of the rise arrivals at the given pins, early and late averaged
proc mean_arrival {pins corner clock} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock balance: no $clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return a Liberty table value of the partition's clock pin, read at the given input slew
proc view_latency {file type slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    error "clock balance: no $type in $file"
  }
  set block [string range $text $at [expr {$at + 2000}]]
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $block -> template values]} {
    error "clock balance: no table under $type in $file"
  }
  if {$template eq "scalar"} {
    return $values
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at [expr {$at + 300}]] -> indices]} {
    error "clock balance: no template $template in $file"
  }
  set indices [split $indices ,]
  set values [split $values ,]
  set value [lindex $values end]
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set high [lindex $indices $i]
    if {$slew <= $high} {
      set low [lindex $indices [expr {$i - 1}]]
      set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
      set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
      break
    }
  }
  return $value
}

# Add one delay buffer ahead of the given input pins, next to the first of them
proc delay_ahead {pins name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$first getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins $pins \
    -location [list [expr {double($x) / $dbu - 6.0}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  return [get_pins -of_objects [get_cells [get_name $buffer]] -filter "direction == input"]
}

set partition_pins [get_pins -of_objects [get_cells * -filter "ref_name == bp_partition"] -filter "name == clk"]
set sram_pins [get_pins -of_objects [get_cells * -filter "ref_name == $::env(TOP_SRAM)"] -filter "name == A_CLK"]
set slew [get_property [lindex $partition_pins 0] slew_max_rise]
puts "clock balance: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins, slew $slew ns at the partitions"
set partition_min [view_latency $::env(TOP_PARTITION_LIB_SLOW) min_clock_tree_path $slew]
set partition_max [view_latency $::env(TOP_PARTITION_LIB_SLOW) max_clock_tree_path $slew]
if {$partition_max <= 0.0} {
  error "clock balance: the partition view gives no clock latency, so it was written before the partition's tree"
}
set partition_latency [expr {($partition_min + $partition_max) / 2.0}]
puts [format "clock balance: partition registers %.3f to %.3f ns behind the pin, mean taken as %.3f ns" \
  $partition_min $partition_max $partition_latency]

# Delay the register tree, or the partition branches, until the top's registers meet the partitions' mean.
# The side to delay is chosen once, so that an overshoot ends the loop rather than delaying both sides.
set register_roots [get_pins -of_objects [get_nets clock_registers] -filter "direction == input"]
set branch_roots [get_pins {clock_half_north/A clock_half_south/A}]
set step $::env(TOP_CLOCK_BALANCE_STEP_NS)
set side 0
for {set stage 0} {$stage < $::env(TOP_CLOCK_BALANCE_STAGES)} {incr stage} {
  set partitions [expr {[mean_arrival $partition_pins slow clk] + $partition_latency}]
  set registers [mean_clock_arrival clk slow]
  set gap [expr {$partitions - $registers}]
  puts [format "clock balance: partitions %.3f ns, registers %.3f ns, gap %.3f ns" $partitions $registers $gap]
  if {$side == 0} {
    set side [expr {$gap > 0 ? 1 : -1}]
  }
  if {$side * $gap < $step} {
    break
  }
  if {$side > 0} {
    set register_roots [delay_ahead $register_roots clock_register_delay_$stage]
  } else {
    set branch_roots [delay_ahead $branch_roots clock_branch_delay_$stage]
  }
}

# Take each SRAM's internal clock delay from its Liberty, as the hold time of its first address pin
set internal_sum 0.0
foreach pin $sram_pins {
  set address [get_pins [get_name [$pin instance]]/A_ADDR\[0\]]
  with_output_to_variable text {report_checks -rise_to $address -path_delay min -scenes slow -digits 6}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
    error "clock balance: no hold check at [get_full_name $address]"
  }
  set internal_sum [expr {$internal_sum + $hold}]
}
set internal_delay [expr {$internal_sum / [llength $sram_pins]}]

# Delay the SRAM taps until they lead the registers by about that much. Each
# tap gets its own chain beside it, since the SRAMs stand 800 um apart.
set sram_roots [get_pins {clock_sram_*/A}]
for {set stage 0} {$stage < $::env(TOP_CLOCK_BALANCE_STAGES)} {incr stage} {
  set lead [expr {[mean_clock_arrival clk slow] - [mean_arrival $sram_pins slow clk]}]
  puts [format "clock balance: SRAM internal delay %.3f ns, lead %.3f ns" $internal_delay $lead]
  if {$lead < $internal_delay + $step} {
    break
  }
  set delayed {}
  set index 0
  foreach root $sram_roots {
    lappend delayed {*}[delay_ahead [list $root] clock_sram_delay_${stage}_$index]
    incr index
  }
  set sram_roots $delayed
}

# Delay the forwarded pix_clk, or the stations' tree, until pix_clk_out leaves at the stations' mean
set forward_roots [get_pins -of_objects [get_nets pix_clk_forward] -filter "direction == input"]
set station_roots [get_pins -of_objects [get_nets pix_clk_stations] -filter "direction == input"]
set forward_driver [get_pins -of_objects [get_nets pix_clk_out] -filter "direction == output"]
for {set stage 0} {$stage < $::env(TOP_CLOCK_BALANCE_STAGES)} {incr stage} {
  set stations [mean_clock_arrival pix_clk slow]
  set forwarded [mean_arrival $forward_driver slow pix_clk]
  set gap [expr {$stations - $forwarded}]
  puts [format "clock balance: pix_clk stations %.3f ns, pix_clk_out %.3f ns, gap %.3f ns" $stations $forwarded $gap]
  if {abs($gap) < $step} {
    break
  }
  if {$gap > 0} {
    set forward_roots [delay_ahead $forward_roots pix_clk_forward_delay_$stage]
  } else {
    set station_roots [delay_ahead $station_roots pix_clk_station_delay_$stage]
  }
}

# Keep the hand-built clock cells as they are, and pix_clk_out's port buffer
set hand_cells [get_cells {clock_trunk_* clock_root clock_half_* clock_branch_* clock_sram_* clock_register_*
  pix_clk_forward_* pix_clk_station_*}]
set_dont_touch [get_cells -of_objects $forward_driver]
set_dont_touch $hand_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $hand_cells -filter "direction == output"]]

# Report the arrivals at both corners
foreach corner {slow fast} {
  set partitions [expr {[mean_arrival $partition_pins $corner clk] + $partition_latency}]
  puts [format "clock balance: %s corner, partition pins %.3f ns, registers %.3f ns, SRAM pins %.3f ns" \
    $corner [mean_arrival $partition_pins $corner clk] [mean_clock_arrival clk $corner] \
    [mean_arrival $sram_pins $corner clk]]
}

# Read the constraints again, so that the port budgets follow the balanced tree
read_sdc $::env(TOP_SDC_FILE)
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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Repair setup, then hold
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN_NS)
set area_before [cell_area]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper -hold
set hold_area [expr {[cell_area] - $area_before}]
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts [format "cts repair: hold repair added %d cells, %.0f um2, %.2f%% of the cell area" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / [cell_area]}]]

# Legalize the tree and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
