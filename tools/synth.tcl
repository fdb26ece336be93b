# Synthesis script

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the slow corner
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib [env_list SYNTH_EXTRA_LIBS] {
  read_liberty $lib
}

# Read the tech and cell views
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
foreach lef [env_list SYNTH_EXTRA_LEFS] {
  read_lef $lef
}

# Keep scan flops, clock gates, hold and three-state cells out of the mapping
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dfrbp_2 sg13g2_sighold
              sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
foreach parameter [env_list SYNTH_PARAMS] {
  read_rtl -parameter $parameter
}
foreach box [env_list SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[env_list SYNTH_FILES]
link_design $top

# Constrain at the sign-off period
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_netlist $out/$top.v
puts "synthesis: wrote $out/$top.v"
