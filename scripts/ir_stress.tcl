# Uniform-activity IR stress probe

set out $::env(STRESS_OUT)
set activity $::env(STRESS_ACTIVITY)
set volts $::env(STRESS_VOLTS)
file mkdir $out

# Read the layout and its views
foreach lib $::env(STRESS_LIBS) {
  read_liberty $lib
}
read_db $::env(STRESS_ODB)

# Read the constraints without the library names of their driving cells,
# which name a corner other than the one read here
set handle [open $::env(STRESS_SDC)]
set constraints [regsub -all -- {-library\s+\S+} [read $handle] ""]
close $handle
set handle [open $out/stress.sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $out/stress.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "ir stress: [$block getName] from $::env(STRESS_ODB)"

# Load the parasitics
if {$::env(STRESS_SPEF) ne ""} {
  read_spef $::env(STRESS_SPEF)
  puts "ir stress: parasitics of $::env(STRESS_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "ir stress: parasitics estimated from the placement"
}

# Set one activity on every input and compute power
set_power_activity -input -activity $activity
puts "ir stress: input activity $activity per period of the fastest clock"
report_power -digits 4 > $out/power.rpt

# Give each instance its power. A block whose view has no power draws what
# STRESS_BLOCK_MW gives its master. Antenna diodes can read a small negative
# internal power, which is taken as zero, as sign-off does.
set block_power [dict create {*}$::env(STRESS_BLOCK_MW)]
set scene [sta::cmd_scene]
set total 0.0
set blocks 0
set table [open $out/instances.tsv w]
puts $table "instance\tcell\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set watts [expr {[dict get $block_power $master] * 1e-3}]
    incr blocks
  } else {
    set watts [lindex [sta::instance_power $inst $scene] 3]
  }
  if {$watts < 0} {
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$db_inst getName] -power $watts
  set total [expr {$total + $watts}]
  puts $table "[$db_inst getName]\t$master\t$watts"
}
close $table
puts [format "ir stress: %.2f mW in all, %d blocks at their given power" [expr {$total * 1e3}] $blocks]

# Use the kit's resistances, from the technology LEF
proc kit_resistance {lef} {
  set ohms {}
  set layer ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    }
  }
  close $file
  return $ohms
}

set ohms [kit_resistance $::env(STRESS_TECH_LEF)]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ne "ROUTING" && $type ne "CUT"} continue
  if {![dict exists $ohms [$layer getName]]} {
    error "ir stress: the technology LEF gives no resistance for [$layer getName]"
  }
  $layer setResistance [dict get $ohms [$layer getName]]
}
puts "ir stress: kit resistances [join [dict values [dict map {name value} $ohms {list $name $value}]] {, }]"

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Collect the feed of a net. STRESS_FEED names the layer whose straps feed
# it, or is "pins" for a block, which is fed at its pins on their highest layer.
proc feed_boxes {net feed} {
  set boxes {}
  if {$feed eq "pins"} {
    set top -1
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > $top} {
            set top $level
            set boxes {}
          }
          if {$level == $top} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  } else {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $feed} continue
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "ir stress: [$net getName] has no feed on $feed"
  }
  return $boxes
}

# Make the feed the net's only pins. The solver feeds a net over every pin
# it has, so the old pins are kept as plain wires.
proc set_feed {block net boxes} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net stress_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
}

# Read the worst and mean drop of a voltage file
proc voltage_figures {file volts ground} {
  set handle [open $file]
  gets $handle
  set worst -1.0
  set sum 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$ground ? $voltage : $volts - $voltage}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields end-3 end-1]
      set who [lrange $fields 0 1]
    }
  }
  close $handle
  return [list $worst [expr {$sum / $count}] $where $who $count]
}

# Read the largest current of each layer from a current file
proc layer_currents {file} {
  set handle [open $file]
  gets $handle
  set worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set current [expr {abs($current)}]
    set key [expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}]
    if {![dict exists $worst $key] || $current > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $current $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $worst
}

# Solve each net
set summary [open $out/stress.tsv w]
puts $summary "net\tpower_mw\tworst_drop_mv\tworst_drop_pct\tmean_pin_drop_mv\tmean_pin_drop_pct\tworst_layer\tworst_x_um\tworst_y_um\tworst_pin\tmetal1_ma\tmetal1_from_um\tmetal1_to_um"
set layers [open $out/layer_currents.tsv w]
puts $layers "net\tlayer\tcurrent_ma\tfrom_um\tto_um"
foreach name $::env(STRESS_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ir stress: no net $name"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set boxes [feed_boxes $net $::env(STRESS_FEED)]
  set_feed $block $net $boxes
  puts "ir stress: $name fed at [llength $boxes] shapes on [[lindex $boxes 0 0] getName]"

  tee -variable report [list analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv]
  if {![regexp {Worstcase IR drop:\s*(\S+)} $report -> tool_worst]} {
    error "ir stress: no drop in the solver's report of $name"
  }

  lassign [voltage_figures $out/$name.voltage.csv $volts $ground] worst mean where who count
  if {$tool_worst > 1.01 * $worst} {
    puts [format "ir stress: %s worst node %.2f mV lies off the instance pins, whose worst is %.3f mV" \
      $name [expr {$tool_worst * 1e3}] [expr {$worst * 1e3}]]
  }
  set currents [layer_currents $out/$name.current.csv]
  if {![dict exists $currents Metal1]} {
    error "ir stress: no Metal1 segment in $out/$name.current.csv"
  }
  lassign [dict get $currents Metal1] metal1 x0 y0 x1 y1
  puts $summary [join [list $name [format %.3f [expr {$total * 1e3}]] \
    [format %.3f [expr {$worst * 1e3}]] [format %.3f [expr {100.0 * $worst / $volts}]] \
    [format %.3f [expr {$mean * 1e3}]] [format %.3f [expr {100.0 * $mean / $volts}]] \
    {*}$where [join $who /] [format %.4f [expr {$metal1 * 1e3}]] "$x0,$y0" "$x1,$y1"] \t]
  puts [format "ir stress: %s worst %.3f mV (%.3f%%) at %s um, %s; mean %.3f mV over %d pins; Metal1 %.4f mA from %s,%s to %s,%s um" \
    $name [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}] [join [lrange $where 1 2] ,] \
    [join $who /] [expr {$mean * 1e3}] $count [expr {$metal1 * 1e3}] $x0 $y0 $x1 $y1]
  dict for {layer figures} $currents {
    lassign $figures current from_x from_y to_x to_y
    puts $layers [join [list $name $layer [format %.4f [expr {$current * 1e3}]] "$from_x,$from_y" "$to_x,$to_y"] \t]
  }
}
close $summary
close $layers
puts "ir stress: wrote $out/stress.tsv"
