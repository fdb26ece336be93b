# Scan enable and test_mode trees in shift

set level $::env(SCAN_ENABLE_LEVEL)
set corner $::env(SCAN_ENABLE_CORNER)
set port_names [expr {[info exists ::env(SCAN_ENABLE_PORTS)] ? $::env(SCAN_ENABLE_PORTS) : {scan_en test_mode}}]
puts "scan enable: session $level $corner"

# Load the corner, the routed layout and its parasitics
foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
  puts "scan enable: liberty [file normalize $lib]"
}
read_db $::env(SCAN_ENABLE_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_ENABLE_SPEF)
puts "scan enable: read $::env(SCAN_ENABLE_ODB), $::env(SCAN_ENABLE_SDC) in shift and $::env(SCAN_ENABLE_SPEF)"

# Lift the case analysis on the test controls. The constraints hold them in
# both modes, so without this no arrival reaches their loads.
foreach name $port_names {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "scan enable: no port $name"
  }
  unset_case_analysis $port
  puts "scan enable: case analysis lifted on $name"
}

foreach clock [all_clocks] {
  puts [format "scan enable: clock %s period %.4f" [get_name $clock] [get_property $clock period]]
}

# Collect the drivers that the SPEF left without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

proc figures {pin} {
  set values {}
  foreach property {arrival_min arrival_max slew_min slew_max} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "scan enable: no $property at [get_full_name $pin] ($value)"
    }
    lappend values [format %.4f $value]
  }
  return $values
}

proc is_diode {inst} {
  expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Walk each tree from its port through buffers and inverters to its loads
foreach name $port_names {
  set port [get_ports $name]
  lassign [figures $port] arrival_min arrival_max slew_min slew_max
  puts "scan enable: tree $name from the port, arrival $arrival_min $arrival_max, slew $slew_min $slew_max"
  set queue [list [list [get_nets -of_objects $port] $name 0]]
  set nets 0
  set buffers 0
  set loads 0
  set diodes 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver depth
    set queue [lrange $queue 1 end]
    incr nets
    set fanout 0
    set net_diodes 0
    set worst {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_property $pin instance]
      if {[is_diode $inst]} {
        incr net_diodes
        continue
      }
      incr fanout
      set values [figures $pin]
      lappend worst $values
      set cell [get_property $inst ref_name]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        puts "scan enable: buffer [get_full_name $pin] cell $cell pin [get_name [get_property $pin liberty_port]]\
          net [get_full_name $net] level $depth arrival [lrange $values 0 1] slew [lrange $values 2 3]"
        lappend queue [list [get_nets -of_objects $output] [get_full_name $output] [expr {$depth + 1}]]
        incr buffers
      } else {
        puts "scan enable: load [get_full_name $pin] cell $cell pin [get_name [get_property $pin liberty_port]]\
          net [get_full_name $net] arrival [lrange $values 0 1] slew [lrange $values 2 3]"
        incr loads
      }
    }
    foreach other [get_ports -quiet -of_objects $net -filter "direction == output"] {
      puts "scan enable: load [get_full_name $other] cell port pin [get_full_name $other]\
        net [get_full_name $net] arrival [lrange [figures $other] 0 1] slew [lrange [figures $other] 2 3]"
      incr fanout
      incr loads
    }
    incr diodes $net_diodes
    set annotated [expr {[dict exists $unannotated $driver] ? "unannotated" : "annotated"}]
    set arrival [tcl::mathfunc::max 0 {*}[lmap values $worst {lindex $values 1}]]
    set slew [tcl::mathfunc::max 0 {*}[lmap values $worst {lindex $values 3}]]
    puts [format "scan enable: net %s level %d driver %s fanout %d diodes %d %s, worst arrival %.4f, worst slew %.4f" \
      [get_full_name $net] $depth $driver $fanout $net_diodes $annotated $arrival $slew]
  }
  puts "scan enable: tree $name has $nets nets, $buffers buffers, $loads loads and $diodes diodes"
}
puts "scan enable: done"
