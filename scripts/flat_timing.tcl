# Flat and model timing of one corner

set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
if {$view ni {flat model}} {
  error "flat timing: FLAT_VIEW must be flat or model, not $view"
}
puts "flat timing: $view view of $top at the $corner corner"

proc existing {path} {
  if {$path eq "" || ![file readable $path]} {
    error "flat timing: missing file '$path'"
  }
  return $path
}

# Check every input before the first read
set libraries [lmap file $::env(FLAT_LIBS) { existing $file }]
set top_netlist [existing $::env(FLAT_TOP_NETLIST)]
set top_spef [existing $::env(FLAT_TOP_SPEF)]
set sdc [existing $::env(FLAT_SDC)]
if {$view eq "flat"} {
  set partition_netlist [existing $::env(FLAT_PARTITION_NETLIST)]
  set partition_spef [existing $::env(FLAT_PARTITION_SPEF)]
} else {
  set partition_view [existing $::env(FLAT_PARTITION_LIB)]
}

# Read the cells of this corner, and the partition as a module or as its view
foreach file $libraries {
  read_liberty $file
}
read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $partition_netlist
} else {
  read_liberty $partition_view
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, a cell is in no Liberty file or netlist"
}

# Find the partition's instances
set instances [get_cells -quiet * -filter "ref_name == $partition"]
if {![llength $instances]} {
  error "flat timing: $top holds no instance of $partition"
}
foreach inst $instances {
  set hierarchical [get_property $inst is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    error "flat timing: [get_full_name $inst] is [expr {$hierarchical ? {a module} : {a Liberty cell}}] in the $view view"
  }
}
puts "flat timing: [llength $instances] instances of $partition: [lmap inst $instances { get_full_name $inst }]"

# Read the parasitics, and see that each file annotates drivers
proc unannotated {{list 0}} {
  if {$list} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  } else {
    with_output_to_variable text { report_parasitic_annotation }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> none]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat timing: no annotation count in the report of the parasitics"
  }
  if {!$list} {
    return [list $none $partial]
  }
  return [lmap line [lrange [split $text \n] 1 $none] { string trim $line }]
}

proc read_parasitics {file args} {
  lassign [unannotated] before
  read_spef {*}$args $file
  lassign [unannotated] after
  set count [expr {$before - $after}]
  puts "flat timing: $file $args annotates $count drivers, $after left without parasitics"
  if {$count <= 0} {
    error "flat timing: $file annotates no driver $args, so it was not read or belongs to another netlist"
  }
}

read_parasitics $top_spef
if {$view eq "flat"} {
  foreach inst $instances {
    read_parasitics $partition_spef -path [get_full_name $inst]
  }
}

# Allow only drivers without a load, such as spare tie cells and unused
# SRAM outputs, to stay without parasitics
lassign [unannotated] none partial
if {$partial} {
  error "flat timing: $partial drivers have parasitics on part of their net only"
}
set loaded {}
foreach name [unannotated 1] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "flat timing: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[get_property [$pins next] direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
puts "flat timing: $none drivers without parasitics, [llength $loaded] of them with a load"
if {[llength $loaded]} {
  error "flat timing: [llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 4]"
}

# Read the functional constraints behind the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
  error "flat timing: $sdc defines no clock"
}
set_propagated_clock [all_clocks]

# The model session writes its constraints as resolved, port budgets with
# their reference registers included, and the flat session reads them: the
# helper that the constraints use counts the partitions' registers into the
# mean clock arrival when they are in the netlist, and would give the flat
# session other port budgets than the sign-off's, which sees the views.
if {[info exists ::env(FLAT_WRITE_SDC)] && $::env(FLAT_WRITE_SDC) ne ""} {
  write_sdc $::env(FLAT_WRITE_SDC)
  puts "flat timing: wrote the resolved constraints to $::env(FLAT_WRITE_SDC)"
}

# Record the mean register clock arrival, from which the port budgets count
# in the constraints as written, with the sign-off helper that they use
if {![llength [info commands mean_clock_arrival]]} {
  source /opt/signoff/sdc.tcl
}
set means {}
foreach clock [all_clocks] {
  dict set means mean_[get_name $clock] [mean_clock_arrival [get_name $clock]]
  puts [format "flat timing: mean register clock arrival of %s %.3f ns" [get_name $clock] \
    [dict get $means mean_[get_name $clock]]]
}

# Time the whole design
set figures [dict create \
  setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]]
dict for {name value} $figures {
  if {$value > 1e29 || $value < -1e29} {
    error "flat timing: $name has no constrained path, so the design is timed by unconstrained paths only"
  }
  puts [format "flat timing: %s %.3f ns" $name $value]
}
set paths $out/${view}_$corner.paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $paths
puts "flat timing: worst paths in $paths"

# Measure every boundary pin. A pin counts as a clock pin where a clock
# drives its net from outside.
proc clock_driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other direction] eq "output" && [sta::is_clock $other]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

proc finite {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e29} {
    return none
  }
  return [format %.4f $value]
}

# A path delay (set_max_delay, set_min_delay) also ends at a pin where the
# path can go no further: the input of an antenna diode, or a multiplexer
# input that case analysis deselects, such as the reset synchronizer's
# bypass input while test_mode is 0. No check stands at such a pin, and the
# partition's view, which has no inner pins, can't show it, so it is left
# out of the comparison and listed in the table instead.
proc dead_end {end} {
  if {![$end is_path_delay]} {
    return 0
  }
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    return 0
  }
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    error "flat timing: path end [get_full_name $pin] has no Liberty port"
  }
  foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
    if {[[$arcs to] name] eq [$port name]} {
      return 0
    }
  }
  return 1
}

# Give the pin's slack with the start and end of the worst path through it
# that ends at a check or a port. The worst path of all must have the pin's
# slack; where that one is a dead end, the next ends are searched.
set ::dead_ends {}
set ::through_count 200
proc worst_through {pin side} {
  set slack [finite [get_property $pin slack_$side]]
  if {$slack eq "none"} {
    return {none - -}
  }
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "flat timing: [get_full_name $pin] has $side slack $slack ns, but no path through it"
  }
  set worst [lindex $ends 0]
  foreach other $ends {
    if {[$other slack] < [$worst slack]} {
      set worst $other
    }
  }
  set through [expr {[$worst slack] * 1e9}]
  if {abs($through - $slack) > 0.001} {
    error "flat timing: [get_full_name $pin] has $side slack $slack ns, but its worst path [format %.4f $through] ns"
  }
  if {![dead_end $worst]} {
    set path [$worst path]
    return [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count $::through_count \
    -endpoint_path_count 1]
  set kept {}
  foreach end $ends {
    if {[dead_end $end]} {
      lappend ::dead_ends [list [get_full_name $pin] $side [get_full_name [$end pin]] \
        [format %.4f [expr {[$end slack] * 1e9}]]]
    } else {
      lappend kept $end
    }
  }
  if {[llength $ends] >= $::through_count} {
    error "flat timing: [get_full_name $pin] has $::through_count or more $side path ends, some of which lead nowhere, so its worst check is not known"
  }
  if {![llength $kept]} {
    return {none - -}
  }
  set end [lindex $kept 0]
  foreach other $kept {
    if {[$other slack] < [$end slack]} {
      set end $other
    }
  }
  set path [$end path]
  return [list [format %.4f [expr {[$end slack] * 1e9}]] [get_full_name [[$path start_path] pin]] \
    [get_full_name [$path pin]]]
}

set sinks {}
if {$view eq "flat"} {
  foreach pin [all_registers -clock_pins] {
    dict lappend sinks [get_full_name [$pin instance]] $pin
  }
}

# Write the table under a temporary name, so that a session that stops
# leaves no table that make would take as up to date
set table_file $out/${view}_$corner.tsv
set table [open $table_file.part w]
puts $table "# $view view of $top at the $corner corner, times in ns"
dict for {name value} $figures {
  puts $table "figure\t$name\t[format %.4f $value]"
}
dict for {name value} $means {
  puts $table "figure\t$name\t[format %.4f $value]"
}
puts $table "figure\tinstances\t[llength $instances]"
set pin_count 0
foreach inst $instances {
  set prefix [get_full_name $inst]/
  set clock_pins {}
  foreach pin [get_pins -of_objects $inst] {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    set direction [get_property $pin direction]
    if {[clock_driven $pin]} {
      lappend clock_pins $pin
      puts $table [join [list clock $prefix$name \
        [finite [get_property $pin arrival_min_rise]] [finite [get_property $pin arrival_max_rise]] \
        [finite [get_property $pin slew_min_rise]] [finite [get_property $pin slew_max_rise]]] \t]
      continue
    }
    set row [list pin $prefix$name $direction]
    foreach side {max min} {
      lappend row {*}[worst_through $pin $side]
    }
    puts $table [join $row \t]
    incr pin_count
  }

  # Measure the clock at the registers and SRAM clock pins inside the module
  if {$view eq "flat"} {
    if {[llength $clock_pins] != 1} {
      error "flat timing: $prefix has [llength $clock_pins] clock pins, and only one is measured"
    }
    set early {}
    set late {}
    set kinds {}
    dict for {cell pins} $sinks {
      if {![string match $prefix* $cell]} {
        continue
      }
      foreach pin $pins {
        set first [finite [get_property $pin arrival_min_rise]]
        set last [finite [get_property $pin arrival_max_rise]]
        if {"none" in [list $first $last]} {
          error "flat timing: no clock arrives at [get_full_name $pin]"
        }
        lappend early $first
        lappend late $last
        dict incr kinds [expr {[get_property [$pin instance] is_memory] ? "memory" : "register"}]
      }
    }
    if {![llength $early]} {
      error "flat timing: no register or SRAM clock pin inside $prefix"
    }
    puts $table [join [list sinks $prefix[get_name [lindex $clock_pins 0]] \
      [format %.4f [tcl::mathfunc::min {*}$early]] [format %.4f [tcl::mathfunc::max {*}$late]] \
      [dict get $kinds register] [expr {[dict exists $kinds memory] ? [dict get $kinds memory] : 0}]] \t]
  }
}
foreach dead $::dead_ends {
  puts $table [join [list deadend {*}$dead] \t]
}
close $table
file rename -force $table_file.part $table_file
puts "flat timing: [llength $::dead_ends] path delay ends that lead nowhere left out"
puts "flat timing: $pin_count data pins and their slack in $table_file"
