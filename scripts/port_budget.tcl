# Port budget figures of the partition's pins

set session $::env(BUDGET_SESSION)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set table_file $::env(BUDGET_TABLE)
set partition $::env(BUDGET_PARTITION)
if {$session ni {partition flat model}} {
  error "port budget: BUDGET_SESSION must be partition, flat or model, not $session"
}
puts "port budget: $session session, $mode mode, $corner corner"

proc existing {path} {
  if {$path eq "" || ![file readable $path]} {
    error "port budget: missing file '$path'"
  }
  return $path
}

# Check every input before the first read
set libraries [lmap file $::env(BUDGET_LIBS) { existing $file }]
# The partition comes as its netlist, as its database in its own session, or
# as its timing view in the model session
if {$session eq "model"} {
  set partition_view [existing $::env(BUDGET_PARTITION_LIB)]
} elseif {[info exists ::env(BUDGET_PARTITION_DB)] && $session eq "partition"} {
  set partition_db [existing $::env(BUDGET_PARTITION_DB)]
} else {
  set partition_netlist [existing $::env(BUDGET_PARTITION_NETLIST)]
}
if {$session ne "model"} {
  set partition_spef [existing $::env(BUDGET_PARTITION_SPEF)]
}
if {$session eq "model"} {
  set top $::env(BUDGET_TOP)
  set top_netlist [existing $::env(BUDGET_TOP_NETLIST)]
  set top_spef [existing $::env(BUDGET_TOP_SPEF)]
  set sdc [existing $::env(BUDGET_TOP_SDC)]
  set written_sdc $::env(BUDGET_WRITE_SDC)
} elseif {$session eq "flat"} {
  set top $::env(BUDGET_TOP)
  set top_netlist [existing $::env(BUDGET_TOP_NETLIST)]
  set top_spef [existing $::env(BUDGET_TOP_SPEF)]
  set sdc [existing $::env(BUDGET_TOP_SDC)]
  set reference_name $::env(BUDGET_REFERENCE)
  if {$reference_name eq ""} {
    error "port budget: the flat session needs the partition's reference register"
  }
} else {
  set sdc [existing $::env(BUDGET_PARTITION_SDC)]
}

# Read the cells and netlists
foreach file $libraries {
  read_liberty $file
}
if {$session eq "model"} {
  read_liberty $partition_view
  read_verilog $top_netlist
  set design $top
} elseif {$session eq "flat"} {
  read_verilog $top_netlist
  read_verilog $partition_netlist
  set design $top
} elseif {[info exists partition_db]} {
  read_db $partition_db
  set design $partition
} else {
  read_verilog $partition_netlist
  set design $partition
}
if {![info exists partition_db] && ![link_design -no_black_boxes $design]} {
  error "port budget: $design does not link"
}

# Read the parasitics, and see that each file annotates drivers
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "port budget: no annotation count in the report of the parasitics"
  }
  return $count
}

proc read_parasitics {file args} {
  set before [unannotated]
  read_spef {*}$args $file
  set count [expr {$before - [unannotated]}]
  puts "port budget: $file $args annotates $count drivers"
  if {$count <= 0} {
    error "port budget: $file annotates no driver $args"
  }
}

if {$session eq "model"} {
  read_parasitics $top_spef
} elseif {$session eq "flat"} {
  read_parasitics $top_spef
  set instances [get_cells -quiet * -filter "ref_name == $partition"]
  if {![llength $instances]} {
    error "port budget: $top holds no instance of $partition"
  }
  foreach inst $instances {
    read_parasitics $partition_spef -path [get_full_name $inst]
  }
} else {
  read_parasitics $partition_spef
}

# Read the constraints of the mode behind the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  error "port budget: $sdc defines no clock clk"
}
set period [get_property $clock period]

# The model session writes the top's constraints as resolved, with each port
# budget's reference register. In the flat netlist the mean clock arrival
# would count the partitions' registers too, and give the top's ports other
# references than sign-off, which times the partition by its view.
if {$session eq "model"} {
  write_sdc $written_sdc.part
  file rename -force $written_sdc.part $written_sdc
  puts "port budget: wrote $written_sdc"
  exit
}

proc finite {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e29} {
    return none
  }
  return [format %.4f $value]
}

proc worst {values side} {
  set known [lsearch -all -inline -not $values none]
  if {![llength $known]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::$side {*}$known]]
}

# Clock arrival at a register's clock pin, early and late, from its rising edge
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port budget: no clock arrives at [get_full_name $pin]"
  }
  return [list $early $late]
}

set table [open $table_file.part w]
puts $table "# $session session of $partition, $mode mode, $corner corner, times in ns"
puts $table "period\t[format %.4f $period]"

if {$session eq "partition"} {
  # Find the register that the port budgets count from
  set words [at_mean_arrival clk]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "port budget: the budgets of $sdc count from no reference register"
  }
  set reference [lindex $words $at+1]
  lassign [clock_arrival $reference] early late
  puts "port budget: reference register [get_full_name $reference], clock at $early to $late ns"
  puts $table "reference\t[get_full_name $reference]\t$early\t$late"

  # Measure each port's worst path: the budget as the session applies it
  # (an input's arrival against the reference, an output's delay, or a path
  # delay's bound), and its slack
  set clock_ports [lmap source [get_property $clock sources] { get_full_name $source }]
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name port
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set row [list port $name $direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      if {![llength $ends]} {
        lappend row none none none
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[$end slack] * 1e9}]
      if {[$end is_path_delay]} {
        set kind bound
        set budget [expr {([$end data_required_time] + [$end margin]) * 1e9}]
      } elseif {$direction eq "input"} {
        set kind delay
        set arrival [worst [list [finite [get_property $port arrival_${side}_rise]] \
          [finite [get_property $port arrival_${side}_fall]]] $side]
        set budget [expr {$arrival - ($side eq "max" ? $late : $early)}]
      } else {
        set kind delay
        set budget [expr {$side eq "max" ? [$end margin] * 1e9 : -[$end margin] * 1e9}]
      }
      lappend row $kind [format %.4f $budget] [format %.4f $slack]
    }
    puts $table [join $row \t]
  }
} else {
  # Measure each instance's reference register and every data pin at its edge
  foreach inst $instances {
    set prefix [get_full_name $inst]
    set reference [sta::find_pin $prefix/$reference_name]
    if {$reference eq "" || $reference eq "NULL"} {
      error "port budget: no pin $prefix/$reference_name"
    }
    lassign [clock_arrival $reference] early late
    puts "port budget: $prefix reference clock at $early to $late ns"
    puts $table "reference\t$prefix\t$early\t$late"
    foreach pin [get_pins -of_objects $inst] {
      set name [get_full_name $pin]
      if {[string match */clk $name]} {
        continue
      }
      set row [list pin $name [get_property $pin direction]]
      foreach side {max min} {
        lappend row [worst [list [finite [get_property $pin arrival_${side}_rise]] \
          [finite [get_property $pin arrival_${side}_fall]]] $side]
        lappend row [finite [get_property $pin slack_$side]]
      }
      puts $table [join $row \t]
    }
  }
}
close $table
file rename -force $table_file.part $table_file
puts "port budget: wrote $table_file"
