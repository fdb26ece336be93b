# Port budget figures of the partition's pins, from both levels' routed timing

BUDGET ?= build/budget
BUDGET_MODES ?= func shift

# One session: $(1) partition or flat, $(2) mode, $(3) corner, $(4) settings
# that replace an input, $(5) its folder if not $(BUDGET)
budget_session = BUDGET_SESSION=$(1) BUDGET_MODE=$(2) BUDGET_CORNER=$(3) \
  BUDGET_TABLE=$(or $(5),$(BUDGET))/$(1)_$(2)_$(3).tsv BUDGET_PARTITION=bp_partition BUDGET_TOP=nokomis_fbp \
  BUDGET_LIBS="$(call flat_libs,$(3))" \
  BUDGET_PARTITION_NETLIST=$(FLAT_PARTITION_ROUTED)/bp_partition.v \
  BUDGET_PARTITION_SPEF=$(FLAT_PARTITION_ROUTED)/bp_partition_$(3).spef \
  BUDGET_PARTITION_SDC=$(PARTITION_SDC) \
  BUDGET_TOP_NETLIST=$(FLAT)/nokomis_fbp.v BUDGET_TOP_SPEF=$(FLAT_TOP_ROUTED)/nokomis_fbp_$(3).spef \
  BUDGET_TOP_SDC=$(FLAT_SDC) $(4) \
  $(PNR_CMD) scripts/port_budget.tcl 2>&1 | tee $(or $(5),$(BUDGET))/$(1)_$(2)_$(3).log | grep --line-buffered -E "^port budget|ERROR|^Error"

# The flat session finds each instance's reference register by the name that
# the partition's own session gives it
budget_reference = $$(awk -F'\t' '$$1 == "reference" { print $$2 }' $(BUDGET)/partition_$(1)_$(2).tsv)

# The flat session reads the top's constraints as the model session, with the
# partition's view, resolves them
budget_sdc = $(BUDGET)/model_$(1)_$(2).sdc

budget_corner = $(call budget_session,partition,$(1),$(2)) && \
  $(call budget_session,model,$(1),$(2),BUDGET_PARTITION_LIB=$(FLAT_PARTITION_VIEWS)/bp_partition_$(2).lib \
    BUDGET_WRITE_SDC=$(call budget_sdc,$(1),$(2))) && \
  $(call budget_session,flat,$(1),$(2),BUDGET_REFERENCE="$(call budget_reference,$(1),$(2))" \
    BUDGET_TOP_SDC=$(call budget_sdc,$(1),$(2)))

.PHONY: port-budget port-budget-cases ci-port-budget ci-port-budget-cases

# A group fails when either level's margin is negative, in setup at the slow
# corner or in hold at the fast one, unless signoff/pending lists it as
# port_budget_<group>, such as port_budget_geo_in. A row for a group that
# meets its budget fails too.
port-budget: flat-netlist
	mkdir -p $(BUDGET)
	rm -f $(BUDGET)/*.tsv $(BUDGET)/*.sdc $(BUDGET)/port_budget.txt
	@$(foreach mode,$(BUDGET_MODES),$(foreach corner,slow fast,$(call budget_corner,$(mode),$(corner)) && )) true
	python3 scripts/port_budget.py --folder $(BUDGET) $(addprefix --mode ,$(BUDGET_MODES)) \
	  --out $(BUDGET)/port_budget.txt --pending signoff/pending

SIGNOFF_STEPS += port-budget

# The good tables must pass, and a group over its budget, an unparsed line
# and a row for a group that meets its budget must fail. A listed group
# over its budget passes.
BUDGET_CASES := tests/cases/port_budget
BUDGET_CASE_OUT := $(BUDGET)/cases
budget_case = mkdir -p $(BUDGET_CASE_OUT)/$(1) && echo "port-budget-cases: $(1) with $(2)" && \
  python3 scripts/port_budget.py --folder $(BUDGET_CASES)/$(1) --mode func --out $(BUDGET_CASE_OUT)/$(1)/port_budget.txt \
    --pending $(BUDGET_CASES)/$(2) >$(BUDGET_CASE_OUT)/$(1)/$(2).log 2>&1
budget_case_fails = if $(call budget_case,$(1),$(2)); then cat $(BUDGET_CASE_OUT)/$(1)/$(2).log; \
    echo "port-budget-cases: $(1) with $(2) passed, but must fail"; exit 1; fi; \
  grep -q -- '$(3)' $(BUDGET_CASE_OUT)/$(1)/$(2).log || { cat $(BUDGET_CASE_OUT)/$(1)/$(2).log; \
    echo "port-budget-cases: $(1) with $(2) failed without '$(3)'"; exit 1; }; \
  echo "port-budget-cases: $(1) with $(2) failed with '$(3)', as it must"

port-budget-cases:
	@$(call budget_case,good,pending_other) || { cat $(BUDGET_CASE_OUT)/good/pending_other.log; exit 1; }
	@$(call budget_case_fails,over_budget,pending_other,geo_\* in over its budget (port_budget_geo_in$(comma) FAIL))
	@$(call budget_case_fails,unparsed,pending_other,unparsed line)
	@$(call budget_case_fails,good,pending_geo,lists port_budget_geo_in$(comma) which names a group that meets)
	@$(call budget_case,over_budget,pending_geo) || { cat $(BUDGET_CASE_OUT)/over_budget/pending_geo.log; exit 1; }
	@echo "port-budget-cases: the check passed the good tables and the listed group, and failed the three bad inputs"

# CI: the routed top's extraction, then both levels' shares, once both
# levels are routed
CI_STEPS += ci-port-budget ci-port-budget-cases

ci-port-budget: ci-top-flow ci-partition-equivalence
	+$(call ci_step,port_budget,$(CI_MAKE) top-routed port-budget)

ci-port-budget-cases:
	+$(call ci_step,port_budget_cases,$(CI_MAKE) port-budget-cases)
