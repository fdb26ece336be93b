# Placement report and DEF

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_ODB_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Write the DEF for sign-off and the floorplan check
write_def $::env(TOP_DEF)
puts "report: wrote $::env(TOP_DEF)"

# Report the slack of each clock at the slow corner
foreach clock {clk apb_clk pix_clk} {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set first [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  puts [format "report: %-8s worst setup %7.3f ns, %5d failing ends, total %9.3f ns" \
    $clock [expr {$first eq "" ? 0.0 : [get_property $first slack]}] [llength $ends] $total]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Tell the start, end and logic levels of the worst clk paths
proc logic_levels {end} {
  set cells 0
  set buffers 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
      incr buffers
    } else {
      incr cells
    }
  }
  return [list $cells $buffers]
}
foreach end [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count $::env(TOP_REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  lassign [logic_levels $end] cells buffers
  puts [format "report: %7.3f ns  %3d levels + %2d buffers  %s -> %s" [get_property $end slack] $cells $buffers \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -to [get_clocks clk] -group_path_count 3 -fields {fanout cap slew} -digits 3
