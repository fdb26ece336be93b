# Core clock insertion delay and skew

set corner $::env(FIGURES_CORNER)
set design $::env(FIGURES_DESIGN)
set clock_name $::env(FIGURES_CLOCK)
set label "$design $corner"
set failures 0

proc result {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::label: $text"
  if {!$passed} {
    incr ::failures
  }
}

# Stop on an input that cannot be used, since no figure can be trusted then
proc refuse {text} {
  puts "FAIL $::label: $text"
  exit 1
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Check the inputs
set netlists $::env(FIGURES_NETLISTS)
set sdc $::env(FIGURES_SDC)
set spef $::env(FIGURES_SPEF)
set block_cell [env_list FIGURES_BLOCK_CELL]
set block_spef [env_list FIGURES_BLOCK_SPEF]
foreach file [concat $netlists [list $sdc $spef] $block_spef] {
  if {![file readable $file]} {
    refuse "cannot read $file"
  }
}
if {$block_cell ne "" && $block_spef eq ""} {
  refuse "no parasitics given for the $block_cell instances"
}

# A SPEF older than its layout belongs to an earlier route
foreach {parasitics layout} [list $spef [env_list FIGURES_LAYOUT] $block_spef [env_list FIGURES_BLOCK_LAYOUT]] {
  if {$layout eq "" || $parasitics eq ""} {
    continue
  }
  if {![file readable $layout]} {
    refuse "cannot read $layout"
  }
  if {[file mtime $parasitics] < [file mtime $layout]} {
    refuse "$parasitics is older than $layout, so it belongs to an earlier route"
  }
}

# Load one corner only, so that no latency mixes corners
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(FIGURES_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design $design} message]} {
  refuse "the netlist does not link ($message)"
}
puts "clock figures: $label, [llength [get_cells -hier *]] instances from [llength $netlists] netlists"

# Read the constraints without derates, so that early and late arrivals agree
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Read the wires of the level and of each block instance beneath it
read_spef $spef
set blocks {}
if {$block_cell ne ""} {
  set blocks [lsort [lmap cell [get_cells * -filter "ref_name == $block_cell"] {get_full_name $cell}]]
  if {[llength $blocks] == 0} {
    refuse "no instance of $block_cell in $design"
  }
  foreach block $blocks {
    read_spef -path $block $block_spef
  }
  puts "clock figures: read $block_spef under [join $blocks {, }]"
}

# Every driver with a load must have parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  if {$section eq ""} {
    refuse "unparsed line in the annotation report: $line"
  }
  set net [[get_pins $pin_name] net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -of_objects $net -filter "direction == output"]]}]
  if {$loads > 0} {
    lappend missing "$pin_name ($section)"
  }
}
if {[llength $missing] > 0} {
  refuse "[llength $missing] drivers with loads lack parasitics, first [lrange $missing 0 4]"
}
puts "clock figures: every driver with a load has parasitics"

# Take the rising arrival at a clock pin
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    refuse "no $::clock_name arrival at [get_full_name $pin]"
  }
  return $late
}

# Split the sinks into flops and SRAM clock pins, each under its block
set clock [get_clocks $clock_name]
set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set flops {}
set srams {}
foreach pin $sinks {
  set cell [$pin instance]
  set owner ""
  foreach block $blocks {
    if {[string first $block/ [get_full_name $cell]] == 0} {
      set owner $block
    }
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend srams [list $pin $owner]
  } else {
    lappend flops [list $pin $owner]
  }
}
puts "clock figures: [llength $flops] flops and [llength $srams] SRAM clock pins on $clock_name"
if {[llength $flops] == 0} {
  refuse "no flop on $clock_name"
}

# Count each flop at its pin arrival
set insertion {}
set sampling {}
foreach entry $flops {
  lassign $entry pin owner
  set time [arrival $pin]
  lappend insertion $time
  dict lappend sampling $owner $time
}
set flop_high [tcl::mathfunc::max {*}$insertion]
set flop_low [tcl::mathfunc::min {*}$insertion]
puts [format "clock figures: flops from %.3f to %.3f ns" $flop_low $flop_high]

# Count each SRAM at its pin arrival plus its internal delay. The internal
# delay follows the clock tap's rule: the library hold time of the port's
# first address pin for a rising input, here at this corner and per port.
foreach entry $srams {
  lassign $entry pin owner
  set time [arrival $pin]
  set cell_name [get_full_name [$pin instance]]
  set port [string index [get_name $pin] 0]
  set address [get_pins $cell_name/${port}_ADDR\[0\]]
  with_output_to_variable text {report_checks -rise_to $address -path_delay min -digits 6}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> internal]} {
    refuse "no hold check at $cell_name/${port}_ADDR\[0\]"
  }
  lappend insertion $time
  dict lappend sampling $owner [expr {$time + $internal}]
  puts [format "clock figures: %s pin %.3f ns, internal %.3f ns, samples at %.3f ns" \
    [get_full_name $pin] $time $internal [expr {$time + $internal}]]
}

# Check insertion delay and skew against the limits
set largest [tcl::mathfunc::max {*}$insertion]
result [expr {$largest <= $::env(FIGURES_MAX_INSERTION)}] \
  [format "insertion delay %.3f ns, limit %.1f ns" $largest $::env(FIGURES_MAX_INSERTION)]

set everything [concat {*}[dict values $sampling]]
set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
result [expr {$skew <= $::env(FIGURES_MAX_SKEW)}] \
  [format "skew across %s %.3f ns (%.3f to %.3f ns), limit %.1f ns" $design $skew \
    [tcl::mathfunc::min {*}$everything] [tcl::mathfunc::max {*}$everything] $::env(FIGURES_MAX_SKEW)]

foreach block $blocks {
  if {![dict exists $sampling $block]} {
    refuse "no $clock_name sink inside $block"
  }
  set times [dict get $sampling $block]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  result [expr {$skew <= $::env(FIGURES_MAX_BLOCK_SKEW)}] \
    [format "skew inside %s %.3f ns (%.3f to %.3f ns, %d sinks), limit %.1f ns" $block $skew \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $::env(FIGURES_MAX_BLOCK_SKEW)]
}
if {[llength $blocks] > 0 && [dict exists $sampling ""]} {
  set times [dict get $sampling ""]
  puts [format "clock figures: the top's own sinks from %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

exit [expr {$failures > 0}]
