# Pins by interface

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc partition_box {block corner} {
  foreach inst [$block getInsts] {
    if {[string match "*u_partition_$corner" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no partition u_partition_$corner"
}

# Read the channels and the spine off the placed partitions
set nw [partition_box $block nw]
set sw [partition_box $block sw]
set ne [partition_box $block ne]
set apb_range [list [$nw yMax] [$core yMax]]
set middle_range [list [$sw yMax] [$nw yMin]]
set output_range [list [$core yMin] [$sw yMin]]
set spine_range [list [$nw xMax] [$ne xMin]]

# West edge: APB above the north-west partition, clock, reset, ingest, interrupt and scan inputs
# between the west partitions, output stream and scan outputs below the south-west one
set west_groups [list \
  $apb_range {apb_*} \
  $middle_range {clk rst_n s_axis_* irq scan_en test_mode scan_in*} \
  $output_range {m_axis_* scan_out*}]
foreach {range patterns} $west_groups {
  lassign $range low high
  set names [ports_matching $block $patterns]
  set region [format "left:%.2f-%.2f" [expr {$low / double($dbu) + 1}] [expr {$high / double($dbu) - 1}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] pins on $region"
}

# North and south edges: the pixel bus and its clocks over the spine
lassign $spine_range low high
set spine [format "%.2f-%.2f" [expr {$low / double($dbu) + 20}] [expr {$high / double($dbu) - 20}]]
set north [ports_matching $block {pix_data_in* pix_clk pix_rst_n}]
set south [ports_matching $block {pix_data_out* pix_clk_out}]
set_io_pin_constraint -pin_names $north -region top:$spine
set_io_pin_constraint -pin_names $south -region bottom:$spine
puts "pins: [llength $north] pins on top:$spine, [llength $south] on bottom:$spine"

# Refuse a port that no interface claims
set placed [concat $north $south]
foreach {range patterns} $west_groups {
  set placed [concat $placed [ports_matching $block $patterns]]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge for [join $unplaced {, }]"
}
