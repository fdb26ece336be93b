# Power grid stress figures

# Layouts are read where a build left them and never rebuilt here. STRESS_BUILD
# selects another build, such as a release's.
STRESS_BUILD ?= build
STRESS_OUT ?= build/stress
STRESS_ACTIVITY ?= 0.2
STRESS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
STRESS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STRESS_CELLS_LIB = $(STRESS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STRESS_TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
STRESS_PARTITION_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Final databases, with the routed parasitics of the same build. Another
# database, such as a placed one, goes with placement estimates unless a SPEF is given.
STRESS_PARTITION_ODB ?= $(STRESS_BUILD)/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.odb
STRESS_TOP_ODB ?= $(STRESS_BUILD)/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco/6_final.odb
STRESS_PARTITION_SPEF ?= $(if $(filter file,$(origin STRESS_PARTITION_ODB)), \
  $(wildcard $(STRESS_BUILD)/bp_partition/routed/bp_partition_slow.spef))
STRESS_TOP_SPEF ?= $(if $(filter file,$(origin STRESS_TOP_ODB)), \
  $(wildcard $(STRESS_BUILD)/nokomis_fbp/routed/nokomis_fbp_slow.spef))
STRESS_PARTITION_VIEW ?= $(STRESS_BUILD)/bp_partition/abstract/bp_partition_typ.lib

# Each partition at the top draws the partition probe's total at the same
# activity, unless STRESS_PARTITION_MW is given
STRESS_PARTITION_MW ?=

STRESS_RUN = PLATFORM_DIR=$(STRESS_PLATFORM) STRESS_TECH_LEF=$(STRESS_PLATFORM)/lef/sg13g2_tech.lef \
  STRESS_ACTIVITY=$(STRESS_ACTIVITY) STRESS_NETS="VDD VSS" STRESS_VOLTS=1.2

# Region table and drop map
REGION_POWER ?= $(STRESS_BUILD)/nokomis_fbp/signoff/power/instances.tsv
REGION_DEF ?= $(STRESS_BUILD)/nokomis_fbp/routed/nokomis_fbp.def
REGION_LEFS = $(STRESS_PLATFORM)/lef/sg13g2_stdcell.lef $(STRESS_PLATFORM)/lef/$(STRESS_TOP_SRAM).lef \
  $(STRESS_BUILD)/bp_partition/abstract/bp_partition.lef
REGION_TSV ?= $(STRESS_OUT)/region_currents.tsv
# The spine between the partition columns
REGION_SPINE_UM ?= 1395.36 1991.52
DROP_MAP_LEFS = $(STRESS_PLATFORM)/lef/$(STRESS_TOP_SRAM).lef $(STRESS_BUILD)/bp_partition/abstract/bp_partition.lef
# Sign-off's voltages, or the probe's in $(STRESS_OUT)/nokomis_fbp
DROP_MAP_IR ?= $(STRESS_BUILD)/nokomis_fbp/signoff/ir
DROP_MAP_PNG ?= $(STRESS_OUT)/drop_map.png
DROP_MAP_TITLE ?= nokomis_fbp drop

.PHONY: ir-stress ir-stress-partition ir-stress-top region-currents drop-map

# Run the partition, then the top with the partition's power
ir-stress: ir-stress-partition
	@$(MAKE) --no-print-directory ir-stress-top
	@echo "ir-stress: figures of both levels"
	@column -t $(STRESS_OUT)/bp_partition/stress.tsv $(STRESS_OUT)/nokomis_fbp/stress.tsv

ir-stress-partition:
	mkdir -p $(STRESS_OUT)/bp_partition
	$(STRESS_RUN) STRESS_OUT=$(STRESS_OUT)/bp_partition STRESS_FEED=pins STRESS_BLOCK_MW= \
	  STRESS_ODB=$(STRESS_PARTITION_ODB) STRESS_SDC=$(basename $(STRESS_PARTITION_ODB)).sdc \
	  STRESS_SPEF="$(strip $(STRESS_PARTITION_SPEF))" \
	  STRESS_LIBS="$(STRESS_CELLS_LIB) $(foreach sram,$(STRESS_PARTITION_SRAMS),$(STRESS_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)" \
	  $(PNR_CMD) scripts/ir_stress.tcl 2>&1 | tee $(STRESS_OUT)/bp_partition/ir_stress.log

# The partitions' own straps stand on TopMetal1 under the top's TopMetal2, so
# the top is fed over its whole TopMetal2 straps
ir-stress-top:
	mkdir -p $(STRESS_OUT)/nokomis_fbp
	partition_mw=$(or $(STRESS_PARTITION_MW),$$(awk -F'\t' '$$1 == "VDD" { print $$2 }' \
	  $(STRESS_OUT)/bp_partition/stress.tsv 2>/dev/null)); \
	if [ -z "$$partition_mw" ]; then \
	  echo "ir-stress: no partition power; run make ir-stress-partition or give STRESS_PARTITION_MW"; exit 1; \
	fi; \
	echo "ir-stress: each partition draws $$partition_mw mW"; \
	$(STRESS_RUN) STRESS_OUT=$(STRESS_OUT)/nokomis_fbp STRESS_FEED=TopMetal2 STRESS_BLOCK_MW="bp_partition $$partition_mw" \
	  STRESS_ODB=$(STRESS_TOP_ODB) STRESS_SDC=$(basename $(STRESS_TOP_ODB)).sdc STRESS_SPEF="$(strip $(STRESS_TOP_SPEF))" \
	  STRESS_LIBS="$(STRESS_CELLS_LIB) $(STRESS_PLATFORM)/lib/$(STRESS_TOP_SRAM)_typ_1p20V_25C.lib $(STRESS_PARTITION_VIEW)" \
	  $(PNR_CMD) scripts/ir_stress.tcl 2>&1 | tee $(STRESS_OUT)/nokomis_fbp/ir_stress.log

# Power, current and extent of the spine's logic by region
region-currents:
	mkdir -p $(dir $(REGION_TSV))
	python3 scripts/region_currents.py --power $(REGION_POWER) --def $(REGION_DEF) --lef $(REGION_LEFS) \
	  --spine $(REGION_SPINE_UM) --volts 1.2 --out $(REGION_TSV)

# Worst of VDD drop and VSS rise over the die
drop-map:
	mkdir -p $(dir $(DROP_MAP_PNG))
	python3 scripts/drop_map.py --vdd $(DROP_MAP_IR)/VDD.voltage.csv --vss $(DROP_MAP_IR)/VSS.voltage.csv \
	  --def $(REGION_DEF) --lef $(DROP_MAP_LEFS) --volts 1.2 --title "$(DROP_MAP_TITLE)" --out $(DROP_MAP_PNG)
