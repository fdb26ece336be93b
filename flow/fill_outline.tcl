# Metal fill up to the outline

# Fill each group of layers over the die less the group's space to the
# outline. The fill command covers only the core unless it is given an area,
# and it reads no outline space from the rules. The stock call that follows
# counts this fill as taken and fills what room the core still has.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set groups [exec python3 [file join [file dirname [info script]] fill_groups.py] \
  $::env(FILL_CONFIG) $::env(OBJECTS_DIR)]
foreach {space rules} $groups {
  set area [list [expr {[$die xMin] / double($dbu) + $space}] [expr {[$die yMin] / double($dbu) + $space}] \
    [expr {[$die xMax] / double($dbu) - $space}] [expr {[$die yMax] / double($dbu) - $space}]]
  puts "fill_outline: [file tail $rules] over ($area)"
  density_fill -rules $rules -area $area
}
