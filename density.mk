# Current density of the supply grid

CURRENT_DENSITY_KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
CURRENT_DENSITY_LEF ?= $(CURRENT_DENSITY_KIT_LEF)/sg13g2_tech.lef
CURRENT_DENSITY_LEVELS ?= bp_partition nokomis_fbp
CURRENT_DENSITY_DIRS ?= $(foreach level,$(CURRENT_DENSITY_LEVELS),build/$(level)/signoff/ir build/$(level)/other_mode/ir)

.PHONY: current-density current-density-cases

SIGNOFF_STEPS += current-density

# Check each folder's static IR currents, all folders even when one fails.
# The report of build/LEVEL/MODE/ir goes to build/LEVEL/current_density/MODE.
current-density:
	@failed=0; \
	for dir in $(CURRENT_DENSITY_DIRS); do \
	  mode=$$(dirname $$dir); \
	  work=$$(dirname $$mode)/current_density/$$(basename $$mode); \
	  echo "current-density: $$dir"; \
	  python3 scripts/current_density.py --ir $$dir --lef $(CURRENT_DENSITY_LEF) --work $$work \
	    || { echo "current-density: $$dir failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "current-density: $$failed of $(words $(CURRENT_DENSITY_DIRS)) folders failed"; \
	test $$failed -eq 0

# Cases on a small grid of two rails, two stripes and two inverters
DENSITY_CASES := tests/cases/current_density
DENSITY_CASE_WORK := build/current_density/cases
DENSITY_CASE_LAYOUT := --layout $(DENSITY_CASES)/grid.def --layout-lef $(CURRENT_DENSITY_KIT_LEF)/sg13g2_tech.lef \
  --layout-lef $(CURRENT_DENSITY_KIT_LEF)/sg13g2_stdcell.lef
density_case = python3 scripts/current_density.py --ir $(DENSITY_CASES)/$(1) --lef $(or $(2),$(CURRENT_DENSITY_LEF)) \
  $(DENSITY_CASE_LAYOUT) --work $(DENSITY_CASE_WORK)/$(or $(3),$(1))

# A case that must fail: $(1) name, $(2) folder, $(3) text of the failure, $(4) limits LEF
define density_case_fails
	if $(call density_case,$(2),$(4),$(1)) >$(DENSITY_CASE_WORK)/$(1).log 2>&1; then \
	  cat $(DENSITY_CASE_WORK)/$(1).log; echo "current-density-cases: $(1) passed, but must fail"; exit 1; fi
	grep -qE "$(3)" $(DENSITY_CASE_WORK)/$(1).log \
	  || { tail -20 $(DENSITY_CASE_WORK)/$(1).log; echo "current-density-cases: $(1) failed without '$(3)'"; exit 1; }
	@echo "current-density-cases: $(1) failed as it must"
endef

current-density-cases:
	rm -rf $(DENSITY_CASE_WORK) && mkdir -p $(DENSITY_CASE_WORK)
	$(call density_case,good) | tee $(DENSITY_CASE_WORK)/good.log
	grep -q "Metal1 rails: worst 0.6818 mA/um, 0.3000 mA over 0.440 um" $(DENSITY_CASE_WORK)/good.log
	$(call density_case_fails,over_rail,over_rail,Metal1 VDD 1.1364 .* 0.440 um$(comma) .15.000)
	$(call density_case_fails,over_stub,over_stub,Metal1 VDD 1.1538 .* 0.260 um$(comma) .10.460)
	$(call density_case_fails,over_via,over_via,Via1 VDD 0.5000 .* 2 cuts)
	$(call density_case_fails,unmatched,unmatched,VDD.current.csv:9: VDD Metal1 .* lies on no shape)
	$(call density_case_fails,unmatched_via,unmatched_via,VDD.current.csv:9: VDD Via1 .* has no via within)
	$(call density_case_fails,unparsed,unparsed,VDD.current.csv:9: line not read)
	$(call density_case_fails,missing_net,missing_net,no VSS.current.csv)
	$(call density_case_fails,empty,empty,VDD.current.csv: no resistors)
	$(call density_case_fails,missing_folder,missing_folder,no folder)
# Drop Via1's rule from a copy of the kit's LEF
	sed '/^LAYER Via1/,/^END Via1/{/DCCURRENTDENSITY/d}' $(CURRENT_DENSITY_LEF) >$(DENSITY_CASE_WORK)/no_via1_rule.lef
	$(call density_case_fails,missing_rule,good,Via1 carries the supply grid and has no DCCURRENTDENSITY,\
	  $(DENSITY_CASE_WORK)/no_via1_rule.lef)
	@echo "current-density-cases: every case gave its expected result"
