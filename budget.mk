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

budget_corner = $(call budget_session,partition,$(1),$(2)) && \
  $(call budget_session,flat,$(1),$(2),BUDGET_REFERENCE="$(call budget_reference,$(1),$(2))")

.PHONY: port-budget

port-budget: flat-netlist
	mkdir -p $(BUDGET)
	rm -f $(BUDGET)/*.tsv $(BUDGET)/port_budget.txt
	@$(foreach mode,$(BUDGET_MODES),$(foreach corner,slow fast,$(call budget_corner,$(mode),$(corner)) && )) true
	python3 scripts/port_budget.py --folder $(BUDGET) $(addprefix --mode ,$(BUDGET_MODES)) \
	  --out $(BUDGET)/port_budget.txt
