# Hand-off readback

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set dir $::env(HANDOFF_DIR)
puts "handoff readback: $level, step $step"

proc existing {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "handoff readback: missing or empty file '$path'"
  }
  return $path
}

proc read_lefs {} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef [existing $lef]
  }
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc missing_from {names others} {
  lmap name $names { expr {[lsearch -exact -sorted $others $name] < 0 ? $name : [continue]} }
}

proc physical_master {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} \
    || [string match ENDCAP* [$master getType]] || [string match *decap* [$master getName]]}
}

# Count the drivers left without parasitics, and those of them with a load
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> none]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "handoff readback: no annotation count in the report of the parasitics"
  }
  set loaded {}
  set free {}
  set lines [split $text \n]
  set at [lsearch -regexp $lines {Found \d+ unannotated drivers}]
  foreach line [lrange $lines [expr {$at + 1}] [expr {$at + $none}]] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "handoff readback: unannotated driver $name not found"
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    } elseif {[llength $pin]} {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      dict incr free "[get_property [get_cells -of_objects $pin] ref_name]/$port"
    } else {
      dict incr free port/$name
    }
  }
  return [list $none $partial $loaded $free]
}

# A timing view must hold the cell with exactly the LEF's signal pins
proc check_view {lib cell_name pins lef} {
  set handle [open [existing $lib]]
  set head [read $handle 4096]
  close $handle
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name]} {
    error "handoff readback: $lib has no library line"
  }
  read_liberty $lib
  set cell [get_lib_cells -quiet $name/$cell_name]
  if {![llength $cell]} {
    error "handoff readback: $lib holds no cell $cell_name"
  }
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_bundle]} {
      lappend ports [get_name $port]
    }
  }
  set ports [lsort -unique $ports]
  set missing [missing_from $pins $ports]
  set extra [missing_from $ports $pins]
  if {[llength $missing] || [llength $extra]} {
    error "handoff readback: $lib differs from $lef: [llength $missing] LEF pins missing ([lrange $missing 0 4]),\
      [llength $extra] pins not in the LEF ([lrange $extra 0 4])"
  }
  puts "handoff readback: Liberty $name, cell $cell_name with the LEF's [llength $ports] signal pins"
}

if {$step eq "views"} {
  # LEF abstracts into the database, the level's own last
  read_lefs
  set lef [existing $::env(HANDOFF_LEF)]
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "handoff readback: $lef holds no macro $level"
  }
  if {[$master getType] ne "BLOCK"} {
    error "handoff readback: $level in $lef is of class [$master getType], not BLOCK"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [signal_pins $master]
  set obstructions [llength [$master getObstructions]]
  puts [format "handoff readback: LEF %s, %.2f x %.2f um, %d signal pins, %d obstructions" $level \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength $pins] $obstructions]
  if {![llength $pins]} {
    error "handoff readback: $level in $lef has no signal pin"
  }

  # Timing views of the level
  foreach lib $::env(HANDOFF_VIEW_LIBS) {
    check_view $lib $level $pins $lef
  }

  # The partition's own views beside the top's
  if {[info exists ::env(HANDOFF_PARTITION)]} {
    set partition $::env(HANDOFF_PARTITION)
    set block [[ord::get_db] findMaster $partition]
    if {$block eq "NULL"} {
      error "handoff readback: no macro $partition among the LEFs"
    }
    puts "handoff readback: LEF $partition beside $level, [llength [signal_pins $block]] signal pins"
    foreach lib $::env(HANDOFF_PARTITION_LIBS) {
      check_view $lib $partition [signal_pins $block] "the LEF of $partition"
    }
  }
} elseif {$step eq "netlist"} {
  # The netlist without physical cells links against the cells and macros
  read_lefs
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [existing $lib]
  }
  read_verilog [existing $dir/$level.v]
  link_design $level
  set counts {}
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[physical_master $master]} {
      incr physical
    }
    dict incr counts [expr {[$master isBlock] ? "macros" : "cells"}]
  }
  puts "handoff readback: netlist $level.v, [dict get $counts cells] cells, [dict get $counts macros] macros, $physical physical cells"
  if {$physical} {
    error "handoff readback: $level.v holds $physical physical cells"
  }
  set unlinked [get_cells -quiet * -filter "is_hierarchical == 1"]
  if {[llength $unlinked]} {
    error "handoff readback: $level.v holds [llength $unlinked] modules unlinked to a cell"
  }
} elseif {$step eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  read_lefs
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [existing $lib]
  }
  read_verilog [existing $dir/${level}_physical.v]
  link_design $level
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr physical [physical_master [$inst getMaster]]
  }
  puts "handoff readback: netlist ${level}_physical.v, [llength [get_cells *]] instances, $physical physical cells"

  # Parasitics: every driver with a load must be annotated in full
  set spef [existing $dir/${level}_$corner.spef]
  lassign [unannotated] before
  read_spef $spef
  lassign [unannotated] none partial loaded free
  puts "handoff readback: SPEF ${level}_$corner.spef annotates [expr {$before - $none}] drivers,\
    $none left without parasitics, [llength $loaded] of them with a load, $partial in part"
  dict for {kind count} $free {
    puts "handoff readback: without parasitics and without a load: $kind $count"
  }
  if {$before == $none} {
    error "handoff readback: $spef annotates no driver"
  }
  if {$partial} {
    error "handoff readback: $partial drivers have parasitics on part of their net only"
  }
  if {[llength $loaded]} {
    error "handoff readback: [llength $loaded] drivers with a load have no parasitics, first [lrange $loaded 0 4]"
  }

  # Constraints of the mode: the log is searched for objects not found
  set sdc [existing $dir/${level}_$mode.sdc]
  puts "handoff readback: reading $sdc"
  read_sdc $sdc
  puts "handoff readback: read $sdc"
  if {![llength [all_clocks]]} {
    error "handoff readback: $sdc defines no clock"
  }
  set figures [list setup_wns [sta::worst_slack -max] hold_wns [sta::worst_slack -min]]
  foreach {name value} $figures {
    if {$value > 1e29 || $value < -1e29} {
      error "handoff readback: $name has no constrained path in $mode"
    }
  }
  puts [format "handoff readback: %s at the %s corner, clocks %s, setup %.3f ns, hold %.3f ns" $mode $corner \
    [lsort [lmap clock [all_clocks] { get_name $clock }]] [lindex $figures 1] [lindex $figures 3]]
} else {
  error "handoff readback: unknown step $step"
}
puts "handoff readback: $step passed"
