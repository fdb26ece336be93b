# Partitions, geometry SRAMs and pixel stations

source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the macros by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "bp_partition"} {
    lappend partitions [$inst getName]
  } else {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set partition_master [[ord::get_db] findMaster bp_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Place the partitions 2x2 with every pin edge facing the spine
set south_y [expr {$core_lly + $::top_channel(output)}]
set north_y [expr {$south_y + $partition_height + $::top_channel(middle)}]
set west_x $core_llx
set east_x [expr {$core_llx + $partition_width + $::top_spine_width}]
set partition_plan [list \
  nw $west_x $north_y R0 \
  ne $east_x $north_y MY \
  sw $west_x $south_y MX \
  se $east_x $south_y R180]
foreach {corner x y orient} $partition_plan {
  set name [lsearch -inline -glob $partitions "*u_partition_$corner"]
  if {$name eq ""} {
    error "floorplan: no partition u_partition_$corner"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %-16s %-4s at (%.2f, %.2f)" $name $orient $x $y]
}

# Keep cells out of the east channels, which carry no interface, since logic that spills there from
# the spine only lengthens its wires
set channel_rows [list \
  $core_lly $south_y \
  [expr {$south_y + $partition_height}] $north_y \
  [expr {$north_y + $partition_height}] $core_ury]
foreach {low high} $channel_rows {
  create_blockage -region [list $east_x $low $core_urx $high]
}

# Stand the geometry SRAMs end to end on the spine's centre line, one in each half. Every
# north-south net of the spine passes them, so a single column keeps more of the spine's width
# for vertical wiring than a pair side by side. They face opposite strips so that their pins,
# capture flops and table logic load both. The gap between them, level with the middle channel,
# holds the clock's two halves.
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_long [expr {[$sram_master getWidth] / double($dbu)}]
set sram_short [expr {[$sram_master getHeight] / double($dbu)}]
set spine_llx [expr {$core_llx + $partition_width}]
set sram_x [expr {$spine_llx + $site_width * round(($::top_spine_width - $sram_short) / 2 / $site_width)}]
set middle_y [expr {$south_y + $partition_height + $::top_channel(middle) / 2}]
set gap $::env(TOP_SRAM_GAP_UM)
set north_sram_y [expr {$core_lly + $row_height * round(($middle_y + $gap / 2 - $core_lly) / $row_height)}]
set south_sram_y [expr {$core_lly + $row_height * round(($middle_y - $gap / 2 - $sram_long - $core_lly) / $row_height)}]
# The SRAMs' N-wells reach their pin edges, where the rows must abut them: a row that starts a
# fraction of a site off leaves a PWell under 1.8 um wide there (NW.b1). The north SRAM's west
# edge stands on a site boundary, so the south one stands a fraction of a site west of it, with
# its east edge on a boundary too.
set south_sram_x [expr {$sram_x - fmod($sram_short, $site_width)}]
set placements [list [lindex $srams 0] $sram_x $north_sram_y R270 [lindex $srams 1] $south_sram_x $south_sram_y R90]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: SRAM %s (%s) at (%.2f, %.2f)" $name $orient $x $y]
}

# Keep cells off the SRAM ends, where no pin needs them
set halo $::env(TOP_SRAM_HALO_UM)
foreach {x y} [list $sram_x $north_sram_y $south_sram_x $south_sram_y] {
  set urx [expr {$x + $sram_short}]
  create_blockage -region [list $x [expr {$y - $halo}] $urx $y]
  create_blockage -region [list $x [expr {$y + $sram_long}] $urx [expr {$y + $sram_long + $halo}]]
}

# Keep each SRAM's capture flops in a strip along its pin edge, at least two flops wide and cut into
# segments of eight bits beside their own pins, since the read leaves little of the period after the
# clock-to-output and the flops otherwise drift along the strip towards their readers
foreach name $srams {
  set sram [$block findInst $name]
  set box [$sram getBBox]

  # Pair each output pin with the flop that it feeds, in order up the edge
  set captures {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        lappend captures [list $y [$load getInst]]
      }
    }
  }
  set captures [lsort -integer -index 0 $captures]
  set widest [tcl::mathfunc::max {*}[lmap capture $captures {[[lindex $capture 1] getMaster] getWidth}]]
  set width [expr {2.0 * $widest / $dbu + $::env(TOP_MACRO_ROW_HALO_UM)}]
  if {[$sram getOrient] eq "R270"} {
    set high [expr {[$box xMin] / double($dbu)}]
    set low [expr {$high - $width}]
  } else {
    set low [expr {[$box xMax] / double($dbu)}]
    set high [expr {$low + $width}]
  }

  # Cut the strip midway between the pins of neighbouring segments
  set bottom [$box yMin]
  set segments 0
  for {set first 0} {$first < [llength $captures]} {incr first $::env(TOP_CAPTURE_BITS)} {
    set group [lrange $captures $first [expr {$first + $::env(TOP_CAPTURE_BITS) - 1}]]
    set next [lindex $captures [expr {$first + $::env(TOP_CAPTURE_BITS)}] 0]
    set top [expr {$next eq "" ? [$box yMax] : ([lindex $group end 0] + $next) / 2}]
    set segment "capture_${segments}_$name"
    set region [odb::dbRegion_create $block $segment]
    odb::dbBox_create $region [expr {round($low * $dbu)}] $bottom [expr {round($high * $dbu)}] $top
    $region setRegionType INCLUSIVE
    set members [odb::dbGroup_create $region $segment]
    foreach capture $group {
      $members addInst [lindex $capture 1]
    }
    set bottom $top
    incr segments
  }
  puts [format "floorplan: %d capture flops of %s in %d segments of a strip %.2f um wide" \
    [llength $captures] $name $segments $width]
}

# Fence each pixel station near its edge of the spine
set station_flops(1) {}
set station_flops(2) {}
foreach bterm [$block getBTerms] {
  if {[string match {pix_data_in*} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend station_flops(1) [$iterm getInst]
      }
    }
  } elseif {[string match {pix_data_out*} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend station_flops(2) [$iterm getInst]
      }
    }
  }
}
set spine_middle [expr {$spine_llx + $::top_spine_width / 2}]
foreach station {1 2} {
  set flops [lsort -unique $station_flops($station)]
  if {[llength $flops] != 144} {
    error "floorplan: station $station has [llength $flops] flops, not 144"
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set width $::env(TOP_STATION_WIDTH_UM)
  set height [expr {$row_height * ceil($area / $::env(TOP_STATION_DENSITY) / $width / $row_height)}]
  set llx [expr {$site_width * round(($spine_middle - $width / 2) / $site_width)}]
  set urx [expr {$llx + $width}]
  if {$station == 1} {
    set ury [expr {$core_ury - $row_height * $::env(TOP_STATION_EDGE_ROWS)}]
    set lly [expr {$ury - $height}]
  } else {
    set lly [expr {$core_lly + $row_height * $::env(TOP_STATION_EDGE_ROWS)}]
    set ury [expr {$lly + $height}]
  }
  set region [odb::dbRegion_create $block pixel_station_$station]
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region pixel_station_$station]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "floorplan: pixel station %d, %d flops of %.0f um2 in (%.2f %.2f) to (%.2f %.2f)" \
    $station [llength $flops] $area $llx $lly $urx $ury]
}
