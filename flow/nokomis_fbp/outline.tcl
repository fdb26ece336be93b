# Die outline from the synthesized netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Find the partitions and the geometry SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "bp_partition"} {
    lappend partitions $inst
  } else {
    lappend srams $inst
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "outline: expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_long [expr {[$sram_master getWidth] / double($dbu)}]
set sram_short [expr {[$sram_master getHeight] / double($dbu)}]

# Sum the cell area, with the growth that the scan flops will bring
set cell_area 0.0
set scan_growth 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$twin ne "NULL" && $twin ne $master} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu - $area}]
  }
}

# Size each west channel for its signals on the horizontal layers
set tracks_per_um 0.0
foreach name $::env(TOP_CHANNEL_LAYERS) {
  set pitch [expr {[[$tech findLayer $name] getPitch] / double($dbu)}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set channel_groups [list \
  apb {apb_*} \
  middle {clk rst_n s_axis_* irq scan_en test_mode scan_in*} \
  output {m_axis_* scan_out*}]
foreach {channel patterns} $channel_groups {
  set bits 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr bits
        break
      }
    }
  }
  set height [snap_up [expr {$bits / ($::env(TOP_CHANNEL_TRACK_USE) * $tracks_per_um)}] $row_height]
  if {$height > $::env(TOP_CHANNEL_MAX_UM)} {
    error "outline: the $channel channel needs $height um for $bits signals, over $::env(TOP_CHANNEL_MAX_UM) um"
  }
  set ::top_channel($channel) $height
  puts [format "outline: %-6s channel %3d signals, %.2f tracks/um at %.0f%% use, %.2f um" \
    $channel $bits $tracks_per_um [expr {100 * $::env(TOP_CHANNEL_TRACK_USE)}] $height]
}

# Size the spine for its cells and the two SRAMs standing end to end, with a strip on each side
set margin_x [expr {$site_width * $::env(TOP_CORE_MARGIN_SITES)}]
set margin_y [expr {$row_height * $::env(TOP_CORE_MARGIN_ROWS)}]
set core_height [expr {2 * $partition_height + $::top_channel(apb) + $::top_channel(middle) + $::top_channel(output)}]
set sram_halo $::env(TOP_SRAM_HALO_UM)
set sram_block [expr {2 * $sram_short * ($sram_long + 2 * $sram_halo)}]
set cell_room [expr {($cell_area + $scan_growth) / $::env(TOP_SPINE_UTILIZATION)}]
set spine_least [expr {$sram_short + 2 * $::env(TOP_SPINE_LEAST_STRIP_UM)}]
set spine_width [expr {max(($cell_room + $sram_block) / $core_height, $spine_least)}]
set spine_width [snap_up $spine_width [expr {2 * $site_width}]]

# Hold the spine at the width frozen with the RTL, which the outline goal takes
# as given, so that a change of synthesis moves the spine's utilization and
# never the die
puts [format "outline: spine %.2f um wide from the cells, held at the frozen %.2f um" \
  $spine_width $::env(TOP_SPINE_WIDTH_UM)]
set spine_width $::env(TOP_SPINE_WIDTH_UM)
set ::top_spine_width $spine_width

set die_width [expr {2 * $margin_x + 2 * $partition_width + $spine_width}]
set die_height [expr {2 * $margin_y + $core_height}]
set die_mm2 [expr {$die_width * $die_height / 1e6}]
puts [format "outline: %d cells, %d flops, %.0f um2, %.0f um2 more with scan" $cell_count $flop_count $cell_area $scan_growth]
puts [format "outline: spine %.2f um wide for %.0f um2 of rows at %.0f%% and %.0f um2 of SRAMs with halos, at least %.2f um" \
  $spine_width $cell_room [expr {100 * $::env(TOP_SPINE_UTILIZATION)}] $sram_block $spine_least]
puts [format "outline: partitions %.2f x %.2f um, die %.2f x %.2f um, %.3f mm2" \
  $partition_width $partition_height $die_width $die_height $die_mm2]
# Warn of a die over the limit, which the floorplan check then fails, so that placement can still be judged
if {$die_mm2 > 7.0} {
  utl::warn FLW 901 [format "outline: the die of %.3f mm2 is over the 7 mm2 limit" $die_mm2]
} elseif {$die_mm2 > 6.9} {
  utl::warn FLW 900 [format "outline: the die of %.3f mm2 leaves under 0.1 mm2 to the limit" $die_mm2]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
