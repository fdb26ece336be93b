# Early SRAM clock tap

source [file join [file dirname [info script]] column.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]

proc tap_cell {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Return the mean of the rise arrivals at the given pins, early and late
# averaged, at one corner
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] == 0} {
      error "clock tap: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Group the SRAM clock pins by the logic band that their macros face
set bands {}
foreach pair $::column_pairs {
  set pins {}
  foreach name $pair {
    set inst [column_macro $block $name]
    foreach entry $::sram_clock_pins {
      lassign $entry inst_name pin_name
      if {$inst_name eq [$inst getName]} {
        lappend pins [$inst findITerm $pin_name]
      }
    }
  }
  lappend bands $pins
}
set grouped [llength [concat {*}$bands]]
if {$grouped != [llength $::sram_clock_pins]} {
  error "clock tap: $grouped of [llength $::sram_clock_pins] SRAM clock pins lie in a band"
}

# Place a root tap beside the clock port and a trunk tap in the middle band,
# east of the macro column. The macros block the lower metals and carry the
# grid's straps above, so a trunk inside the column reached the outer bands
# only by detours: one routed trunk net was 4.9 mm long and its outer leaves
# came 0.57 ns after the middle one. From east of the column, each band's wire
# runs north or south through logic rows and then west along its own band.
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMin] - round(20 * $dbu)}]
set port_y [$port_box yMin]
set root [tap_cell sram_tap_root $tap_master $clock_net $port_x $port_y]

set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set middle [lindex $bands [expr {[llength $bands] / 2}]]
set trunk_y 0
foreach iterm $middle {
  lassign [$iterm getAvgXY] found x y
  incr trunk_y $y
}
set trunk_x [expr {$column_east + round(($::column_halo_um + 20) * $dbu)}]
set trunk_y [expr {$trunk_y / [llength $middle]}]
set trunk [tap_cell sram_tap_trunk $tap_master $root $trunk_x $trunk_y]

# Drive each band's clock pins from a leaf tap at their centre
set index 0
foreach pins $bands {
  set leaf_x 0
  set leaf_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr leaf_x $x
    incr leaf_y $y
  }
  set leaf_x [expr {$leaf_x / [llength $pins]}]
  set leaf_y [expr {$leaf_y / [llength $pins]}]
  set leaf [tap_cell sram_tap_band$index $tap_master $trunk $leaf_x $leaf_y]
  foreach iterm $pins {
    $iterm connect $leaf
  }
  puts "clock tap: band $index, [llength $pins] SRAM clock pins on [$leaf getName]"
  incr index
}

# Take each SRAM's internal clock delay from its Liberty, as the hold time of
# its first address pin for a rising input at the slow corner and the slews
# here. The array samples its inputs that long after the clock pin.
estimate_parasitics -placement
set sram_pins [lmap entry $::sram_clock_pins {get_pins [join $entry /]}]
set internal_sum 0.0
foreach pin $sram_pins {
  set address [get_pins [get_name [$pin instance]]/[string index [get_name $pin] 0]_ADDR\[0\]]
  with_output_to_variable text {report_checks -rise_to $address -path_delay min -scenes slow -digits 6}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
    error "clock tap: no hold check at [get_full_name $address]"
  }
  set internal_sum [expr {$internal_sum + $hold}]
}
set internal_delay [expr {$internal_sum / [llength $sram_pins]}]
puts [format "clock tap: SRAM internal delay %.3f ns" $internal_delay]

# Delay the register tree behind the port, one buffer at a time, until the
# SRAMs lead the registers by their internal delay at the slow corner. The
# tap cannot be made much earlier, because its root drives 1 mm of wire to
# the macro column.
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_tap_root"} {
    lappend tree_roots [get_pins [$iterm getName]]
  }
}
set delay_master sg13g2_buf_4
set delay_x [expr {double($port_x) / $dbu - 10.0}]
set delay_y [expr {double($port_y) / $dbu}]
for {set stage 0} {$stage < 6} {incr stage} {
  set lead [expr {[mean_clock_arrival clk slow] - [mean_arrival $sram_pins slow]}]
  if {$lead >= $internal_delay} {
    break
  }
  set buffer [insert_buffer -buffer_cell $delay_master -load_pins $tree_roots \
    -location [list $delay_x $delay_y] -buffer_name register_delay -net_name register_clock]
  puts "clock tap: inserted $buffer"
  set tree_roots [get_pins -of_objects [get_cells [get_name $buffer]] -filter "direction == input"]
  estimate_parasitics -placement
}
puts "clock tap: $stage delay buffers ahead of the register tree"

# Delay the tap instead where it leads by more than a small step, because
# skew counts each SRAM at its pin arrival plus its internal delay. Each
# buffer stands beside the trunk tap and drives its input alone.
set tap_roots [get_pins sram_tap_trunk/A]
set trunk_box [[$block findInst sram_tap_trunk] getBBox]
set tap_delay_x [expr {double([$trunk_box xMin]) / $dbu - 5.0}]
set tap_delay_y [expr {double([$trunk_box yMin]) / $dbu}]
for {set tap_stage 0} {$tap_stage < 4} {incr tap_stage} {
  set lead [expr {[mean_clock_arrival clk slow] - [mean_arrival $sram_pins slow]}]
  if {$lead <= $internal_delay + 0.1} {
    break
  }
  set buffer [insert_buffer -buffer_cell $delay_master -load_pins $tap_roots \
    -location [list $tap_delay_x $tap_delay_y] -buffer_name sram_tap_delay -net_name sram_tap_clock]
  puts "clock tap: inserted $buffer"
  set tap_roots [get_pins -of_objects [get_cells [get_name $buffer]] -filter "direction == input"]
  estimate_parasitics -placement
}
puts "clock tap: $tap_stage delay buffers ahead of the SRAM tap"

# Report the lead at both corners
foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  set srams [mean_arrival $sram_pins $corner]
  puts [format "clock tap: %s corner, registers %.3f ns, SRAM pins %.3f ns, ahead by %.3f ns" \
    $corner $registers $srams [expr {$registers - $srams}]]
}
