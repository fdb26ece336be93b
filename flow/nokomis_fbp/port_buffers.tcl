# Port buffers through the global placement (PRE_GLOBAL_PLACE_TCL)
#
# Every signal port meets a buffer, so that the block's pins see one known
# cell load and drive. The stock step buffers the ports after this hook, but
# the timing-driven placer that follows rebuilds the logic behind them and can
# take a port buffer out again: on one layout s_axis_tvalid drove a gate
# directly. The ports are buffered here instead (DONT_BUFFER_PORTS = 1 in the
# settings), and each port buffer is kept as built through the global
# placement. global_place_done.tcl releases them, so that the repairs that
# follow can still buffer the wire between a port buffer and its pin; kept
# to the end, an output's buffer stayed where the placer left it, 1.4 mm from
# scan_out[9], with a 1.21 ns slew at the pin.

buffer_ports {*}$::env(TOP_PORT_BUFFER_ARGS)

set port_buffer_cell [dict get $::env(TOP_PORT_BUFFER_ARGS) -buffer_cell]
set ::port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer_cell && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::port_buffers $inst
    }
  }
}
puts "port buffers: [llength $::port_buffers] $port_buffer_cell cells on the ports kept through the global placement"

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
puts "port buffers: $kept SRAM read data nets kept from repair"
