# Cases of restore_cut_resistance: $::env(CASE_LEF) is read as the technology
# and then given as the source of the cut resistances.
source [file join [file dirname [info script]] ../../../flow/cut_resistance.tcl]
read_lef $::env(CASE_LEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    $layer setResistance 2.0
  }
}
restore_cut_resistance $::env(CASE_LEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut resistance case: [$layer getName] [$layer getResistance]"
  }
}
