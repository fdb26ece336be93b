# bp_partition flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_DIR)/flow/bp_partition
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = bp_partition
export DESIGN_NICKNAME = bp_partition
export PLATFORM = ihp-sg13g2

# Synthesis
# The netlist comes from the project's own synthesis step (make partition-synth).
export VERILOG_FILES = $(PROJECT_DIR)/build/bp_partition/synth/bp_partition.v
export SDC_FILE = $(PROJECT_DIR)/constraints/bp_partition.sdc

# Libraries and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/outline.tcl
# Core width frozen with the RTL at aaf1da0 (62% starting utilization then)
export PARTITION_CORE_WIDTH_UM = 1370.40
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/scan_swap.tcl
export MAKE_TRACKS = $(PARTITION_FLOW)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
# The halos are the macros' own blockages, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_FLOW)/place_scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/port_buffers.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree, routing and finishing
include $(PARTITION_FLOW)/route.mk
