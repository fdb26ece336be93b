# Scan enable and test_mode trees of both routed levels in shift

SCAN_ENABLE_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_ENABLE_CELL_CORNER_slow := slow_1p08V_125C
SCAN_ENABLE_CELL_CORNER_fast := fast_1p32V_m40C
SCAN_ENABLE_SRAM_CORNER_slow := slow_1p08V_125C
SCAN_ENABLE_SRAM_CORNER_fast := fast_1p32V_m55C

# The layouts, SPEFs and the partition's views are read where the flow left
# them, and stand as no prerequisite, so that nothing is rebuilt here
SCAN_ENABLE_ODB_bp_partition ?= build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.odb
SCAN_ENABLE_ODB_nokomis_fbp ?= build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco/6_final.odb
SCAN_ENABLE_SDC_bp_partition ?= constraints/bp_partition.sdc
SCAN_ENABLE_SDC_nokomis_fbp ?= constraints/nokomis_fbp.sdc
SCAN_ENABLE_VIEWS ?= build/bp_partition/abstract
scan_enable_spef = build/$(1)/routed/$(1)_$(2).spef
scan_enable_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SCAN_ENABLE_CELL_CORNER_$(1)).lib
scan_enable_libs_bp_partition = $(call scan_enable_cells,$(1)) \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(SCAN_ENABLE_SRAMS)/$(macro)_$(SCAN_ENABLE_SRAM_CORNER_$(1)).lib)
scan_enable_libs_nokomis_fbp = $(call scan_enable_cells,$(1)) \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SCAN_ENABLE_SRAM_CORNER_$(1)).lib \
  $(SCAN_ENABLE_VIEWS)/bp_partition_$(1).lib

scan_enable_elapsed = $$(awk -v start=$$start -v now=$$(date +%s%N) 'BEGIN { printf "%.1f", (now - start) / 1e9 }')
scan_enable_input = test -s $(1) || { echo "scan-enable-report: missing file $(1)"; exit 1; }

# One session: $(1) level, $(2) corner, $(3) log, $(4) settings that replace an input
scan_enable_session = SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_CORNER=$(2) SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB_$(1)) \
  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC_$(1)) SCAN_ENABLE_SPEF=$(call scan_enable_spef,$(1),$(2)) \
  SCAN_ENABLE_LIBS="$(call scan_enable_libs_$(1),$(2))" $(4) \
  $(PNR_CMD) scripts/scan_enable.tcl >$(3) 2>&1 || { grep -E "ERROR|Error" $(3) | tail -5; \
    echo "scan-enable-report: the $(2) session of $(1) failed, log in $(3)"; exit 1; }

# Report one level at both corners
define scan_enable_level
	@$(foreach file,$(SCAN_ENABLE_ODB_$(1)) $(SCAN_ENABLE_SDC_$(1)) $(foreach corner,slow fast,\
	  $(call scan_enable_spef,$(1),$(corner)) $(call scan_enable_libs_$(1),$(corner))),$(call scan_enable_input,$(file)) && ) true
	mkdir -p build/$(1)/scan_enable
	@start=$$(date +%s%N); \
	$(foreach corner,slow fast,echo "scan-enable-report: $(1), $(corner) corner"; \
	  $(call scan_enable_session,$(1),$(corner),build/$(1)/scan_enable/$(corner).log);) \
	python3 scripts/scan_enable.py --level $(1) --slow build/$(1)/scan_enable/slow.log \
	  --fast build/$(1)/scan_enable/fast.log --out build/$(1)/scan_enable; \
	echo "scan-enable-report: $(1) took $(scan_enable_elapsed) s"
endef

.PHONY: scan-enable-report scan-enable-report-bp_partition scan-enable-report-nokomis_fbp scan-enable-report-cases

scan-enable-report: scan-enable-report-bp_partition scan-enable-report-nokomis_fbp

scan-enable-report-bp_partition:
	$(call scan_enable_level,bp_partition)

scan-enable-report-nokomis_fbp:
	$(call scan_enable_level,nokomis_fbp)

SIGNOFF_STEPS += scan-enable-report

# Bad inputs on the partition's slow corner: a shift period below the
# measured delay, a cell library whose max transition lies below the measured
# transitions, and session logs with test_mode's lift taken out, one load
# line cut short and test_mode's load taken out. Each must fail with its own
# message, and the unchanged session must pass.
SCAN_ENABLE_CASES := build/scan_enable_cases
SCAN_ENABLE_CASE_INPUTS := tests/cases/scan_enable
SCAN_ENABLE_CASE_LIB = $(SCAN_ENABLE_CASES)/$(notdir $(call scan_enable_cells,slow))

scan_enable_changed = if cmp -s $(1) $(2); then echo "scan-enable-report-cases: the edit left $(2) unchanged"; exit 1; fi
scan_enable_check = python3 scripts/scan_enable.py --level bp_partition --slow $(1) --out $(2)

# A case: $(1) name, $(2) the message it must fail with, $(3) the command
scan_enable_case = echo "scan-enable-report-cases: $(1)"; \
  if ( $(3) ) >$(SCAN_ENABLE_CASES)/$(1).out 2>&1; then \
    tail -5 $(SCAN_ENABLE_CASES)/$(1).out; echo "scan-enable-report-cases: $(1) passed, but must fail"; exit 1; fi; \
  grep -E "FAIL" $(SCAN_ENABLE_CASES)/$(1).out | head -2; \
  grep -q -- '$(2)' $(SCAN_ENABLE_CASES)/$(1).out || { echo "scan-enable-report-cases: $(1) failed without '$(2)'"; exit 1; }; \
  echo "scan-enable-report-cases: $(1) failed with '$(2)', as it must"

scan-enable-report-cases:
	@$(call scan_enable_input,$(SCAN_ENABLE_ODB_bp_partition))
	@$(call scan_enable_input,$(call scan_enable_spef,bp_partition,slow))
	rm -rf $(SCAN_ENABLE_CASES) && mkdir -p $(SCAN_ENABLE_CASES)
	@start=$$(date +%s%N); \
	echo "scan-enable-report-cases: good"; \
	$(call scan_enable_session,bp_partition,slow,$(SCAN_ENABLE_CASES)/good.log); \
	$(call scan_enable_check,$(SCAN_ENABLE_CASES)/good.log,$(SCAN_ENABLE_CASES)/good) | tail -1; \
	sed -f $(SCAN_ENABLE_CASE_INPUTS)/short_period.sed $(SCAN_ENABLE_SDC_bp_partition) >$(SCAN_ENABLE_CASES)/short_period.sdc; \
	$(call scan_enable_changed,$(SCAN_ENABLE_SDC_bp_partition),$(SCAN_ENABLE_CASES)/short_period.sdc); \
	$(call scan_enable_case,short_period,exceeds the shift period,\
	  $(call scan_enable_session,bp_partition,slow,$(SCAN_ENABLE_CASES)/short_period.log,\
	    SCAN_ENABLE_SDC=$(SCAN_ENABLE_CASES)/short_period.sdc) && \
	  $(call scan_enable_check,$(SCAN_ENABLE_CASES)/short_period.log,$(SCAN_ENABLE_CASES)/short_period)); \
	sed -f $(SCAN_ENABLE_CASE_INPUTS)/low_limit.sed $(call scan_enable_cells,slow) >$(SCAN_ENABLE_CASE_LIB); \
	$(call scan_enable_changed,$(call scan_enable_cells,slow),$(SCAN_ENABLE_CASE_LIB)); \
	$(call scan_enable_case,low_limit,exceeds its pin max transition,\
	  $(call scan_enable_session,bp_partition,slow,$(SCAN_ENABLE_CASES)/low_limit.log,\
	    SCAN_ENABLE_LIBS="$(SCAN_ENABLE_CASE_LIB) $(wordlist 2,9,$(call scan_enable_libs_bp_partition,slow))") && \
	  $(call scan_enable_check,$(SCAN_ENABLE_CASES)/low_limit.log,$(SCAN_ENABLE_CASES)/low_limit)); \
	for edit in missing_lift unparsed_line no_load; do \
	  sed -f $(SCAN_ENABLE_CASE_INPUTS)/$$edit.sed $(SCAN_ENABLE_CASES)/good.log >$(SCAN_ENABLE_CASES)/$$edit.log; \
	  $(call scan_enable_changed,$(SCAN_ENABLE_CASES)/good.log,$(SCAN_ENABLE_CASES)/$$edit.log); \
	done; \
	$(call scan_enable_case,missing_lift,sections missing: case analysis lifted on test_mode,\
	  $(call scan_enable_check,$(SCAN_ENABLE_CASES)/missing_lift.log,$(SCAN_ENABLE_CASES)/missing_lift)); \
	$(call scan_enable_case,unparsed_line,unparsed line,\
	  $(call scan_enable_check,$(SCAN_ENABLE_CASES)/unparsed_line.log,$(SCAN_ENABLE_CASES)/unparsed_line)); \
	$(call scan_enable_case,no_load,tree test_mode reaches no load,\
	  $(call scan_enable_check,$(SCAN_ENABLE_CASES)/no_load.log,$(SCAN_ENABLE_CASES)/no_load)); \
	echo "scan-enable-report-cases: the good session passed and five bad inputs failed with their own message in $(scan_enable_elapsed) s"
