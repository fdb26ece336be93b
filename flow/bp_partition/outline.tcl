# Partition outline

source [file join [file dirname [info script]] column.tcl]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Find the row site
set site {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# Keep the core a whole number of sites and rows inside the die
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Sum the standard cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Stack the column to find the core height
set plan [column_plan $block $margin_x $margin_y $row_height]
set column_height [expr {[column_top $plan] - $margin_y}]
set core_height [expr {$row_height * int(ceil(double($column_height) / $row_height))}]
set core_height_um [expr {double($core_height) / $dbu}]

# Count the east halos and the back-to-back gaps as lost
set widest 0
set halo_area 0.0
foreach entry $plan {
  set master [[lindex $entry 0] getMaster]
  set widest [expr {max($widest, [$master getWidth])}]
  set halo_area [expr {$halo_area + $::column_halo_um * [$master getHeight] / $dbu}]
}
set stacked 0
foreach entry $plan {
  set stacked [expr {$stacked + [[[lindex $entry 0] getMaster] getHeight]}]
}
set bands [expr {[tcl::mathop::+ {*}$::column_bands_um] * $dbu}]
set gaps [expr {$column_height - $stacked - $bands}]
set halo_area [expr {$halo_area + double($gaps) * $widest / ($dbu * $dbu)}]

# Size the core for the target standard-cell utilization
set utilization 0.62
set core_area [expr {$cell_area / $utilization + $macro_area + $halo_area}]
set core_width_um [expr {$core_area / $core_height_um}]
set core_width [expr {$site_width * int(ceil($core_width_um * $dbu / $site_width))}]

# Hold the core at the width frozen with the RTL, which the outline goal and the
# top's floorplan take as given, so that a change of constraints or synthesis
# moves the utilization and never the outline
set frozen_width [expr {round($::env(PARTITION_CORE_WIDTH_UM) * $dbu)}]
if {$frozen_width % $site_width} {
  error "outline: frozen core width $::env(PARTITION_CORE_WIDTH_UM) um is no multiple of the site"
}
puts "outline: core width [microns $core_width] um at $utilization utilization, held at the frozen [microns $frozen_width] um"
set utilization [format %.4f [expr {$cell_area / ($frozen_width / double($dbu) * $core_height_um - $macro_area - $halo_area)}]]
set core_width $frozen_width

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]

set ::env(DIE_AREA) "0 0 [microns $die_urx] [microns $die_ury]"
set ::env(CORE_AREA) "[microns $core_llx] [microns $core_lly] [microns $core_urx] [microns $core_ury]"

puts "outline: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, halos and gaps [format %.0f $halo_area] um2"
puts "outline: core [microns $core_width] x [microns $core_height] um at $utilization utilization, die [microns $die_urx] x [microns $die_ury] um"
