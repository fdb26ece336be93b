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

# Keep repair off the geometry SRAMs' read data nets. The outputs' Liberty load limit
# (6.4e-14 pF) lies below any pin, so repair would put a buffer between each SRAM and the
# capture flop that the floorplan keeps at its pin.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr kept
    }
  }
}
puts "global_place_done: $kept SRAM read data nets kept from repair"
