# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin of the same drive, with the scan data on its own D until stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$twin eq "NULL" || [$twin getName] eq [$master getName]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [[$scan findITerm D] getNet]
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
if {$swapped == 0} {
  error "scan: no flop was swapped"
}
