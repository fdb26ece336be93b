# bp_partition clock tree, routing and finishing settings

# Clock tree
# The SRAM clock pins leave the core clock before the tree and return on an
# early tap after it. IHP's fanout limit of 8 binds the leaves, and CTS_ARGS
# replaces every stock flag, so each one is given here. The skew and slew
# bounds of the tree builder come from the tool bindings.
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_split.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 $(CTS_BOUNDS)

# Timing repair after the tree
# The port budgets follow the tree, so the constraints are read again once it
# is built, and setup and hold are repaired there rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/cts_repair.tcl
export PARTITION_SDC_FILE = $(PROJECT_DIR)/constraints/bp_partition.sdc
# The SRAMs' address and data inputs hold for 0.7 to 1.0 ns after their clock
# pin, which the early tap mostly takes back. The margin covers the rest, and
# the routed tap wires, which reach the SRAM pins up to 0.1 ns later than the
# placement estimate: with 0.1 ns the accumulators' write data missed hold by
# 0.084 ns at the fast corner once routed.
export HOLD_SLACK_MARGIN = 0.2
# The scan links get their own, smaller margin: each joins two flops that
# stitching by location puts close together, mostly on one leaf net.
export SCAN_HOLD_SLACK_MARGIN = 0.05
# Setup is repaired with 0.3 ns in hand after the tree,
# because the read-modify-write and lane paths lost that much to detours
# between the placement estimate and the extracted layout.
export SETUP_SLACK_MARGIN = 0.3

# Global route
# Timing is not repaired at global route. There the estimate of one leaf
# buffer of the register tree read 1.05 ns at the fast corner where the
# extracted layout gives 0.15 ns, and hold repair put up to 2.4 ns of delay
# cells on the footprint inputs behind it, which then missed setup by 0.66 ns.
# Setup and hold are repaired after the tree on placement estimates, and the
# routed layout is judged with extraction.
export SKIP_INCREMENTAL_REPAIR = 1
# The floorplan reads the layer adjustments, so the placer sees the same room
# for wires as the router.
export FASTROUTE_TCL = $(PARTITION_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/antenna_edge.tcl
# The projection band's east end stays 2 to 3% over the global router's
# capacity at these adjustments, and the detailed router clears it, so the
# global route goes on with that overflow rather than stop.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion

# Fill
# Decap cells break the kit's M1.b spacing rule, so the rows are filled with
# plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
