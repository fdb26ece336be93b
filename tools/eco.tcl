# Router commands of the timing ECO

# Repair on extracted wires, route the changes and extract again, for as many
# rounds as gain. Clock trees stay as built (-skip_last_gasp), and the logic
# keeps its form (-skip_pin_swap), so equivalence stays quick to prove. Hold
# repair pads only the ends that miss the margin (-hold_missed_only): by
# default it also pads ends that already meet it, and on the partition that
# took 335 hold buffers where 17 brought every end to the margin.
proc eco_repair_rounds {setup_margin hold_margin} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap -skip_last_gasp -verbose} \
    -hold_args {-verbose -hold_missed_only} \
    -route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORT_DIR)/5_4_eco_drc.rpt]
}

# Count opens, dead ends and loops in the routed metal
proc eco_wiring_faults {} {
  return [check_wiring]
}
