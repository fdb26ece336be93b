# nokomis_fbp clock tree, routing and finishing settings

# Clock tree
# The trunk, root, branches and SRAM taps are placed by clock_plan.tcl, and the
# tree builder expands only the top's register tap and the two small clocks.
# IHP's fanout limit of 8 binds the leaves, and CTS_ARGS replaces every stock flag.
export TOP_SRAM
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_plan.tcl
export TOP_CLOCK_TRUNK_STEP_UM = 300
export TOP_CLOCK_OFFSET_UM = 15
export TOP_CLOCK_FORWARD_STEP_UM = 500
export CTS_ARGS = -sink_clustering_size 8 $(CTS_BOUNDS) -clk_nets {clock_registers apb_clk pix_clk_stations}

# Clock balance and timing repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC_FILE = $(TOP_SDC)
export TOP_CLOCK_DELAY_CELL = sg13g2_buf_4
export TOP_CLOCK_BALANCE_STEP_NS = 0.08
export TOP_CLOCK_BALANCE_STAGES = 16
# The SRAMs' address and data inputs hold for up to 1 ns after their clock
# pin, which the early tap mostly takes back. The margin covers the rest.
export HOLD_SLACK_MARGIN = 0.1
# Setup reads 0.6 to 0.9 ns worse at global route than after the tree, and the
# repair there is slow, so the tree stage repairs setup with this margin.
export TOP_CTS_SETUP_MARGIN_NS = 0.3

# Global route
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antenna_edge.tcl
# The global route goes on with any overflow, so that its report and map show
# where. scripts/grt_overflow.py then stops the flow before the detailed route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
# Leave the repair to the ECO on the routed layout, which times extracted wires
# with sign-off's margins. The global route step's own repair re-buffered the
# SRAM read-data nets and added hold cells, and its incremental routes left up
# to 3 tracks of overflow where the first route had none.
export SKIP_INCREMENTAL_REPAIR = 1

# Fill
# Decap cells break the kit's M1.b spacing rule, so the rows get plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS, merged with the partition's own
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(TOP_PARTITION_GDS)
