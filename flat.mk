# Flat timing of the top with its partitions, against the partition's views

FLAT ?= build/flat
FLAT_TOP_RESULTS ?= build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco
FLAT_TOP_ROUTED ?= build/nokomis_fbp/routed
FLAT_PARTITION_RESULTS ?= build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco
FLAT_PARTITION_ROUTED ?= build/bp_partition/routed
FLAT_PARTITION_VIEWS ?= build/bp_partition/abstract
FLAT_SDC ?= constraints/nokomis_fbp.sdc
FLAT_LIMIT ?= 0.150

# The partition's wires are the routed layout's extracted ones. Where
# extraction refuses that layout, FLAT_PARTITION_WIRES=estimated takes the
# global route estimates that its views were written from.
FLAT_PARTITION_WIRES ?= extracted
ifeq ($(FLAT_PARTITION_WIRES),extracted)
FLAT_PARTITION_SPEF_DIR ?= $(FLAT_PARTITION_ROUTED)
else ifeq ($(FLAT_PARTITION_WIRES),estimated)
FLAT_PARTITION_SPEF_DIR ?= $(FLAT)/estimated
else
$(error FLAT_PARTITION_WIRES must be extracted or estimated, not $(FLAT_PARTITION_WIRES))
endif

# Liberty of each corner. Both SRAMs come from the kit's own folder, whose
# 1P view times the same as the platform's copy that the top's flow reads.
FLAT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
FLAT_SRAM_LIBS ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_CELL_CORNER_slow = slow_1p08V_125C
FLAT_CELL_CORNER_fast = fast_1p32V_m40C
FLAT_SRAM_CORNER_slow = slow_1p08V_125C
FLAT_SRAM_CORNER_fast = fast_1p32V_m55C
flat_libs = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(FLAT_CELL_CORNER_$(1)).lib \
  $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(macro)_$(FLAT_SRAM_CORNER_$(1)).lib)

# One session: $(1) view (flat or model), $(2) corner, $(3) output folder,
# $(4) settings that replace an input. The log keeps every line, and the
# screen shows the session's progress.
flat_session = mkdir -p $(3) && FLAT_VIEW=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_TOP=nokomis_fbp \
  FLAT_PARTITION=bp_partition FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT)/nokomis_fbp.v FLAT_TOP_SPEF=$(FLAT_TOP_ROUTED)/nokomis_fbp_$(2).spef \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_ROUTED)/bp_partition.v \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_DIR)/bp_partition_$(2).spef \
  FLAT_PARTITION_LIB=$(FLAT_PARTITION_VIEWS)/bp_partition_$(2).lib $(4) \
  $(PNR_CMD) scripts/flat_timing.tcl 2>&1 | tee $(3)/$(1)_$(2).log | grep --line-buffered -E "^flat timing|ERROR|^Error"

# Comparison: $(1) corner, $(2) folder of the flat table, $(3) folder of the model table, $(4) view, $(5) report
flat_compare = python3 scripts/flat_compare.py --corner $(1) --flat $(2)/flat_$(1).tsv --model $(3)/model_$(1).tsv \
  --view $(4) --limit $(FLAT_LIMIT) --out $(5)

.PHONY: flat-timing flat-timing-cases flat-netlist flat-estimates

# Every step runs on each call, in about a minute in all. No layout or view
# stands as a prerequisite, because the root Makefile would then rebuild it
# from its own rules. A missing input fails the session instead.

# The constraints as the model session resolves them: $(1) corner, $(2) the
# session's folder. The model session writes them, the flat session reads
# them, so that both count the port budgets from the same reference
# registers, and a second model session from them must give the first
# one's table line for line.
flat_sdc = $(2)/model_$(1).sdc
flat_same = echo "flat timing: the model view at the $(1) corner from the constraints as written"; \
  $(call flat_session,model,$(1),$(2)/rewritten,FLAT_SDC=$(3)) && \
  if cmp -s <(grep -v '^\#' $(2)/model_$(1).tsv) <(grep -v '^\#' $(2)/rewritten/model_$(1).tsv); then \
    echo "flat timing: the constraints as written give the model view's $(1) table line for line"; \
  else \
    diff <(grep -v '^\#' $(2)/model_$(1).tsv) <(grep -v '^\#' $(2)/rewritten/model_$(1).tsv) | head -6; \
    echo "flat timing: the constraints as written time the model view otherwise than the constraints"; exit 1; \
  fi

# A corner: the model session, the check of its written constraints, then
# the flat session from them
flat_corner = $(call flat_session,model,$(1),$(FLAT),FLAT_WRITE_SDC=$(call flat_sdc,$(1),$(FLAT))) && \
  $(call flat_same,$(1),$(FLAT),$(call flat_sdc,$(1),$(FLAT))) && \
  $(call flat_session,flat,$(1),$(FLAT),FLAT_SDC=$(call flat_sdc,$(1),$(FLAT)))

# Both corners, slow first, then the comparison of each
flat-timing: flat-netlist $(if $(filter estimated,$(FLAT_PARTITION_WIRES)),flat-estimates)
	rm -f $(foreach corner,slow fast,$(FLAT)/flat_$(corner).tsv $(FLAT)/model_$(corner).tsv $(FLAT)/$(corner).rpt \
	  $(call flat_sdc,$(corner),$(FLAT)) $(FLAT)/rewritten/model_$(corner).tsv) $(FLAT)/summary.txt
	$(call flat_corner,slow)
	$(call flat_corner,fast)
	status=0; for corner in slow fast; do \
	  $(call flat_compare,$$corner,$(FLAT),$(FLAT),$(FLAT_PARTITION_VIEWS)/bp_partition_$$corner.lib,$(FLAT)/$$corner.rpt) \
	    || status=1; \
	done; \
	grep -h "^flat timing" $(FLAT)/slow.rpt $(FLAT)/fast.rpt >$(FLAT)/summary.txt || status=1; \
	cat $(FLAT)/summary.txt; exit $$status

# The top's netlist is written again from its routed database, because the
# flow's final netlist leaves out the antenna diodes that its SPEF names.
flat-netlist:
	mkdir -p $(FLAT)
	test -f $(FLAT_TOP_RESULTS)/6_final.odb || { echo "flat timing: missing file $(FLAT_TOP_RESULTS)/6_final.odb"; exit 1; }
	printf '%s\n' "read_db $(FLAT_TOP_RESULTS)/6_final.odb" "write_verilog $(FLAT)/nokomis_fbp.v" >$(FLAT)/netlist.tcl
	$(PNR_CMD) $(FLAT)/netlist.tcl >$(FLAT)/netlist.log 2>&1 || { tail -5 $(FLAT)/netlist.log; exit 1; }
	@echo "flat timing: wrote $(FLAT)/nokomis_fbp.v from $(FLAT_TOP_RESULTS)/6_final.odb"

# Global route estimates of the routed partition, one file a corner
flat_estimate = printf '%s\n' $(foreach lib,$(call flat_libs,$(1)),"read_liberty $(lib)") \
    "read_db $(FLAT_PARTITION_RESULTS)/6_final.odb" "source $(FLAT_PLATFORM)/setRC.tcl" \
    "estimate_parasitics -global_routing -spef_file $(FLAT)/estimated/bp_partition_$(1).spef" \
    >$(FLAT)/estimated/$(1).tcl && \
  $(PNR_CMD) $(FLAT)/estimated/$(1).tcl >$(FLAT)/estimated/$(1).log 2>&1 \
    || { tail -5 $(FLAT)/estimated/$(1).log; exit 1; }; \
  echo "flat timing: wrote $(FLAT)/estimated/bp_partition_$(1).spef from the partition's global routes"

flat-estimates:
	mkdir -p $(FLAT)/estimated
	test -f $(FLAT_PARTITION_RESULTS)/6_final.odb || { echo "flat timing: missing file $(FLAT_PARTITION_RESULTS)/6_final.odb"; exit 1; }
	@$(call flat_estimate,slow)
	@$(call flat_estimate,fast)

# Bad inputs, each of which must fail with its own message
FLAT_CASES := $(FLAT)/cases
FLAT_CASE_INPUTS := tests/cases/flat_timing

# A case: $(1) name, $(2) the message it must fail with, $(3) the command
flat_case = echo "flat-timing-cases: $(1)"; \
  if ( $(3) ) >$(FLAT_CASES)/$(1).out 2>&1; then \
    cat $(FLAT_CASES)/$(1).out; echo "flat-timing-cases: $(1) passed, but must fail"; exit 1; \
  fi; \
  grep -E "^flat|^over" $(FLAT_CASES)/$(1).out | tail -3; \
  grep -q -- '$(2)' $(FLAT_CASES)/$(1).out || { echo "flat-timing-cases: $(1) failed without '$(2)'"; exit 1; }; \
  echo "flat-timing-cases: $(1) failed with '$(2)', as it must"

# The cases test the sessions and the comparison rather than the layouts,
# so they take the partition's global route estimates, which every routed
# layout has. The reference is a fresh flat session at the slow corner, and
# the bad inputs are made from the real ones.
FLAT_CASE_SPEF := FLAT_PARTITION_SPEF=$(FLAT)/estimated/bp_partition_slow.spef

flat-timing-cases: flat-netlist flat-estimates
	mkdir -p $(FLAT_CASES)
	$(call flat_session,flat,slow,$(FLAT_CASES)/reference,$(FLAT_CASE_SPEF))
	python3 $(FLAT_CASE_INPUTS)/shift_arc.py --pin ctl_first --timing-type setup_rising --shift 0.3 \
	  $(FLAT_PARTITION_VIEWS)/bp_partition_slow.lib $(FLAT_CASES)/shifted_slow.lib
	sed -E 's/^(\*[0-9]+ )/\1renamed_/' $(FLAT)/estimated/bp_partition_slow.spef >$(FLAT_CASES)/renamed_slow.spef
	awk '/^\*D_NET/ { nets++ } nets % 2 == 0' $(FLAT)/estimated/bp_partition_slow.spef >$(FLAT_CASES)/half_nets_slow.spef
	@$(call flat_case,shifted_arc,^over: u_partition_ne/ctl_first setup,\
	  $(call flat_session,model,slow,$(FLAT_CASES)/shifted,FLAT_PARTITION_LIB=$(FLAT_CASES)/shifted_slow.lib) && \
	  $(call flat_compare,slow,$(FLAT_CASES)/reference,$(FLAT_CASES)/shifted,$(FLAT_CASES)/shifted_slow.lib,$(FLAT_CASES)/shifted.rpt))
	@$(call flat_case,missing_spef,flat timing: missing file,\
	  $(call flat_session,flat,slow,$(FLAT_CASES)/missing,$(FLAT_CASE_SPEF) \
	    FLAT_TOP_SPEF=$(FLAT_CASES)/missing/nokomis_fbp_slow.spef))
	@$(call flat_case,spef_of_other_names,annotates no driver,\
	  $(call flat_session,flat,slow,$(FLAT_CASES)/renamed,FLAT_PARTITION_SPEF=$(FLAT_CASES)/renamed_slow.spef))
	@$(call flat_case,spef_with_half_the_nets,loaded drivers have no parasitics,\
	  $(call flat_session,flat,slow,$(FLAT_CASES)/half_nets,FLAT_PARTITION_SPEF=$(FLAT_CASES)/half_nets_slow.spef))
	@$(call flat_case,unconstrained,has no constrained path,\
	  $(call flat_session,model,slow,$(FLAT_CASES)/unconstrained,FLAT_SDC=$(FLAT_CASE_INPUTS)/unconstrained.sdc))
	$(call flat_session,model,slow,$(FLAT_CASES)/written,FLAT_WRITE_SDC=$(FLAT_CASES)/written/model_slow.sdc)
	sed 's/^create_clock -name clk -period 6.4510 /create_clock -name clk -period 6.2000 /' \
	  $(FLAT_CASES)/written/model_slow.sdc >$(FLAT_CASES)/altered_slow.sdc
	@if cmp -s $(FLAT_CASES)/written/model_slow.sdc $(FLAT_CASES)/altered_slow.sdc; then \
	  echo "flat-timing-cases: the core clock's period was not found in the written constraints"; exit 1; fi
	@$(call flat_case,altered_constraints,constraints as written time the model view otherwise,\
	  $(call flat_same,slow,$(FLAT_CASES)/written,$(FLAT_CASES)/altered_slow.sdc))
	$(call flat_session,flat,slow,$(FLAT_CASES)/extracted,FLAT_SDC=$(FLAT_CASES)/written/model_slow.sdc)
	python3 $(FLAT_CASE_INPUTS)/shift_arc.py --pin rst_n --timing-type setup_rising --shift 0.3 \
	  $(FLAT_PARTITION_VIEWS)/bp_partition_slow.lib $(FLAT_CASES)/shifted_reset_slow.lib
	rm -f $(FLAT_CASES)/unshifted_reset.rpt
	$(call flat_compare,slow,$(FLAT_CASES)/extracted,$(FLAT_CASES)/written,$(FLAT_PARTITION_VIEWS)/bp_partition_slow.lib,$(FLAT_CASES)/unshifted_reset.rpt) || true
	@test -s $(FLAT_CASES)/unshifted_reset.rpt || { echo "flat-timing-cases: no comparison of the unshifted view"; exit 1; }
	@if grep -q '^over: u_partition_ne/rst_n ' $(FLAT_CASES)/unshifted_reset.rpt; then \
	  echo "flat-timing-cases: rst_n is over the limit with the view as written, so the reset case shows nothing"; exit 1; fi
	@echo "flat-timing-cases: the view as written holds u_partition_ne/rst_n within the limit against the extracted wires"
	@$(call flat_case,shifted_reset_check,^over: u_partition_ne/rst_n setup$(comma) flat,\
	  $(call flat_session,model,slow,$(FLAT_CASES)/shifted_reset,FLAT_PARTITION_LIB=$(FLAT_CASES)/shifted_reset_slow.lib \
	    FLAT_SDC=$(FLAT_CASES)/written/model_slow.sdc) && \
	  $(call flat_compare,slow,$(FLAT_CASES)/extracted,$(FLAT_CASES)/shifted_reset,$(FLAT_CASES)/shifted_reset_slow.lib,$(FLAT_CASES)/shifted_reset.rpt))
	@echo "flat-timing-cases: all seven bad inputs failed with their own message"
