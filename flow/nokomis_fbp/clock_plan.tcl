# Core clock trunk and branches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc clock_buffer {name master input x y {output_name ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$output_name eq ""} {
    set output_name ${name}_out
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Sort the sinks into partitions, SRAMs and registers
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "bp_partition"} {
    lappend partition_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $sram_pins] != 2} {
  error "clock plan: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins on clk, not 4 and 2"
}
foreach iterm [concat $partition_pins $sram_pins $register_pins] {
  $iterm disconnect
}
puts "clock plan: [llength $register_pins] registers, 4 partitions and 2 SRAMs taken off clk"

# Find the spine between the partitions and the middle channel
set spine_west 0.0
set spine_east 1e9
set partition_edges {}
foreach iterm $partition_pins {
  lassign [box_um [[$iterm getInst] getBBox]] llx lly urx ury
  lassign [pin_xy $iterm] x y
  if {$x > ($llx + $urx) / 2.0} {
    set spine_west [expr {max($spine_west, $urx)}]
  } else {
    set spine_east [expr {min($spine_east, $llx)}]
  }
  lappend partition_edges $lly $ury
}
set spine_x [expr {($spine_west + $spine_east) / 2.0}]
set edges [lsort -real -unique $partition_edges]
set channel_y [expr {([lindex $edges 1] + [lindex $edges 2]) / 2.0}]

# Find the SRAMs
set sram_west 1e9
set sram_boxes {}
foreach iterm $sram_pins {
  set box [box_um [[$iterm getInst] getBBox]]
  set sram_west [expr {min($sram_west, [lindex $box 0])}]
  lappend sram_boxes $box
}
puts [format "clock plan: spine %.2f to %.2f um, middle channel at y %.2f um, SRAMs from x %.2f um" \
  $spine_west $spine_east $channel_y $sram_west]

# Run the trunk along the middle channel to the root west of the SRAMs
set step $::env(TOP_CLOCK_TRUNK_STEP_UM)
set offset $::env(TOP_CLOCK_OFFSET_UM)
set root_x [expr {$sram_west - $offset}]
set port_x [lindex [box_um [[$block findBTerm clk] getBBox]] 0]
set stages [expr {int(ceil(($root_x - $port_x) / $step))}]
set driver $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$port_x + $offset + $stage * ($root_x - $port_x - $offset) / $stages}]
  set driver [clock_buffer clock_trunk_$stage sg13g2_buf_16 $driver $x $channel_y]
}
set root [clock_buffer clock_root sg13g2_buf_16 $driver $root_x $channel_y]
puts "clock plan: trunk of $stages buffers, root at ([format %.2f $root_x], [format %.2f $channel_y])"

# Split north and south in the gap between the SRAMs, on the spine's centre line
set gap_south 0.0
set gap_north 1e9
foreach box $sram_boxes {
  lassign $box llx lly urx ury
  if {$ury < $channel_y} {
    set gap_south [expr {max($gap_south, $ury)}]
  } else {
    set gap_north [expr {min($gap_north, $lly)}]
  }
}
set north [clock_buffer clock_half_north sg13g2_buf_16 $root $spine_x [expr {$gap_north - $offset}]]
set south [clock_buffer clock_half_south sg13g2_buf_16 $root $spine_x [expr {$gap_south + $offset}]]

# Drive each partition's clk pin from a branch buffer beside it
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set side [lindex [split $name _] end]
  lassign [pin_xy $iterm] x y
  set x [expr {$x < $spine_x ? $x + $offset : $x - $offset}]
  set half [expr {$y > $channel_y ? $north : $south}]
  set branch [clock_buffer clock_branch_$side sg13g2_buf_8 $half $x $y]
  $iterm connect $branch
  puts "clock plan: $name clk from clock_branch_$side"
}

# Tap each SRAM early from the root
set index 0
foreach iterm $sram_pins {
  lassign [box_um [[$iterm getInst] getBBox]] llx lly urx ury
  lassign [pin_xy $iterm] x y
  set x [expr {$x < ($llx + $urx) / 2.0 ? $x - $offset : $x + $offset}]
  set tap [clock_buffer clock_sram_$index sg13g2_buf_8 $root $x $y]
  $iterm connect $tap
  puts "clock plan: [[$iterm getInst] getName] [[$iterm getMTerm] getName] from clock_sram_$index"
  incr index
}

# Hang the top's registers on their own tap, which the tree builder expands
set registers [clock_buffer clock_register_tap sg13g2_buf_16 $root $root_x [expr {$channel_y - 8.0}] \
  clock_registers]
foreach iterm $register_pins {
  $iterm connect $registers
}

# Split pix_clk at its port into the stations' tree and the forwarded clock
set pixel_net [[$block findBTerm pix_clk] getNet]
lassign [box_um [[$block findBTerm pix_clk] getBBox]] port_x north_y
set stations [clock_buffer pix_clk_station_tap sg13g2_buf_16 $pixel_net $port_x [expr {$north_y - $offset}] \
  pix_clk_stations]
# The port buffer of pix_clk_out is kept as built (port_buffers.tcl): release
# it, so that its input joins the repeaters and the balance can delay them;
# cts_repair.tcl keeps it again with the other hand-built clock cells.
set forward_cell [[[[$block findBTerm pix_clk_out] getNet] getFirstOutput] getInst]
set forward_input [$forward_cell findITerm A]
$forward_cell setDoNotTouch 0
foreach iterm [$pixel_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "pix_clk_station_tap"} {
    $iterm disconnect
    if {$iterm ne $forward_input} {
      $iterm connect $stations
    }
  }
}

# Forward pix_clk to the south edge through repeaters west of the SRAMs
lassign [pin_xy $forward_input] forward_x south_y
set forward_step $::env(TOP_CLOCK_FORWARD_STEP_UM)
set stages [expr {int(ceil(($north_y - $south_y) / $forward_step))}]
set driver $pixel_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$stage == 0 ? $port_x + $offset : $root_x}]
  set y [expr {$north_y - $offset - $stage * ($north_y - $south_y) / $stages}]
  set name [expr {$stage == $stages - 1 ? "pix_clk_forward" : ""}]
  set driver [clock_buffer pix_clk_forward_$stage sg13g2_buf_16 $driver $x $y $name]
}
$forward_input connect $driver
puts "clock plan: pix_clk_out forwarded through $stages repeaters and [$forward_cell getName]"
