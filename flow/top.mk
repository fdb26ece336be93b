# Top level flow

TOP_DIR      := $(CURDIR)/build/nokomis_fbp
TOP_FLOW     := $(CURDIR)/flow/nokomis_fbp
TOP_SDC      := $(CURDIR)/constraints/nokomis_fbp.sdc
TOP_RTL      ?= $(sort $(wildcard $(CURDIR)/rtl/common/*.sv)) \
                $(sort $(wildcard $(CURDIR)/rtl/partition/*.sv)) \
                $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
TOP_NETLIST  := $(TOP_DIR)/synth/nokomis_fbp.v
TOP_RESULTS  := $(TOP_DIR)/orfs/results/ihp-sg13g2/nokomis_fbp/base
# The timing ECO on the routed layout is the flow's variant eco, which holds
# the final database, reports and GDS.
TOP_FINAL    := $(TOP_DIR)/orfs/results/ihp-sg13g2/nokomis_fbp/eco
TOP_PLACED   := $(TOP_DIR)/nokomis_fbp_placed.def
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Partition views, slow and fast
TOP_PARTITION_DIR      ?= build/bp_partition/abstract
TOP_PARTITION_LEF      ?= $(TOP_PARTITION_DIR)/bp_partition.lef
TOP_PARTITION_LIB_SLOW ?= $(TOP_PARTITION_DIR)/bp_partition_slow.lib
TOP_PARTITION_LIB_FAST ?= $(TOP_PARTITION_DIR)/bp_partition_fast.lib

# Budget views of the partition, for the flow's timing repairs and the ECO.
# Each budgeted pin's setup and hold arcs, or its clock-to-output arcs, hold
# the port budget counted from the partition's reference register, so that
# the flow keeps the top's share of every boundary path within its budget.
# Synthesis, the reports and sign-off time the partition by its own views.
TOP_BUDGET_DIR      := $(TOP_DIR)/budget_views
TOP_BUDGET_LIB_SLOW := $(TOP_BUDGET_DIR)/bp_partition_slow.lib
TOP_BUDGET_LIB_FAST := $(TOP_BUDGET_DIR)/bp_partition_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_DIR)/orfs \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_PARTITION_LEF=$(abspath $(TOP_PARTITION_LEF)) \
  TOP_PARTITION_LIB_SLOW=$(TOP_BUDGET_LIB_SLOW) TOP_PARTITION_LIB_FAST=$(TOP_BUDGET_LIB_FAST)
TOP_OWN_VIEWS = TOP_PARTITION_LIB_SLOW=$(abspath $(TOP_PARTITION_LIB_SLOW)) \
  TOP_PARTITION_LIB_FAST=$(abspath $(TOP_PARTITION_LIB_FAST))

.PHONY: top-synth top-floorplan top-place top-def top-picture top-early

# Synthesis, partitions as boxes of their Liberty view
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF)
	mkdir -p $(TOP_DIR)/synth
	@echo "top-synth: $(words $(TOP_RTL)) RTL files, log in $(TOP_DIR)/synth/synth.log"
	SYNTH_TOP=nokomis_fbp SYNTH_OUT=$(TOP_DIR)/synth SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=bp_partition SYNTH_EXTRA_LIBS=$(abspath $(TOP_PARTITION_LIB_SLOW)) \
	  SYNTH_EXTRA_LEFS=$(abspath $(TOP_PARTITION_LEF)) PLATFORM_DIR=$(TOP_PLATFORM) THREADS=$(THREADS) \
	  $(call SYNTH_CMD,$(TOP_DIR)/synth) >$(TOP_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/synth/synth.log; exit 1; }
	@grep -i "area\|cells\|wns\|tns" $(TOP_DIR)/synth/area.txt $(TOP_DIR)/synth/synth.log | tail -8

# Hand the netlist and constraints to the stock flow
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW)/repair_limits.sdc $(TOP_BUDGET_LIB_SLOW)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cat $(TOP_SDC) $(TOP_FLOW)/repair_limits.sdc >$(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# Budget views, from the partition's own views and the budgets of its
# constraints as its own session reads them, with the layout that the views
# come from
.PHONY: top-budget-views
top-budget-views: $(TOP_BUDGET_LIB_SLOW)

top_budget_view = $(call budget_session,partition,func,$(1),BUDGET_PARTITION_DB=$(PARTITION_VIEW_SOURCE) \
    BUDGET_PARTITION_SPEF=$(TOP_PARTITION_DIR)/bp_partition_$(1).spef,$(TOP_BUDGET_DIR)) && \
  python3 scripts/budget_views.py --view $(TOP_PARTITION_DIR)/bp_partition_$(1).lib \
    --table $(TOP_BUDGET_DIR)/partition_func_$(1).tsv --sdc $(TOP_SDC) --out $(TOP_BUDGET_DIR)/bp_partition_$(1).lib \
    --margin $(TOP_BUDGET_SETUP_MARGIN) $(TOP_BUDGET_HOLD_MARGIN) \
    --repair-margin $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) >$(TOP_BUDGET_DIR)/$(1).log && \
  grep -v "^budget views: [a-z_]*\[[1-9]" $(TOP_BUDGET_DIR)/$(1).log | sed -n '2p;$$p'

$(TOP_BUDGET_LIB_SLOW) $(TOP_BUDGET_LIB_FAST) &: $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST) $(TOP_SDC) \
  $(CURDIR)/constraints/bp_partition.sdc $(CURDIR)/scripts/port_budget.tcl $(CURDIR)/scripts/budget_views.py \
  $(TOP_FLOW)/eco.mk
	mkdir -p $(TOP_BUDGET_DIR)
	$(call top_budget_view,slow)
	$(call top_budget_view,fast)

# Floorplan, macros, scan swap and power grid, again whenever one of their hooks changes
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,config.mk outline.tcl floorplan.tcl scan_swap.tcl tracks.tcl \
  rows.tcl pdn.tcl post_pdn.tcl)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS) $(TOP_BUDGET_LIB_SLOW)
	$(TOP_ORFS) do-floorplan

# Placement with scan stitching, then the report, the DEF and the picture
TOP_PLACE_HOOKS := $(addprefix $(TOP_FLOW)/,config.mk pins.tcl west_channels.tcl port_buffers.tcl place_scan.tcl \
  scan_stitch.tcl scan_enable_again.tcl global_place_done.tcl place_repair.tcl) \
  $(CURDIR)/flow/bp_partition/scan_enable.tcl
top-place: $(TOP_PLACED)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_ORFS) do-place

$(TOP_PLACED): $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.tcl
	$(MAKE) --no-print-directory top-def top-picture

# Rerun one stage of the stock flow from its saved input, such as top-step-3_3_place_gp
top-step-%:
	$(TOP_ORFS) do-$*

top-def:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_ODB_SDC=$(TOP_RESULTS)/3_place.sdc TOP_DEF=$(TOP_PLACED) \
	  TOP_PLATFORM=$(TOP_PLATFORM) TOP_REPORT_PATHS=20 \
	  TOP_SLOW_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(TOP_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(abspath $(TOP_PARTITION_LIB_SLOW))" \
	  TOP_FAST_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    $(TOP_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(abspath $(TOP_PARTITION_LIB_FAST))" \
	  $(PNR_CMD) $(TOP_FLOW)/report.tcl 2>&1 | tee $(TOP_DIR)/place_report.log

top-picture:
	TOP_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PARTITION_LEF)" \
	  TOP_DEF=$(TOP_PLACED) TOP_PICTURE=$(TOP_DIR)/nokomis_fbp_place.png TOP_PICTURE_UM_PER_PIXEL=3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl
	convert $(TOP_DIR)/nokomis_fbp_place.png -colors 32 PNG8:$(TOP_DIR)/nokomis_fbp_place_small.png
	@echo "top-picture: wrote $(TOP_DIR)/nokomis_fbp_place_small.png for the run record"

# Constraints and taps before routing, on the placed DEF
top-early: $(TOP_PLACED)
	signoff run signoff/nokomis_fbp.toml --early $(TOP_PLACED) -D partition=$(TOP_PARTITION_DIR) -j $(THREADS) \
	  --out $(TOP_DIR)/early

# Floorplan check: utilization and channels of both placed levels, and the check's own cases
TOP_CHECK := python3 scripts/floorplan_check.py --lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef \
  --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
TOP_CHECK_CASES := tests/cases/floorplan_check
TOP_SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: floorplan-check floorplan-check-cases top-floorplan-check partition-floorplan-check grt-overflow-cases

floorplan-check: floorplan-check-cases top-floorplan-check partition-floorplan-check

top-floorplan-check: $(TOP_PLACED)
	$(TOP_CHECK) --lef $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(TOP_PARTITION_LEF) \
	  --def $(TOP_PLACED) --max-utilization 0.75 --max-die 7.0

# With FLOORPLAN_PENDING set, as CI sets it to signoff/pending, the placed
# utilization may rise to the figure of the partition's pending row, and any
# other miss still fails. make signoff leaves it unset and holds the partition to 70%.
partition-floorplan-check: build/bp_partition/placed/bp_partition.def
	$(TOP_CHECK) --lef $(TOP_SRAM_LEFS)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(TOP_SRAM_LEFS)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --def build/bp_partition/placed/bp_partition.def --max-utilization 0.70 \
	  $(if $(FLOORPLAN_PENDING),--pending $(FLOORPLAN_PENDING) --pending-key floorplan_check_partition)

# A case that must fail: $(1) the message it must print, $(2) options of the check
floorplan_case = echo "floorplan-check-cases: $(strip $(2))"; \
  out=$$(python3 scripts/floorplan_check.py --lef $(TOP_CHECK_CASES)/cells.lef --max-utilization 0.70 \
    $(2)) && { echo "$$out"; echo "floorplan-check-cases: $(2) passed, but must fail"; exit 1; }; \
  grep -q -- '$(1)' <<<"$$out" || { echo "$$out"; echo "floorplan-check-cases: $(2) failed without '$(1)'"; exit 1; }; \
  grep -E "MISS|FAIL" <<<"$$out"

# The good case must pass, and the wide channel, the unknown cell and a die
# over its limit must fail. With the pending row of the cases, the layout at
# the listed 80.8% must pass, and a layout over it, the wide channel, the
# unknown cell, a die over its limit and a row without its figure must fail.
floorplan-check-cases:
	python3 scripts/floorplan_check.py --lef $(TOP_CHECK_CASES)/cells.lef \
	  --def $(TOP_CHECK_CASES)/good.def --max-utilization 0.70
	@$(call floorplan_case,channel u_partition_sw north,--def $(TOP_CHECK_CASES)/wide_channel.def)
	@$(call floorplan_case,which no LEF defines,--def $(TOP_CHECK_CASES)/unknown_master.def)
	@$(call floorplan_case,die of 0.156 mm2 over,--def $(TOP_CHECK_CASES)/good.def --max-die 0.1)
	python3 scripts/floorplan_check.py --lef $(TOP_CHECK_CASES)/cells.lef --def $(TOP_CHECK_CASES)/listed.def \
	  --max-utilization 0.70 --pending $(TOP_CHECK_CASES)/pending
	@$(call floorplan_case,core utilization 80.8% over 70.0%,--def $(TOP_CHECK_CASES)/listed.def)
	@$(call floorplan_case,84.0% over 70.0% and over the 80.8%,--def $(TOP_CHECK_CASES)/over_listed.def \
	  --pending $(TOP_CHECK_CASES)/pending)
	@$(call floorplan_case,channel u_partition_sw north,--def $(TOP_CHECK_CASES)/wide_channel.def \
	  --pending $(TOP_CHECK_CASES)/pending)
	@$(call floorplan_case,which no LEF defines,--def $(TOP_CHECK_CASES)/unknown_master.def \
	  --pending $(TOP_CHECK_CASES)/pending)
	@$(call floorplan_case,die of 0.004 mm2 over,--def $(TOP_CHECK_CASES)/listed.def --max-die 0.001 \
	  --pending $(TOP_CHECK_CASES)/pending)
	@$(call floorplan_case,row gives no placed utilization figure,--def $(TOP_CHECK_CASES)/listed.def \
	  --pending $(TOP_CHECK_CASES)/pending_no_figure)
	@echo "floorplan-check-cases: the check passed the good case and the listed utilization, and failed the nine bad ones"

# The overflow check must pass a clean global route and fail one with overflow
# in its table, one with overflow after repair and one without a table
GRT_CASES := tests/cases/grt_overflow
grt-overflow-cases:
	python3 scripts/grt_overflow.py $(GRT_CASES)/clean.log
	! python3 scripts/grt_overflow.py $(GRT_CASES)/overflow.log
	! python3 scripts/grt_overflow.py $(GRT_CASES)/repair.log
	! python3 scripts/grt_overflow.py $(GRT_CASES)/no_table.log
	@echo "grt-overflow-cases: the check passed the clean route and failed the three bad ones"

# Equivalence of the routed netlist, or of the placed one before routing, to the RTL in functional
# mode. The partitions and the geometry SRAMs are compared at their pins, and the scan outputs are
# taken off both sides. Glitches on clocks and resets and the APB crossing are not checked here,
# because the job has three clocks.
TOP_EQUIV      := $(realpath build)/nokomis_fbp/equivalence
TOP_EQUIV_LIBS  = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(realpath $(dir $(TOP_PARTITION_LIB_SLOW)))/$(notdir $(TOP_PARTITION_LIB_SLOW))
TOP_EQUIV_RESETS = {rst_n: 0$(comma) apb_rst_n: 0$(comma) pix_rst_n: 0}

# The routed netlist is taken once the routed top exists or is being built
ifneq ($(wildcard $(TOP_FINAL)/6_final.odb)$(filter top-final top-routed,$(MAKECMDGOALS)),)
TOP_EQUIV_STAGE = routed
TOP_EQUIV_ODB = $(TOP_FINAL)/6_final.odb
else
TOP_EQUIV_STAGE = placed
TOP_EQUIV_ODB = $(TOP_RESULTS)/3_place.odb
endif

.PHONY: top-equivalence top-equivalence-fault

# Fill and antenna cells are left out of the netlist, since they have no function
top-equivalence: $(if $(filter routed,$(TOP_EQUIV_STAGE)),$(TOP_EQUIV_ODB),$(TOP_PLACED))
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	cp -r $(TOP_DIR)/synth/stages $(TOP_EQUIV)/in/stages
	@echo "top-equivalence: writing the $(TOP_EQUIV_STAGE) netlist without its scan outputs and physical cells"
	printf '%s\n' "read_db $(TOP_EQUIV_ODB)" \
	  'set block [ord::get_db_block]' \
	  'foreach bterm [$$block getBTerms] {' \
	  '  if {[string match {scan_out\[*} [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' \
	  '}' \
	  'set physical {}' \
	  'foreach inst [$$block getInsts] {' \
	  '  set master [$$inst getMaster]' \
	  '  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$$master getType]]} {' \
	  '    dict incr physical [$$master getName]' \
	  '  }' \
	  '}' \
	  'puts "top-equivalence: left out $$physical"' \
	  'set netlist $(TOP_EQUIV)/in/netlist.v' \
	  'if {[dict size $$physical]} {' \
	  '  write_verilog -remove_cells [dict keys $$physical] $$netlist' \
	  '} else {' \
	  '  write_verilog $$netlist' \
	  '}' >$(TOP_EQUIV)/netlist.tcl
	$(PNR_CMD) $(TOP_EQUIV)/netlist.tcl 2>&1 | tee $(TOP_EQUIV)/netlist.log
	@echo "top-equivalence: writing the reference from $(words $(TOP_RTL)) RTL files"
	$(call equiv_reference,nokomis_fbp,,bp_partition,$(TOP_EQUIV_LIBS),$(TOP_EQUIV)/in/reference.v,$(TOP_RTL)) \
	  2>&1 | tee $(TOP_EQUIV)/reference.log
	$(call equiv_job,$(TOP_EQUIV)/job.yaml,in/reference.v,in/netlist.v,nokomis_fbp,clk apb_clk pix_clk,{scan_en: 0},in/stages,$(TOP_EQUIV_LIBS),$(TOP_EQUIV_RESETS))
	@echo "top-equivalence: proving, log in $(TOP_EQUIV)/$(EQUIV_LOG)"
	cd $(TOP_EQUIV) && $(EQUIV_CMD)

# The same job on a copy of the netlist whose first nand2 is a nor2 must end in a difference,
# not in a refusal or an undecided proof
top-equivalence-fault: top-equivalence
	rm -rf $(TOP_EQUIV)_fault && mkdir -p $(TOP_EQUIV)_fault
	cp -r $(TOP_EQUIV)/in $(TOP_EQUIV)/job.yaml $(TOP_EQUIV)_fault/
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(TOP_EQUIV)_fault/in/netlist.v
	! cmp -s $(TOP_EQUIV)/in/netlist.v $(TOP_EQUIV)_fault/in/netlist.v
	cd $(TOP_EQUIV)_fault; status=0; $(EQUIV_CMD) || status=$$?; \
	  echo "top-equivalence-fault: exit $$status"; test $$status -eq $(EQUIV_DIFFERENCE_EXIT)
	@echo "top-equivalence-fault: the netlist with one gate changed failed, as it must"

# Clock tree, routing and finishing, each stage again whenever one of its hooks changes
TOP_PARTITION_GDS ?= $(PARTITION_FINAL)/6_final.gds
TOP_CTS_HOOKS := $(addprefix $(TOP_FLOW)/,route.mk clock_plan.tcl cts_repair.tcl) $(TOP_SDC)
TOP_GRT_HOOKS := $(addprefix $(TOP_FLOW)/,fastroute.tcl antenna_edge.tcl)
TOP_ROUTED := $(TOP_DIR)/routed/nokomis_fbp.def

.PHONY: top-cts top-grt top-route top-final top-routed

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS)
	$(TOP_ORFS) do-cts

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# The detailed route starts only from a global route without overflow
TOP_GRT_LOG := $(TOP_DIR)/orfs/logs/ihp-sg13g2/nokomis_fbp/base/5_1_grt.log

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_HOOKS) $(CURDIR)/scripts/grt_overflow.py
	$(TOP_ORFS) do-grt
	python3 scripts/grt_overflow.py $(TOP_GRT_LOG) || { mv $@ $@.overflow; exit 1; }

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed layout, with margins for sign-off's extraction
include $(TOP_FLOW)/eco.mk

.PHONY: top-eco
top-eco: $(TOP_FINAL)/5_route.odb

$(TOP_FINAL)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/cut_resistance.tcl $(CURDIR)/tools/eco.tcl $(TOP_FLOW)/eco.mk $(TOP_SDC) \
  $(TOP_FLOW)/repair_limits.sdc $(TOP_BUDGET_LIB_SLOW)
	mkdir -p $(TOP_FINAL) $(TOP_DIR)/orfs/logs/ihp-sg13g2/nokomis_fbp/eco $(TOP_DIR)/orfs/reports/ihp-sg13g2/nokomis_fbp/eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_FINAL)/5_route.sdc
	ODB=$< OUT=$@.tmp REPORT_DIR=$(TOP_DIR)/orfs/reports/ihp-sg13g2/nokomis_fbp/eco ECO_SDC=$(TOP_SDC) \
	  ECO_REPAIR_LIMITS=$(TOP_FLOW)/repair_limits.sdc \
	  PLATFORM_DIR=$(TOP_PLATFORM) \
	  ECO_SLOW_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(TOP_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(TOP_BUDGET_LIB_SLOW)" \
	  ECO_FAST_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    $(TOP_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(TOP_BUDGET_LIB_FAST)" \
	  ECO_KEEP_CELLS="$(TOP_ECO_KEEP_CELLS)" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SCAN_HOLD_MARGIN=$(TOP_ECO_SCAN_HOLD_MARGIN) FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(PNR_CMD) $(CURDIR)/flow/eco.tcl 2>&1 | tee $(TOP_DIR)/orfs/logs/ihp-sg13g2/nokomis_fbp/eco/5_4_eco.log
	mv $@.tmp $@

# The partition's GDS, with its SRAMs, is merged into the top's. The
# finishing step draws the metal fill of flow/nokomis_fbp/fill.json into the
# database, so that the DEF and the GDS both carry it, from the outline less
# each layer's space to it (flow/fill_outline.tcl).
top-final: $(TOP_FINAL)/6_final.gds

TOP_FILL_HOOKS := $(CURDIR)/flow/fill_outline.tcl $(CURDIR)/flow/fill_groups.py
TOP_METAL_FILL = USE_FILL=1 FILL_CONFIG=$(CURDIR)/flow/nokomis_fbp/fill.json \
  PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/fill_outline.tcl

$(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.odb &: $(TOP_FINAL)/5_route.odb flow/nokomis_fbp/fill.json $(TOP_FILL_HOOKS)
	$(TOP_ORFS) $(TOP_OWN_VIEWS) FLOW_VARIANT=eco TOP_PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) $(TOP_METAL_FILL) do-finish
	$(TOP_ORFS) $(TOP_OWN_VIEWS) FLOW_VARIANT=eco TOP_PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) $(TOP_METAL_FILL) do-gds

# Extracted timing at both corners, clock figures, the DEF and the picture
top-routed: $(TOP_ROUTED)

$(TOP_ROUTED): $(TOP_FINAL)/6_final.odb $(TOP_FLOW)/route_report.tcl $(CURDIR)/flow/cut_resistance.tcl \
  $(TOP_FLOW)/picture.tcl $(TOP_SDC)
	mkdir -p $(TOP_DIR)/routed
	for corner in slow fast; do \
	  TOP_ODB=$(TOP_FINAL)/6_final.odb TOP_OUT=$(TOP_DIR)/routed TOP_CORNER=$$corner TOP_SDC_FILE=$(TOP_SDC) \
	    TOP_PLATFORM=$(TOP_PLATFORM) TOP_SRAM=RM_IHPSG13_1P_256x64_c2_bm_bist \
	    TOP_PARTITION_LIB=$(abspath $(TOP_PARTITION_DIR))/bp_partition_$$corner.lib \
	    $(PNR_CMD) $(TOP_FLOW)/route_report.tcl 2>&1 | tee $(TOP_DIR)/routed/$$corner.log; \
	done
	TOP_LEFS="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PARTITION_LEF)" \
	  TOP_DEF=$(TOP_ROUTED) TOP_PICTURE=$(TOP_DIR)/routed/nokomis_fbp_route.png TOP_PICTURE_UM_PER_PIXEL=3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl
	convert $(TOP_DIR)/routed/nokomis_fbp_route.png -colors 32 PNG8:$(TOP_DIR)/routed/nokomis_fbp_route_small.png
	@echo "top-routed: wrote $(TOP_DIR)/routed/nokomis_fbp_route_small.png for the run record"

# Metal density by floorplan region of the finished die, a diagnostic that judges nothing
DENSITY_DIR := $(TOP_DIR)/density
DENSITY_LAYERS ?= Metal2
PYTHON_EXE ?= python3
DENSITY_LEFS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) $(TOP_PARTITION_LEF)

.PHONY: density-regions
density-regions:
	mkdir -p $(DENSITY_DIR)
	for layer in $(DENSITY_LAYERS); do \
	  $(PYTHON_EXE) scripts/density_regions.py $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.def \
	    $(PARTITION_FINAL)/6_final.def $(DENSITY_LEFS) --layer $$layer | tee $(DENSITY_DIR)/$$layer.txt; \
	done
