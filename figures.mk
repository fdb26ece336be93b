# Project figures of the routed layouts

FIGURES_DIR := build/figures
FIGURES_LOGS := $(FIGURES_DIR)/logs
FIGURES_CASES := $(FIGURES_DIR)/cases

# Routed layouts and their wires, read where the flow leaves them and never rebuilt here
FIGURES_PARTITION_ODB ?= $(PARTITION_FINAL)/6_final.odb
FIGURES_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
FIGURES_PARTITION_SPEF_DIR ?= $(PARTITION_ROUTED)
FIGURES_TOP_SPEF_DIR ?= $(TOP_DIR)/routed
FIGURES_PARTITION_NETLIST := $(FIGURES_DIR)/bp_partition.v
FIGURES_TOP_NETLIST := $(FIGURES_DIR)/nokomis_fbp.v

# Limits from the specification's Clocking, Interfaces and Floorplan sections
FIGURES_MAX_INSERTION := 5.1
FIGURES_MAX_PARTITION_SKEW := 0.5
FIGURES_MAX_DOMAIN_SKEW := 0.8
FIGURES_MAX_HOLD_SHARE := 2
FIGURES_PIXEL_STATIONS := 2
FIGURES_PIXEL_BITS := 144
FIGURES_FOOTPRINT_CYCLES := 5

FIGURES_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FIGURES_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
FIGURES_LIBERTY = --cells $(SLOW_CELLS) $(foreach lib,$(SLOW_SRAMS),--macros $(lib))
FIGURES_NETLIST_CHECK := python3 scripts/netlist_figures.py
FIGURES_CLOCK_LIMITS = FIGURES_CLOCK=clk FIGURES_SRAMS="$(FIGURES_SRAMS)" FIGURES_MAX_INSERTION=$(FIGURES_MAX_INSERTION) \
  FIGURES_MAX_BLOCK_SKEW=$(FIGURES_MAX_PARTITION_SKEW)

FIGURES_STEPS := figures-clock-bp_partition-slow figures-clock-bp_partition-fast \
  figures-clock-nokomis_fbp-slow figures-clock-nokomis_fbp-fast \
  figures-hold-bp_partition figures-hold-nokomis_fbp figures-pixel figures-footprint

.PHONY: figures figures-netlists figures-pixel figures-footprint figures-cases

# Measure every figure, then list them. A step that cannot run prints its own
# FAIL line, so the other steps go on and the summary shows every miss.
figures:
	@rm -rf $(FIGURES_LOGS) && mkdir -p $(FIGURES_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k figures-netlists || status=1; \
	$(MAKE) --no-print-directory -k $(FIGURES_STEPS) || status=1; \
	echo "figures: summary"; \
	cat $(FIGURES_LOGS)/*.log | grep -E '^(PASS|FAIL) ' | sed 's/^/  /' || true; \
	fails=$$(cat $(FIGURES_LOGS)/*.log | grep -c '^FAIL ' || true); \
	passes=$$(cat $(FIGURES_LOGS)/*.log | grep -c '^PASS ' || true); \
	echo "figures: $$passes figures met, $$fails missed or not measured"; \
	test $$status -eq 0 && test $$fails -eq 0

# Write each level's netlist from its routed layout. The pattern targets here
# stay out of .PHONY because make skips pattern rules for phony targets.
figures-netlists: figures-netlist-bp_partition figures-netlist-nokomis_fbp

figures-netlist-%:
	@mkdir -p $(FIGURES_LOGS)
	@rm -f $(FIGURES_DIR)/$*.v
	@layout=$(FIGURES_$(FIGURES_LEVEL_$*)_ODB); log=$(FIGURES_LOGS)/netlist_$*.log; \
	test -r $$layout || { echo "FAIL $* netlist: cannot read $$layout" | tee $$log; exit 1; }; \
	printf '%s\n' 'read_db $$::env(FIGURES_ODB)' 'write_verilog $$::env(FIGURES_NETLIST)' >$(FIGURES_DIR)/netlist_$*.tcl; \
	FIGURES_ODB=$$layout FIGURES_NETLIST=$(FIGURES_DIR)/$*.v $(PNR_CMD) $(FIGURES_DIR)/netlist_$*.tcl >$$log.tool 2>&1 \
	  || { echo "FAIL $* netlist: the session stopped, see $$log.tool" | tee $$log; exit 1; }; \
	echo "figures: $* netlist from $$layout, routed $$(date -r $$layout '+%F %H:%M')"

FIGURES_LEVEL_bp_partition := PARTITION
FIGURES_LEVEL_nokomis_fbp := TOP

# Insertion delay and skew of the partition alone, one corner a session
figures-clock-bp_partition-%:
	@mkdir -p $(FIGURES_LOGS)
	@log=$(FIGURES_LOGS)/clock_bp_partition_$*.log; status=0; \
	$(FIGURES_CLOCK_LIMITS) FIGURES_CORNER=$* FIGURES_DESIGN=bp_partition FIGURES_NETLISTS=$(FIGURES_PARTITION_NETLIST) \
	  FIGURES_SDC=$(PARTITION_SDC) FIGURES_SPEF=$(FIGURES_PARTITION_SPEF_DIR)/bp_partition_$*.spef \
	  FIGURES_LAYOUT=$(FIGURES_PARTITION_ODB) FIGURES_MAX_SKEW=$(FIGURES_MAX_PARTITION_SKEW) \
	  $(PNR_CMD) scripts/clock_figures.tcl >$$log.tool 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log.tool >$$log || echo "FAIL bp_partition $*: the session stopped, see $$log.tool" | tee $$log; \
	grep -E '^(clock figures: [^u]|PASS|FAIL)' $$log.tool || true; exit $$status

# The top with the partition's netlist and wires under each instance, as flat timing reads it
figures-clock-nokomis_fbp-%:
	@mkdir -p $(FIGURES_LOGS)
	@log=$(FIGURES_LOGS)/clock_nokomis_fbp_$*.log; status=0; \
	$(FIGURES_CLOCK_LIMITS) FIGURES_CORNER=$* FIGURES_DESIGN=nokomis_fbp \
	  FIGURES_NETLISTS="$(FIGURES_PARTITION_NETLIST) $(FIGURES_TOP_NETLIST)" \
	  FIGURES_SDC=$(TOP_SDC) FIGURES_SPEF=$(FIGURES_TOP_SPEF_DIR)/nokomis_fbp_$*.spef FIGURES_LAYOUT=$(FIGURES_TOP_ODB) \
	  FIGURES_BLOCK_CELL=bp_partition FIGURES_BLOCK_SPEF=$(FIGURES_PARTITION_SPEF_DIR)/bp_partition_$*.spef \
	  FIGURES_BLOCK_LAYOUT=$(FIGURES_PARTITION_ODB) FIGURES_MAX_SKEW=$(FIGURES_MAX_DOMAIN_SKEW) \
	  $(PNR_CMD) scripts/clock_figures.tcl >$$log.tool 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log.tool >$$log || echo "FAIL nokomis_fbp $*: the session stopped, see $$log.tool" | tee $$log; \
	grep -E '^(clock figures: [^u]|PASS|FAIL)' $$log.tool || true; exit $$status

# Hold cells, pixel stations and footprint stages in the routed netlists: $(1) step, $(2) command
define figures_netlist_step
@mkdir -p $(FIGURES_LOGS)
@log=$(FIGURES_LOGS)/$(1).log; $(2) 2>&1 | tee $$log || { grep -q '^FAIL ' $$log || \
  echo "FAIL $(1): stopped without a result, see the lines above" | tee -a $$log; exit 1; }
endef

FIGURES_NETLIST_ARGS = $(FIGURES_LIBERTY) --netlist $(FIGURES_PARTITION_NETLIST) --netlist $(FIGURES_TOP_NETLIST)

figures-hold-%:
	$(call figures_netlist_step,hold_$*,$(FIGURES_NETLIST_CHECK) hold $(FIGURES_NETLIST_ARGS) --top $* \
	  --limit $(FIGURES_MAX_HOLD_SHARE))

figures-pixel:
	$(call figures_netlist_step,pixel,$(FIGURES_NETLIST_CHECK) pixel $(FIGURES_NETLIST_ARGS) --top nokomis_fbp \
	  --stations $(FIGURES_PIXEL_STATIONS) --bits $(FIGURES_PIXEL_BITS))

figures-footprint:
	$(call figures_netlist_step,footprint,$(FIGURES_NETLIST_CHECK) footprint $(FIGURES_NETLIST_ARGS) --top nokomis_fbp \
	  --block bp_partition --bank $(FIGURES_BANK) --limit $(FIGURES_FOOTPRINT_CYCLES))

# Run a case and compare its result with the expected one: $(1) pass or fail, $(2) case, $(3) command.
# A failing case must print a FAIL line, so that a crash never counts as the expected miss.
define figures_case
@status=0; $(3) >$(FIGURES_CASES)/$(2).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(FIGURES_CASES)/$(2).log | sed 's/^/  /' || true; \
	if grep -q '^FAIL ' $(FIGURES_CASES)/$(2).log; then got=fail; else got=pass; fi; \
	if [ $$status -ne 0 ] && [ $$got = pass ]; then got=crash; fi; \
	if [ $$got = $(1) ]; then echo "figures-cases: $(2) gave $$got, as it must"; \
	else echo "figures-cases: $(2) gave $$got, not $(1), see $(FIGURES_CASES)/$(2).log"; exit 1; fi
endef

FIGURES_CASE_LIBERTY = --cells $(SLOW_CELLS) --macros $(word 1,$(SLOW_SRAMS))
FIGURES_CLOCK_CASE = $(FIGURES_CLOCK_LIMITS) FIGURES_CORNER=slow FIGURES_SDC=$(FIGURES_CASES)/clock.sdc \
  FIGURES_MAX_SKEW=$(FIGURES_MAX_PARTITION_SKEW)
FIGURES_PIXEL_CASE = $(FIGURES_NETLIST_CHECK) pixel $(FIGURES_CASE_LIBERTY) --top pixel_case \
  --stations $(FIGURES_PIXEL_STATIONS) --bits $(FIGURES_PIXEL_BITS) --netlist $(FIGURES_CASES)
FIGURES_HOLD_CASE = $(FIGURES_NETLIST_CHECK) hold $(FIGURES_CASE_LIBERTY) --top hold_case \
  --limit $(FIGURES_MAX_HOLD_SHARE) --netlist $(FIGURES_CASES)
FIGURES_FOOTPRINT_CASE = $(FIGURES_NETLIST_CHECK) footprint $(FIGURES_CASE_LIBERTY) --top footprint_case \
  --block partition_case --bank $(FIGURES_BANK) --limit $(FIGURES_FOOTPRINT_CYCLES) \
  --netlist $(FIGURES_CASES)/footprint_top.v --netlist $(FIGURES_CASES)

# Each figure passes its good case and fails each bad one
figures-cases:
	python3 tests/cases/figures/gen_figures_cases.py $(FIGURES_CASES)
	$(call figures_case,pass,clock_good,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_good.v FIGURES_SPEF=$(FIGURES_CASES)/clock_good.spef \
	  $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_extra_delay,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_extra_delay.v FIGURES_SPEF=$(FIGURES_CASES)/clock_extra_delay.spef \
	  $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_long_tree,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_long_tree.v FIGURES_SPEF=$(FIGURES_CASES)/clock_long_tree.spef \
	  $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_no_leaf_wire,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_good.v FIGURES_SPEF=$(FIGURES_CASES)/clock_no_leaf_wire.spef \
	  $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_rerouted,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_good.v FIGURES_SPEF=$(FIGURES_CASES)/clock_good.spef \
	  FIGURES_LAYOUT=$(FIGURES_CASES)/clock_rerouted.layout $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_missing_spef,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_case \
	  FIGURES_NETLISTS=$(FIGURES_CASES)/clock_good.v FIGURES_SPEF=$(FIGURES_CASES)/absent.spef \
	  $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,pass,clock_block_good,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_top \
	  FIGURES_NETLISTS="$(FIGURES_CASES)/clock_block_good.v $(FIGURES_CASES)/clock_top.v" \
	  FIGURES_SPEF=$(FIGURES_CASES)/clock_top.spef FIGURES_BLOCK_CELL=block_case \
	  FIGURES_BLOCK_SPEF=$(FIGURES_CASES)/clock_block_good.spef $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,fail,clock_block_late,$(FIGURES_CLOCK_CASE) FIGURES_DESIGN=clock_top \
	  FIGURES_NETLISTS="$(FIGURES_CASES)/clock_block_late.v $(FIGURES_CASES)/clock_top.v" \
	  FIGURES_SPEF=$(FIGURES_CASES)/clock_top.spef FIGURES_BLOCK_CELL=block_case \
	  FIGURES_BLOCK_SPEF=$(FIGURES_CASES)/clock_block_late.spef $(PNR_CMD) scripts/clock_figures.tcl)
	$(call figures_case,pass,pixel_good,$(FIGURES_PIXEL_CASE)/pixel_good.v)
	$(call figures_case,fail,pixel_third_station,$(FIGURES_PIXEL_CASE)/pixel_third_station.v)
	$(call figures_case,fail,pixel_core_clock,$(FIGURES_PIXEL_CASE)/pixel_core_clock.v)
	$(call figures_case,fail,pixel_unparsed,$(FIGURES_PIXEL_CASE)/pixel_unparsed.v)
	$(call figures_case,pass,hold_good,$(FIGURES_HOLD_CASE)/hold_good.v)
	$(call figures_case,fail,hold_over,$(FIGURES_HOLD_CASE)/hold_over.v)
	$(call figures_case,pass,footprint_good,$(FIGURES_FOOTPRINT_CASE)/footprint_partition_good.v)
	$(call figures_case,fail,footprint_slow,$(FIGURES_FOOTPRINT_CASE)/footprint_partition_slow.v)
	$(call figures_case,fail,footprint_tied,$(FIGURES_FOOTPRINT_CASE)/footprint_partition_tied.v)
	$(call figures_case,fail,footprint_missing_netlist,$(FIGURES_FOOTPRINT_CASE)/absent.v)
	@echo "figures-cases: every case gave its expected result"
