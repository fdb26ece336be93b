# After the global placement with the ports (POST_GLOBAL_PLACE_TCL)

# Build the scan enable and test_mode trees again from where the cells now stand
source [file join [file dirname [info script]] scan_enable_again.tcl]

# Release the port buffers that port_buffers.tcl kept through the placement,
# and count the signal ports that no buffer meets
set released 0
foreach inst $::port_buffers {
  $inst setDoNotTouch 0
  incr released
}
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend bare [$bterm getName]
  }
}
puts "port buffers: $released released after the global placement; signal ports without a buffer: [llength $bare] $bare"
