# Hand-off views of a routed level

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $work
set platform $::env(PLATFORM_DIR)
set sdc $::env(HANDOFF_SDC)
puts "handoff: $level, step $step"

proc existing {path} {
  if {$path eq "" || ![file readable $path]} {
    error "handoff: missing file '$path'"
  }
  return $path
}

# Name the physical cells by master type, and decap cells by name, since the
# kit's decap cells are of type CORE like the logic
proc physical_kind {master} {
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    return fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    return antenna
  } elseif {[string match *decap* [$master getName]]} {
    return decap
  }
  return ""
}

# Extract with the platform's rules and the technology LEF's via resistance,
# as the flow's routed reports do
proc extract {} {
  source [file join [file dirname [info script]] cut_resistance.tcl]
  restore_cut_resistance $::platform/lef/sg13g2_tech.lef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

# Read the constraints of a mode behind the built tree. A timing view is
# written from a copy without set_driving_cell, which write_timing_model
# would otherwise count into every arc of the view.
proc read_constraints {mode timing_view} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set file $::sdc
  if {$timing_view} {
    set handle [open $::sdc]
    set text [read $handle]
    close $handle
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    set file $::work/[file rootname [file tail $::sdc]]_view.sdc
    set handle [open $file w]
    puts $handle [join $kept \n]
    close $handle
    puts "handoff: constraints without $dropped set_driving_cell lines in $file"
  }
  read_sdc $file
  if {![llength [all_clocks]]} {
    error "handoff: $file defines no clock in mode $mode"
  }
  set_propagated_clock [all_clocks]
}

if {$step eq "corner"} {
  # One corner a session, so that each timing view keeps its own delays
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [existing $lib]
  }
  read_db [existing $::env(HANDOFF_ODB)]

  # Write both netlists once
  if {$corner eq "slow"} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set kind [physical_kind [$inst getMaster]]
      if {$kind ne ""} {
        dict lappend physical $kind [[$inst getMaster] getName]
      }
    }
    set masters {}
    foreach kind {fill tap antenna decap} {
      set names [expr {[dict exists $physical $kind] ? [dict get $physical $kind] : {}}]
      puts "handoff: physical cells $kind [llength $names]"
      lappend masters {*}[lsort -unique $names]
    }
    write_verilog $out/${level}_physical.v
    if {[llength $masters]} {
      write_verilog -remove_cells $masters $out/$level.v
    } else {
      write_verilog $out/$level.v
    }
    puts "handoff: wrote $out/${level}_physical.v and $out/$level.v without [join $masters { }]"
  }

  # Extract, keep the parasitics of each sign-off corner, and time with them
  extract
  if {$corner in {slow fast}} {
    set spef $out/${level}_$corner.spef
  } else {
    set spef $work/${level}_$corner.spef
  }
  write_spef $spef
  read_spef $spef
  puts "handoff: wrote $spef"

  # Write the timing view and the LEF of a level that has none yet
  if {[info exists ::env(HANDOFF_TIMING_VIEW)] && $::env(HANDOFF_TIMING_VIEW)} {
    read_constraints func 1
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
    puts "handoff: wrote $out/${level}_$corner.lib"
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $out/$level.lef
      puts "handoff: wrote $out/$level.lef"
    }
  }
} elseif {$step eq "constraints"} {
  # Resolve the constraints of a mode with both sign-off corners loaded, so
  # that the port budgets' reference registers hold at either corner
  set mode $::env(HANDOFF_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner [existing $lib]
    }
  }
  read_db [existing $::env(HANDOFF_ODB)]
  foreach corner {slow fast} {
    read_spef -corner $corner [existing $out/${level}_$corner.spef]
  }
  read_constraints $mode 0
  set file $out/${level}_$mode.sdc
  write_sdc -digits 4 $file

  # write_sdc names each driving cell's library after the first corner
  # loaded, which no session of the fast corner has, so the library is
  # dropped and the driver found in whichever corner is loaded
  set handle [open $file]
  set text [read $handle]
  close $handle
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "handoff: wrote $file, $drivers drivers without their library"
} else {
  error "handoff: unknown step $step"
}
