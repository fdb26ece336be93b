# Scan enable tree again, after the global placement with the ports (POST_GLOBAL_PLACE_TCL)
#
# place_scan.tcl builds the scan enable tree after the first global
# placement, which places the cells without the ports. The placement with
# the ports then moves whole groups: on one layout it took four flops of the
# north pixel station 1.5 mm away from the stream output flop that shared
# their tree buffer, and that buffer drove 2.8 mm of wire with a 2.4 ns slew.
# The tree is kept as built against repair, so nothing mended it. Here the
# tree and the test_mode buffer are taken out, their loads go back on the
# ports' nets, and both nets get a tree built from where the cells now stand:
# the single test_mode buffer drove its seven loads across the die with a
# 1.12 ns slew.
#
# The partition's tree splits its sinks into halves of equal count, which
# suits a compact block. On the die, a lone flop, such as a reset
# synchronizer at the west edge, then shares a buffer with flops a
# millimetre away. Here a group is split at the middle of its wider side
# instead, and again until its sinks lie within TOP_SCAN_ENABLE_SPAN_UM (half
# perimeter) of each other at the first level, twice that at the second, and
# so on.

set block [ord::get_db_block]

# Take out the buffers, the tree's nets, and reconnect their loads to the port
proc take_out_buffers {block port_name buffers} {
  set port_net [[$block findBTerm $port_name] getNet]
  set nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers net $nets {
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
  }
  set moved 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $buffers} {
        $iterm disconnect
        $iterm connect $port_net
        incr moved
      }
    }
  }
  foreach buffer $buffers net $nets {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return $moved
}

set tree {}
set test_mode_buffer {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    lappend tree $inst
  } elseif {[$inst getName] eq "test_mode_buffer"} {
    lappend test_mode_buffer $inst
  }
}
if {[llength $tree] == 0 || [llength $test_mode_buffer] != 1} {
  error "scan enable again: found [llength $tree] tree buffers and [llength $test_mode_buffer] test_mode buffers"
}
set scan_loads [take_out_buffers $block scan_en $tree]
set test_loads [take_out_buffers $block test_mode $test_mode_buffer]
puts "scan enable again: took out [llength $tree] tree buffers and the test_mode buffer;\
  $scan_loads scan enable and $test_loads test_mode loads back on their ports"

# Split sinks {iterm x y} at the middle of the wider side until each group has
# at most $fanout sinks and, where span is above 0, spans at most span
proc split_compact {sinks fanout span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1
      || ([llength $sinks] <= $fanout && ($span <= 0 || $wide + $high <= $span))} {
    return [list $sinks]
  }
  set index [expr {$wide >= $high ? 1 : 2}]
  set values [expr {$index == 1 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set low {}
  set upper {}
  foreach sink $sinks {
    if {[lindex $sink $index] <= $middle} {
      lappend low $sink
    } else {
      lappend upper $sink
    }
  }
  # Sinks on one spot: split by count
  if {[llength $low] == 0 || [llength $upper] == 0} {
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set upper [lrange $sorted $half end]
  }
  return [concat [split_compact $low $fanout $span] [split_compact $upper $fanout $span]]
}

proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive a group from a new buffer at its centre; return the buffer's input
proc drive_sinks {block master name sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "scan enable again: cannot create $name"
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  # A net named like its driver breaks netlist readers
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  lappend ::scan_enable_buffers $buffer
  return [sink_place [$buffer findITerm A]]
}

set db [ord::get_db]
set fanout 8
set span [expr {round($::env(TOP_SCAN_ENABLE_SPAN_UM) * [$block getDbUnitsPerMicron])}]
set ::scan_enable_buffers {}

# Build a port's tree level by level, from its loads up to the port
proc build_tree {block port_name prefix masters fanout span} {
  set port [$block findBTerm $port_name]
  set sinks [lmap iterm [[$port getNet] getITerms] {sink_place $iterm}]
  set level 0
  while {[llength $sinks] > 1 || $level == 0} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    # The span doubles at each level; a level that would gather nothing goes without it
    set groups [split_compact $sinks $fanout [expr {$span << $level}]]
    if {$level > 0 && [llength $groups] >= [llength $sinks]} {
      set groups [split_compact $sinks $fanout 0]
    }
    if {$level > 0 && [llength $groups] >= [llength $sinks]} {
      error "scan enable again: level $level of $port_name does not gather its [llength $sinks] sinks"
    }
    set next {}
    set widest 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      lappend next [drive_sinks $block $master "${prefix}_${level}_[llength $next]" $group]
    }
    puts [format "scan enable again: %s level %d has %d buffers, widest group %.0f um" $port_name $level \
      [llength $next] [expr {double($widest) / [$block getDbUnitsPerMicron]}]]
    set sinks $next
    incr level
  }
  [lindex $sinks 0 0] connect [$port getNet]
}

set buf2 [$db findMaster sg13g2_buf_2]
set buf4 [$db findMaster sg13g2_buf_4]
set buf8 [$db findMaster sg13g2_buf_8]
set buf16 [$db findMaster sg13g2_buf_16]
# Levels from the third on span up to 1.8 mm
build_tree $block scan_en scan_en_tree [list $buf2 $buf4 $buf8 $buf16] $fanout $span
# test_mode reaches the four partitions and the reset synchronizers' bypasses across the die
build_tree $block test_mode test_mode_tree [list $buf4 $buf8 $buf16] $fanout $span

# Keep repair and buffer removal away from both trees
foreach buffer $::scan_enable_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
