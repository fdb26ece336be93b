# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every flop for its scan twin under the same name. The twin has two more
# pins, so the flop is rebuilt rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1}]
  if {$twin_name eq [$master getName]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# Leave the scan data pins open until the chains are stitched by location
puts "scan: $swapped flops swapped for scan flops"
