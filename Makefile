# nokomis-fbp build

include tools/tools.mk
-include flow/top.mk
include ci.mk
include checks.mk
include mutants.mk
-include figures.mk
-include flat.mk
include handoff.mk

# The steps of make signoff. The make files below add theirs, and CI's.
SIGNOFF_STEPS = partition-signoff top-signoff checks-routed flat-timing figures \
  partition-floorplan-check top-floorplan-check

include power.mk
include scan_enable.mk
include stress.mk
include density.mk
include budget.mk
include address_reset.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TMPDIR := /tmp

# Partition sources
# The RTL's own LANES holds unless LANES is given, as for a trial at another size.
PARTITION_PARAMS = $(if $(LANES),LANES=$(LANES))
PARTITION_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PARTITION_SDC = constraints/bp_partition.sdc
PARTITION_FLOORPLAN_HOOKS = $(addprefix flow/bp_partition/,config.mk outline.tcl column.tcl scan_swap.tcl \
  tracks.tcl macros.tcl pdn.tcl fastroute.tcl)
PARTITION_PLACE_HOOKS = $(addprefix flow/bp_partition/,config.mk place_scan.tcl scan_stitch.tcl \
  scan_enable.tcl pins.tcl port_buffers.tcl)
PARTITION_CTS_HOOKS = $(addprefix flow/bp_partition/,config.mk route.mk clock_split.tcl clock_tap.tcl \
  cts_repair.tcl) $(PARTITION_SDC) tools/tools.mk
PARTITION_ROUTE_HOOKS = $(addprefix flow/bp_partition/,route.mk antenna_edge.tcl)

# Partition build folders
PARTITION_BUILD ?= build/bp_partition
PARTITION_SYNTH = $(PARTITION_BUILD)/synth
PARTITION_WORK = $(CURDIR)/$(PARTITION_BUILD)/flow
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/bp_partition/base
# The timing ECO on the routed layout is the flow's variant eco, which holds
# the final database, reports and GDS.
PARTITION_FINAL = $(PARTITION_WORK)/results/ihp-sg13g2/bp_partition/eco
PARTITION_ECO_LOGS = $(PARTITION_WORK)/logs/ihp-sg13g2/bp_partition/eco
PARTITION_ECO_REPORTS = $(PARTITION_WORK)/reports/ihp-sg13g2/bp_partition/eco
PARTITION_PLACED = $(PARTITION_BUILD)/placed
PARTITION_ROUTED = $(PARTITION_BUILD)/routed
PARTITION_ABSTRACT = $(PARTITION_BUILD)/abstract
PARTITION_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bp_partition/config.mk WORK_HOME=$(PARTITION_WORK)

.PHONY: all partition partition-synth partition-floorplan partition-place partition-cts \
        partition-grt partition-route partition-eco partition-final partition-routed partition-abstract \
        partition-equivalence partition-early partition-signoff clean-partition \
        top-signoff signoff checks-routed

all: partition
ifneq ($(wildcard flow/top.mk),)
all: top-place
endif

# Rebuild every partition result from the committed sources
partition: partition-place partition-routed partition-abstract partition-equivalence partition-early

# Synthesis
partition-synth: $(PARTITION_SYNTH)/bp_partition.v

$(PARTITION_SYNTH)/bp_partition.v: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl $(PARTITION_BUILD)/parameters
	rm -rf $(PARTITION_SYNTH) && mkdir -p $(PARTITION_SYNTH)
	SYNTH_TOP=bp_partition SYNTH_OUT=$(PARTITION_SYNTH) SYNTH_SDC=$(PARTITION_SDC) \
	SYNTH_PARAMS="$(PARTITION_PARAMS)" SYNTH_FILES="$(PARTITION_RTL)" THREADS=$(THREADS) \
	  $(call SYNTH_CMD,$(PARTITION_SYNTH)) 2>&1 | tee $(PARTITION_SYNTH)/synth.log

# Record the parameters, so that a change of LANES synthesizes again
$(PARTITION_BUILD)/parameters: FORCE
	mkdir -p $(@D)
	echo '$(PARTITION_PARAMS)' | cmp -s - $@ || echo '$(PARTITION_PARAMS)' >$@

FORCE:

# Floorplan: outline, scan flops, macros, rows and power grid
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb

$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_SYNTH)/bp_partition.v
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_SYNTH)/bp_partition.v $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(PARTITION_FLOW_MAKE) do-1_synth

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_FLOORPLAN_HOOKS)
	$(PARTITION_FLOW_MAKE) do-floorplan

# Placement: chains, pins, global and detailed placement
partition-place: $(PARTITION_PLACED)/bp_partition.def

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_PLACE_HOOKS)
	$(PARTITION_FLOW_MAKE) do-place

$(PARTITION_PLACED)/bp_partition.def: $(PARTITION_RESULTS)/3_place.odb flow/bp_partition/report.tcl \
  flow/bp_partition/scan_trace.tcl flow/bp_partition/picture.tcl
	mkdir -p $(PARTITION_PLACED)
	ODB=$< OUT=$(PARTITION_PLACED) $(PNR_CMD) flow/bp_partition/report.tcl 2>&1 | tee $(PARTITION_PLACED)/report.log
	QT_QPA_PLATFORM=offscreen DEF=$@ OUT=$(PARTITION_PLACED) \
	  openroad -no_splash -exit flow/bp_partition/picture.tcl 2>&1 | tee $(PARTITION_PLACED)/picture.log

# Clock tree: registers first, then the early SRAM tap, then setup and hold repair
partition-cts: $(PARTITION_RESULTS)/4_cts.odb

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_CTS_HOOKS)
	$(PARTITION_FLOW_MAKE) do-cts

# Global route with the edge diodes and antenna repair
partition-grt: $(PARTITION_RESULTS)/5_1_grt.odb

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_ROUTE_HOOKS)
	$(PARTITION_FLOW_MAKE) do-grt

# Detailed route and fill cells
partition-route: $(PARTITION_RESULTS)/5_route.odb

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_1_grt.odb
	$(PARTITION_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed layout, with margins for sign-off's extraction
partition-eco: $(PARTITION_FINAL)/5_route.odb

include flow/bp_partition/eco.mk

SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAMS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAMS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

$(PARTITION_FINAL)/5_route.odb: $(PARTITION_RESULTS)/5_route.odb flow/eco.tcl flow/cut_resistance.tcl tools/eco.tcl \
  flow/bp_partition/eco.mk $(PARTITION_SDC)
	mkdir -p $(PARTITION_FINAL) $(PARTITION_ECO_LOGS) $(PARTITION_ECO_REPORTS)
	cp $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_FINAL)/5_route.sdc
	ODB=$< OUT=$@.tmp REPORT_DIR=$(PARTITION_ECO_REPORTS) ECO_SDC=$(PARTITION_SDC) \
	  ECO_SLOW_LIBS="$(SLOW_CELLS) $(SLOW_SRAMS)" ECO_FAST_LIBS="$(FAST_CELLS) $(FAST_SRAMS)" \
	  ECO_KEEP_CELLS="$(PARTITION_ECO_KEEP_CELLS)" \
	  ECO_SETUP_MARGIN=$(PARTITION_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PARTITION_ECO_HOLD_MARGIN) \
	  ECO_SCAN_HOLD_MARGIN=$(PARTITION_ECO_SCAN_HOLD_MARGIN) \
	  FILL_CELLS="$(PARTITION_FILL_CELLS)" \
	  $(PNR_CMD) flow/eco.tcl 2>&1 | tee $(PARTITION_ECO_LOGS)/5_4_eco.log
	mv $@.tmp $@

# Final report, extraction and GDS of the repaired layout. The finishing step
# draws the metal fill of flow/bp_partition/fill.json into the database, so
# that the DEF and the GDS both carry it, from the outline less each layer's
# space to it (flow/fill_outline.tcl).
FILL_HOOKS = flow/fill_outline.tcl flow/fill_groups.py
PARTITION_METAL_FILL = USE_FILL=1 FILL_CONFIG=$(CURDIR)/flow/bp_partition/fill.json \
  PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/fill_outline.tcl
partition-final: $(PARTITION_FINAL)/6_final.gds

$(PARTITION_FINAL)/6_final.gds $(PARTITION_FINAL)/6_final.odb &: $(PARTITION_FINAL)/5_route.odb flow/bp_partition/fill.json \
  $(FILL_HOOKS)
	$(PARTITION_FLOW_MAKE) FLOW_VARIANT=eco $(PARTITION_METAL_FILL) do-finish || { \
	  echo "partition-final: extraction refused the routed layout, so the final report uses global-route estimates"; \
	  $(PARTITION_FLOW_MAKE) FLOW_VARIANT=eco $(PARTITION_METAL_FILL) RCX_RULES= do-6_report; }
	$(PARTITION_FLOW_MAKE) FLOW_VARIANT=eco $(PARTITION_METAL_FILL) do-gds

# Timing at each corner with extracted wires, clock figures, netlists and picture
partition-routed: $(PARTITION_ROUTED)/bp_partition.def

$(PARTITION_ROUTED)/bp_partition.def: $(PARTITION_FINAL)/6_final.gds flow/bp_partition/route_report.tcl \
  flow/cut_resistance.tcl flow/bp_partition/picture.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION_ROUTED)
	for corner in slow fast; do \
	  ODB=$(PARTITION_FINAL)/6_final.odb OUT=$(PARTITION_ROUTED) CORNER=$$corner \
	    $(PNR_CMD) flow/bp_partition/route_report.tcl 2>&1 | tee $(PARTITION_ROUTED)/$$corner.log; \
	done
	QT_QPA_PLATFORM=offscreen DEF=$@ OUT=$(PARTITION_ROUTED) IMAGE=bp_partition_route.png \
	  openroad -no_splash -exit flow/bp_partition/picture.tcl 2>&1 | tee $(PARTITION_ROUTED)/picture.log

# Abstract for the top: LEF and one timing view a corner
PARTITION_VIEWS = $(PARTITION_ABSTRACT)/bp_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_ABSTRACT)/bp_partition_$(corner).lib)

partition-abstract: $(PARTITION_VIEWS)

# The views come from the routed partition once it exists or is being built,
# and from the placement before.
ifneq ($(wildcard $(PARTITION_FINAL)/6_final.odb)$(filter all partition partition-final partition-routed,$(or $(MAKECMDGOALS),all)),)
PARTITION_VIEW_SOURCE = $(PARTITION_FINAL)/6_final.odb
PARTITION_VIEW_ROUTED = 1
else
PARTITION_VIEW_SOURCE = $(PARTITION_RESULTS)/3_place.odb
PARTITION_VIEW_ROUTED = 0
endif

# Record which layout the views come from, so that views written from the
# placement are written again once the routed partition exists, even where
# they are newer than it
$(PARTITION_ABSTRACT)/source: FORCE
	mkdir -p $(@D)
	echo '$(PARTITION_VIEW_SOURCE)' | cmp -s - $@ || echo '$(PARTITION_VIEW_SOURCE)' >$@

$(PARTITION_VIEWS) &: $(PARTITION_VIEW_SOURCE) $(PARTITION_ABSTRACT)/source flow/bp_partition/abstract.tcl \
  flow/cut_resistance.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION_ABSTRACT)
	for corner in slow typ fast; do \
	  ODB=$< OUT=$(PARTITION_ABSTRACT) CORNER=$$corner TIMING_VIEW=1 ROUTED=$(PARTITION_VIEW_ROUTED) \
	    $(PNR_CMD) flow/bp_partition/abstract.tcl 2>&1 | tee $(PARTITION_ABSTRACT)/$$corner.log; \
	done

# Equivalence of the routed netlist to the RTL, in functional mode
PARTITION_EQUIV = $(realpath build)/bp_partition/equivalence

partition-equivalence: $(PARTITION_ROUTED)/bp_partition.def
	rm -rf $(PARTITION_EQUIV) && mkdir -p $(PARTITION_EQUIV)/in
	cp $(PARTITION_ROUTED)/bp_partition_functional.v $(PARTITION_EQUIV)/in/netlist.v
	cp -r $(PARTITION_SYNTH)/stages $(PARTITION_EQUIV)/in/stages
	$(call equiv_reference,bp_partition,$(PARTITION_PARAMS),,$(SLOW_CELLS) $(SLOW_SRAMS),\
	  $(PARTITION_EQUIV)/in/reference.v,$(PARTITION_RTL)) 2>&1 | tee $(PARTITION_EQUIV)/reference.log
	$(call equiv_job,$(PARTITION_EQUIV)/job.yaml,in/reference.v,in/netlist.v,bp_partition,clk,{scan_en: 0},in/stages,$(SLOW_CELLS) $(SLOW_SRAMS),{rst_n: 0})
	cd $(PARTITION_EQUIV) && $(EQUIV_CMD)

# Constraints and taps on the placed layout
partition-early: $(PARTITION_PLACED)/bp_partition.def
	signoff run signoff/bp_partition.toml -j $(THREADS) --early $< --out $(PARTITION_BUILD)/early

# Whole sign-off of the routed partition, in both modes
partition-signoff: $(PARTITION_ROUTED)/bp_partition.def
	signoff run signoff/bp_partition.toml -j $(THREADS) --out $(PARTITION_BUILD)/signoff

# Whole sign-off of the routed top, in both modes
top-signoff:
	signoff run signoff/nokomis_fbp.toml -j $(THREADS) --out build/nokomis_fbp/signoff

# Rebuild both levels from the checkout to GDS, then run the steps of
# SIGNOFF_STEPS in their order. Each step runs even when an earlier one fails,
# and the last line gives the count of failed steps.
signoff:
	$(MAKE) --no-print-directory partition top-final top-routed top-equivalence
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

checks-routed:
	$(MAKE) --no-print-directory checks CHECK_STAGE=routed

clean-partition:
	rm -rf $(PARTITION_BUILD)

# CI runs every step that ci.mk and the files above list
.PHONY: $(CI_STEPS)
ci-steps: $(CI_STEPS)
