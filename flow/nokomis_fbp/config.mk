# nokomis_fbp flow settings

export DESIGN_NAME     = nokomis_fbp
export DESIGN_NICKNAME = nokomis_fbp
export PLATFORM        = ihp-sg13g2

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 6451

# Macros and corners. The partition's Liberty here is its budget view, which
# flow/top.mk passes in place of its own.
TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(TOP_PARTITION_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                        $(TOP_PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
                        $(TOP_PARTITION_LIB_FAST)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan: outline from the synthesized area
export PRE_FLOORPLAN_TCL     = $(TOP_FLOW_DIR)/outline.tcl
export TOP_SPINE_UTILIZATION = 0.65
# Spine width frozen with the RTL at aaf1da0 (65% then)
export TOP_SPINE_WIDTH_UM   = 596.16
export TOP_CHANNEL_LAYERS    = Metal3 Metal5
export TOP_CHANNEL_TRACK_USE = 0.6
export TOP_CHANNEL_MAX_UM    = 40
export TOP_CORE_MARGIN_SITES = 10
export TOP_CORE_MARGIN_ROWS  = 1
export TOP_SRAM_HALO_UM      = 10
export TOP_SRAM_GAP_UM       = 60
export TOP_SPINE_LEAST_STRIP_UM = 40

# Floorplan: macros, pixel stations and scan flops
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS           = $(TOP_FLOW_DIR)/tracks.tcl
export TOP_STATION_WIDTH_UM  = 192
export TOP_STATION_DENSITY   = 0.6
export TOP_STATION_EDGE_ROWS = 2
export TOP_CAPTURE_BITS      = 8
export TAPCELL_TCL           = $(TOP_FLOW_DIR)/rows.tcl
export TOP_MACRO_ROW_HALO_UM = 2
export MACRO_PLACE_HALO      = 2 2
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

# Power grid
export PDN_TCL               = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(TOP_FLOW_DIR)/post_pdn.tcl
# TopMetal1 straps stand in VDD and VSS pairs at both ends of every stretch of
# rails and no more than a pitch apart between. Each rail's via stack to a
# strap takes Metal2 to Metal5 tracks in every row, so it keeps to five
# columns of cuts: seven overflowed the global route, three raised the stress
# drop by a third.
export TOP_TM1_WIDTH_UM      = 3.0
export TOP_TM1_PITCH_UM      = 75.6
export TOP_TM1_PAIR_SPACING_UM = 2.0
export TOP_TM1_END_INSET_UM  = 7.0
export TOP_RAIL_VIA_COLUMNS  = 5
export TOP_TM2_WIDTH_UM      = 6.0
export TOP_TM2_PITCH_UM      = 30.24
export TOP_TM2_OFFSET_UM     = 4.0
export TOP_SRAM_TM1_WIDTH_UM  = 3.0
export TOP_SRAM_TM1_PITCH_UM  = 30.0
export TOP_SRAM_TM1_OFFSET_UM = 8.5

# Placement
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW_DIR)/west_channels.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_scan.tcl
export IO_PLACER_H     = Metal3 Metal5
export IO_PLACER_V     = Metal2
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY   = 0.65
# The ports are buffered by port_buffers.tcl, ahead of the stock step
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/port_buffers.tcl
export TOP_PORT_BUFFER_ARGS  = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_done.tcl
export TOP_SCAN_ENABLE_SPAN_UM = 300
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree, routing and finishing
include $(TOP_FLOW_DIR)/route.mk
