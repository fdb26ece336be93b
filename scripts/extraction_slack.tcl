# Endpoint slack under one set of parasitics
#
# Writes the setup and hold slack of every timed endpoint of a routed layout,
# with the parasitics of one extraction, so that two extractions of the same
# layout can be compared endpoint by endpoint (scripts/extraction_gap.py). It
# judges nothing. Environment: GAP_LIBS (Liberty files of one corner), GAP_ODB
# (the layout as a database that this timer reads), GAP_SPEF, GAP_SDC,
# GAP_MODE, GAP_OUT.

foreach lib $::env(GAP_LIBS) {
  read_liberty $lib
}
read_db $::env(GAP_ODB)
set ::SIGNOFF_MODE $::env(GAP_MODE)
set ::clock_tree_built 1
read_spef $::env(GAP_SPEF)
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# List every endpoint with its worst path, setup first
set out [open $::env(GAP_OUT) w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "extraction slack: [llength $ends] $side endpoints from [file tail $::env(GAP_SPEF)]"
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    puts $out "$side\t$pin\t[format %.4f [get_property $end slack]]"
  }
}
close $out
