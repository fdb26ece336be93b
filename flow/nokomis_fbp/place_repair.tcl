# Timing repair at placement

# Repair setup on the legal placement, then legalize the cells that repair moved or added
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
