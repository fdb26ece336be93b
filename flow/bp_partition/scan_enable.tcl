# Scan enable tree and test port buffer

set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

# Split sinks {iterm x y} into groups of at most $fanout by halving along the
# wider side, so that each group stays compact
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_sinks [lrange $sorted $half end] $fanout]]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive a group from a new buffer at its centre; return the buffer's input
proc drive_group {block master name sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  # A net named like its driver breaks netlist readers, which keep one
  # name space for cells and wires.
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  lappend ::test_buffers $buffer
  return [pin_place [$buffer findITerm A]]
}

# Build the scan enable tree level by level, from the scan flops up to the
# port. Port buffering and repair pass over scan_en because case analysis
# holds it in both modes, and would otherwise leave one net of 7,000 pins.
set port [$block findBTerm scan_en]
set sinks [lmap iterm [[$port getNet] getITerms] {pin_place $iterm}]
set masters [list [$db findMaster sg13g2_buf_2] [$db findMaster sg13g2_buf_4] [$db findMaster sg13g2_buf_8]]
set ::test_buffers {}
set level 0
while {[llength $sinks] > 1 || $level == 0} {
  set master [lindex $masters [expr {min($level, 2)}]]
  set next {}
  foreach group [split_sinks $sinks $fanout] {
    lappend next [drive_group $block $master "scan_en_tree_${level}_[llength $next]" $group]
  }
  puts "scan enable: level $level has [llength $next] buffers"
  set sinks $next
  incr level
}
[lindex $sinks 0 0] connect [$port getNet]

# Buffer test_mode at its port for the same reason
set port [$block findBTerm test_mode]
set loads [lmap iterm [[$port getNet] getITerms] {pin_place $iterm}]
[lindex [drive_group $block [lindex $masters 1] test_mode_buffer $loads] 0] connect [$port getNet]
puts "scan enable: test_mode buffered"

# Keep repair and buffer removal away from both trees
foreach buffer $::test_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
