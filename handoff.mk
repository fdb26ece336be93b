# Hand-off views of both routed levels

HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_READER = openroad -no_splash -threads $(THREADS) -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The layouts and the partition's views are read where the flow left them.
# None of them stands as a prerequisite, because the root Makefile would
# then rebuild it from its own rules. A missing input fails the target.
HANDOFF_PARTITION_FINAL ?= build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco
HANDOFF_PARTITION_VIEWS ?= build/bp_partition/abstract
HANDOFF_TOP_FINAL ?= build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco
HANDOFF_ODB_bp_partition = $(HANDOFF_PARTITION_FINAL)/6_final.odb
HANDOFF_ODB_nokomis_fbp = $(HANDOFF_TOP_FINAL)/6_final.odb
HANDOFF_SDC_bp_partition = constraints/bp_partition.sdc
HANDOFF_SDC_nokomis_fbp = constraints/nokomis_fbp.sdc

# Liberty and LEF of each level, as its flow reads them
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_PARTITION_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_CELL_CORNER_slow = slow_1p08V_125C
HANDOFF_CELL_CORNER_typ = typ_1p20V_25C
HANDOFF_CELL_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib
handoff_libs_bp_partition = $(call handoff_cells,$(1)) \
  $(foreach macro,$(HANDOFF_PARTITION_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(macro)_$(HANDOFF_SRAM_CORNER_$(1)).lib)
handoff_libs_nokomis_fbp = $(call handoff_cells,$(1)) \
  $(PLATFORM_DIR)/lib/$(HANDOFF_TOP_SRAM)_$(HANDOFF_SRAM_CORNER_$(1)).lib $(HANDOFF)/bp_partition/bp_partition_$(1).lib
HANDOFF_TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
HANDOFF_LEFS_bp_partition = $(HANDOFF_TECH_LEFS) \
  $(foreach macro,$(HANDOFF_PARTITION_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(macro).lef)
HANDOFF_LEFS_nokomis_fbp = $(HANDOFF_TECH_LEFS) $(PLATFORM_DIR)/lef/$(HANDOFF_TOP_SRAM).lef \
  $(HANDOFF)/bp_partition/bp_partition.lef

# Cells that the GDS must place, and the layers that must carry fill
HANDOFF_GDS_bp_partition = $(addprefix --cell ,$(HANDOFF_PARTITION_SRAMS)) \
  $(addprefix --fill ,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
HANDOFF_GDS_nokomis_fbp = --cell bp_partition --cell $(HANDOFF_TOP_SRAM) \
  $(addprefix --fill ,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2)

handoff_input = test -s $(1) || { echo "handoff: missing file $(1)"; exit 1; }

# A session: $(1) log, $(2) settings, $(3) command. The screen shows the
# session's own lines, and the log keeps every line.
handoff_run = { mkdir -p $(dir $(1)); \
  if ! env $(2) $(3) >$(1) 2>&1; then \
    grep -E "^handoff|ERROR|Error" $(1) | tail -8; echo "handoff: failed, log in $(1)"; exit 1; fi; \
  grep -E "^handoff" $(1); }

# A readback session, which also fails on any object that the timer did not find
handoff_check = { $(call handoff_run,$(1),$(2),$(3)); \
  if grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects)" $(1) >$(1).unmatched; then \
    head -5 $(1).unmatched; \
    echo "handoff readback: $$(wc -l <$(1).unmatched) warnings of objects not found, log in $(1)"; exit 1; fi; }

# Read every view of a level back once: $(1) level, $(2) hand-off folder,
# $(3) log folder. The slow SPEF and the functional constraints share one
# session, the fast SPEF and the shift constraints another.
handoff_settings = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))"
handoff_readback = \
  $(call handoff_check,$(3)/readback_views.log,$(call handoff_settings,$(1),$(2)) HANDOFF_STEP=views \
    HANDOFF_LEF=$(2)/$(1).lef HANDOFF_VIEW_LIBS="$(foreach corner,slow typ fast,$(2)/$(1)_$(corner).lib)" \
    $(if $(filter nokomis_fbp,$(1)),HANDOFF_PARTITION=bp_partition \
      HANDOFF_PARTITION_LIBS="$(foreach corner,slow typ fast,$(HANDOFF)/bp_partition/bp_partition_$(corner).lib)"),\
    $(HANDOFF_READER) flow/handoff_readback.tcl) && \
  $(call handoff_check,$(3)/readback_netlist.log,$(call handoff_settings,$(1),$(2)) HANDOFF_STEP=netlist \
    HANDOFF_LIBS="$(call handoff_libs_$(1),slow)",$(HANDOFF_READER) flow/handoff_readback.tcl) && \
  $(call handoff_check,$(3)/readback_slow_func.log,$(call handoff_settings,$(1),$(2)) HANDOFF_STEP=timing \
    HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_LIBS="$(call handoff_libs_$(1),slow)",\
    $(HANDOFF_READER) flow/handoff_readback.tcl) && \
  $(call handoff_check,$(3)/readback_fast_shift.log,$(call handoff_settings,$(1),$(2)) HANDOFF_STEP=timing \
    HANDOFF_CORNER=fast HANDOFF_MODE=shift HANDOFF_LIBS="$(call handoff_libs_$(1),fast)",\
    $(HANDOFF_READER) flow/handoff_readback.tcl) && \
  $(call handoff_run,$(3)/readback_gds.log,,$(HANDOFF_PYTHON) scripts/handoff_gds.py $(2)/$(1).gds \
    --top $(1) --lef $(2)/$(1).lef $(HANDOFF_GDS_$(1)))

# Write a level's views: $(1) level, $(2) step, $(3) corner or mode, $(4) further settings
handoff_write = $(call handoff_run,$(HANDOFF_LOGS)/$(1)/$(2)_$(3).log,HANDOFF_LEVEL=$(1) HANDOFF_STEP=$(2) \
  HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_SDC=$(HANDOFF_SDC_$(1)) $(4),$(PNR_CMD) flow/handoff.tcl)

handoff_corner = $(call handoff_write,$(1),corner,$(2),HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs_$(1),$(2))" $(3))
handoff_constraints = $(call handoff_write,$(1),constraints,$(2),HANDOFF_MODE=$(2) \
  HANDOFF_LIBS_SLOW="$(call handoff_libs_$(1),slow)" HANDOFF_LIBS_FAST="$(call handoff_libs_$(1),fast)")

# Manifest entries: kind, file, how it was written, then its sources
HANDOFF_SPEF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/sg13g2_tech.lef
handoff_common_views = \
  --view gds $(1).gds "the flow's GDS of the routed layout, with the SRAMs$(if $(filter nokomis_fbp,$(1)), and the partition's GDS,) merged and the metal fill drawn" \
    $(dir $(HANDOFF_ODB_$(1)))6_final.gds \
  --view netlist $(1).v "written by flow/handoff.tcl from the routed database, without fill, tap, antenna and decap cells" \
    $(HANDOFF_ODB_$(1)) \
  --view netlist_physical $(1)_physical.v "written by flow/handoff.tcl from the routed database, every cell included" \
    $(HANDOFF_ODB_$(1)) \
  $(foreach corner,slow fast,--view spef_$(corner) $(1)_$(corner).spef \
    "extracted by flow/handoff.tcl in the $(corner) session with the platform's rules and the technology LEF's via resistance" \
    $(HANDOFF_ODB_$(1)) $(HANDOFF_SPEF_RULES)) \
  $(foreach mode,func shift,--view sdc_$(mode) $(1)_$(mode).sdc \
    "$(HANDOFF_SDC_$(1)) in mode $(mode), resolved behind the built tree with the slow and fast corners and SPEF loaded, by write_sdc" \
    $(HANDOFF_SDC_$(1)) $(HANDOFF_ODB_$(1)) $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef)
HANDOFF_VIEWS_bp_partition = $(call handoff_common_views,bp_partition) \
  --view lef bp_partition.lef "copied from the partition's abstract, written by flow/bp_partition/abstract.tcl in its slow session" \
    $(HANDOFF_PARTITION_VIEWS)/bp_partition.lef $(HANDOFF_ODB_bp_partition) \
  $(foreach corner,slow typ fast,--view liberty_$(corner) bp_partition_$(corner).lib \
    "copied from the partition's abstract, written by flow/bp_partition/abstract.tcl in a session with the $(corner) corner alone, from the functional constraints without port drivers" \
    $(HANDOFF_PARTITION_VIEWS)/bp_partition_$(corner).lib $(HANDOFF_ODB_bp_partition) $(call handoff_libs_bp_partition,$(corner)))
HANDOFF_VIEWS_nokomis_fbp = $(call handoff_common_views,nokomis_fbp) \
  --view lef nokomis_fbp.lef "written by flow/handoff.tcl with write_abstract_lef in the slow session" $(HANDOFF_ODB_nokomis_fbp) \
  $(foreach corner,slow typ fast,--view liberty_$(corner) nokomis_fbp_$(corner).lib \
    "written by flow/handoff.tcl with write_timing_model in a session with the $(corner) corner alone, from the functional constraints without port drivers" \
    $(HANDOFF_ODB_nokomis_fbp) $(HANDOFF_SDC_nokomis_fbp) $(call handoff_libs_nokomis_fbp,$(corner)))

handoff_manifest = python3 scripts/handoff_manifest.py --level $(1) --dir $(HANDOFF)/$(1) \
  --tool "place and route" "$$($(PNR_VERSION) 2>&1 | head -1)" \
  --tool "readback" "openroad $$(openroad -version 2>&1 | head -1)" \
  --tool "GDS reader" "klayout $$($(HANDOFF_PYTHON) -c 'import klayout; print(klayout.__version__)')" \
  $(HANDOFF_VIEWS_$(1)) \
  $(foreach step,views netlist slow_func fast_shift gds,--readback $(HANDOFF_LOGS)/$(1)/readback_$(step).log)

.PHONY: handoff handoff-partition handoff-top handoff-cases integration-tables

handoff: handoff-partition handoff-top
	@echo "handoff: views, readback and manifests of both levels in $(HANDOFF)"

# The partition's LEF and timing views are those that partition-abstract
# wrote from the routed layout, and must be newer than it
handoff-partition:
	@$(call handoff_input,$(HANDOFF_ODB_bp_partition))
	@$(call handoff_input,$(HANDOFF_PARTITION_FINAL)/6_final.gds)
	@$(call handoff_input,$(HANDOFF_PARTITION_VIEWS)/source)
	@grep -q '/eco/6_final\.odb$$' $(HANDOFF_PARTITION_VIEWS)/source || { \
	  echo "handoff: the partition's views come from $$(cat $(HANDOFF_PARTITION_VIEWS)/source), not the routed layout"; exit 1; }
	@for view in bp_partition.lef bp_partition_slow.lib bp_partition_typ.lib bp_partition_fast.lib; do \
	  $(call handoff_input,$(HANDOFF_PARTITION_VIEWS)/$$view); \
	  test $(HANDOFF_PARTITION_VIEWS)/$$view -nt $(HANDOFF_ODB_bp_partition) || { \
	    echo "handoff: $(HANDOFF_PARTITION_VIEWS)/$$view is older than the routed layout"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/bp_partition $(HANDOFF_LOGS)/bp_partition $(HANDOFF_WORK)/bp_partition
	mkdir -p $(HANDOFF)/bp_partition
	cp $(HANDOFF_PARTITION_FINAL)/6_final.gds $(HANDOFF)/bp_partition/bp_partition.gds
	cp $(addprefix $(HANDOFF_PARTITION_VIEWS)/,bp_partition.lef bp_partition_slow.lib bp_partition_typ.lib \
	  bp_partition_fast.lib) $(HANDOFF)/bp_partition/
	@echo "handoff: bp_partition, netlists and parasitics"
	@$(call handoff_corner,bp_partition,slow)
	@$(call handoff_corner,bp_partition,fast)
	@echo "handoff: bp_partition, constraints of each mode"
	@$(call handoff_constraints,bp_partition,func)
	@$(call handoff_constraints,bp_partition,shift)
	@echo "handoff: bp_partition, readback"
	@$(call handoff_readback,bp_partition,$(HANDOFF)/bp_partition,$(HANDOFF_LOGS)/bp_partition)
	@$(call handoff_manifest,bp_partition)

# The top's LEF and timing views are written here, one corner a session, with
# the partition's hand-off views for its four instances
handoff-top: handoff-partition
	@$(call handoff_input,$(HANDOFF_ODB_nokomis_fbp))
	@$(call handoff_input,$(HANDOFF_TOP_FINAL)/6_final.gds)
	rm -rf $(HANDOFF)/nokomis_fbp $(HANDOFF_LOGS)/nokomis_fbp $(HANDOFF_WORK)/nokomis_fbp
	mkdir -p $(HANDOFF)/nokomis_fbp
	cp $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF)/nokomis_fbp/nokomis_fbp.gds
	@echo "handoff: nokomis_fbp, netlists, parasitics, LEF and timing views"
	@$(call handoff_corner,nokomis_fbp,slow,HANDOFF_TIMING_VIEW=1)
	@$(call handoff_corner,nokomis_fbp,typ,HANDOFF_TIMING_VIEW=1)
	@$(call handoff_corner,nokomis_fbp,fast,HANDOFF_TIMING_VIEW=1)
	@echo "handoff: nokomis_fbp, constraints of each mode"
	@$(call handoff_constraints,nokomis_fbp,func)
	@$(call handoff_constraints,nokomis_fbp,shift)
	@echo "handoff: nokomis_fbp, readback"
	@$(call handoff_readback,nokomis_fbp,$(HANDOFF)/nokomis_fbp,$(HANDOFF_LOGS)/nokomis_fbp)
	@$(call handoff_manifest,nokomis_fbp)

# Bad copies of the partition's hand-off views, each of which must fail the
# readback with its own message. A copy links to the real views and replaces
# only the one that it spoils.
HANDOFF_CASES := $(HANDOFF)/cases
HANDOFF_CASE_INPUTS := tests/cases/handoff
HANDOFF_CASE_SOURCE = $(HANDOFF)/bp_partition

handoff_case_copy = rm -rf $(HANDOFF_CASES)/$(1) && cp -rs $(abspath $(HANDOFF_CASE_SOURCE)) $(HANDOFF_CASES)/$(1) && \
  rm -f $(HANDOFF_CASES)/$(1)/$(2)

# A case: $(1) name, $(2) the message it must fail with, $(3) the command
handoff_case = echo "handoff-cases: $(1)"; \
  if ( $(3) ) >$(HANDOFF_CASES)/$(1).out 2>&1; then \
    tail -5 $(HANDOFF_CASES)/$(1).out; echo "handoff-cases: $(1) passed, but must fail"; exit 1; fi; \
  grep -E "^handoff" $(HANDOFF_CASES)/$(1).out | tail -2; \
  grep -q -- '$(2)' $(HANDOFF_CASES)/$(1).out || { echo "handoff-cases: $(1) failed without '$(2)'"; exit 1; }; \
  echo "handoff-cases: $(1) failed with '$(2)', as it must"
handoff_case_readback = $(call handoff_readback,bp_partition,$(HANDOFF_CASES)/$(1),$(HANDOFF_CASES)/$(1)/logs)

handoff-cases:
	@$(call handoff_input,$(HANDOFF_CASE_SOURCE)/manifest.json)
	mkdir -p $(HANDOFF_CASES)
	@$(call handoff_case_copy,missing_liberty,bp_partition_fast.lib)
	@$(call handoff_case,missing_liberty,missing or empty file,$(call handoff_case_readback,missing_liberty))
	@$(call handoff_case_copy,truncated_lef,bp_partition.lef)
	head -c 60000 $(HANDOFF_CASE_SOURCE)/bp_partition.lef >$(HANDOFF_CASES)/truncated_lef/bp_partition.lef
	@$(call handoff_case,truncated_lef,is discarded due to errors,$(call handoff_case_readback,truncated_lef))
	@$(call handoff_case_copy,renamed_pin,bp_partition_typ.lib)
	sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF_CASE_SOURCE)/bp_partition_typ.lib \
	  >$(HANDOFF_CASES)/renamed_pin/bp_partition_typ.lib
	@$(call handoff_case,renamed_pin,differs from,$(call handoff_case_readback,renamed_pin))
	@$(call handoff_case_copy,physical_cells,bp_partition.v)
	cp $(HANDOFF_CASE_SOURCE)/bp_partition_physical.v $(HANDOFF_CASES)/physical_cells/bp_partition.v
	@$(call handoff_case,physical_cells,physical cells,$(call handoff_case_readback,physical_cells))
	@$(call handoff_case_copy,renamed_nets,bp_partition_slow.spef)
	sed -E 's/^(\*[0-9]+ )/\1renamed_/' $(HANDOFF_CASE_SOURCE)/bp_partition_slow.spef \
	  >$(HANDOFF_CASES)/renamed_nets/bp_partition_slow.spef
	@$(call handoff_case,renamed_nets,annotates no driver,$(call handoff_case_readback,renamed_nets))
	@$(call handoff_case_copy,half_the_nets,bp_partition_fast.spef)
	awk '/^\*D_NET/ { nets++ } nets % 2 == 0' $(HANDOFF_CASE_SOURCE)/bp_partition_fast.spef \
	  >$(HANDOFF_CASES)/half_the_nets/bp_partition_fast.spef
	@$(call handoff_case,half_the_nets,drivers with a load have no parasitics,$(call handoff_case_readback,half_the_nets))
	@$(call handoff_case_copy,unknown_objects,bp_partition_func.sdc)
	cat $(HANDOFF_CASE_SOURCE)/bp_partition_func.sdc $(HANDOFF_CASE_INPUTS)/unknown_objects.sdc \
	  >$(HANDOFF_CASES)/unknown_objects/bp_partition_func.sdc
	@$(call handoff_case,unknown_objects,warnings of objects not found,$(call handoff_case_readback,unknown_objects))
	@$(call handoff_case_copy,truncated_gds,bp_partition.gds)
	head -c 20000000 $(HANDOFF_CASE_SOURCE)/bp_partition.gds >$(HANDOFF_CASES)/truncated_gds/bp_partition.gds
	@$(call handoff_case,truncated_gds,is unreadable,$(call handoff_case_readback,truncated_gds))
	rm -rf $(HANDOFF_CASES)/views_without_fast && cp -rs $(abspath $(HANDOFF_PARTITION_VIEWS)) $(HANDOFF_CASES)/views_without_fast
	rm $(HANDOFF_CASES)/views_without_fast/bp_partition_fast.lib
	@$(call handoff_case,target_without_fast_view,handoff: missing file,$(MAKE) --no-print-directory handoff-partition \
	  HANDOFF=$(HANDOFF_CASES)/target HANDOFF_PARTITION_VIEWS=$(HANDOFF_CASES)/views_without_fast)
	@echo "handoff-cases: all nine bad inputs failed with their own message"

# Pin, macro, supply and scan chain tables of the integration notes, from
# both routed layouts. The chains are traced and counted as make
# checks-routed does.
INTEGRATION_TABLES := doc/tables

integration-tables:
	@$(call handoff_input,$(HANDOFF_ODB_bp_partition))
	@$(call handoff_input,$(HANDOFF_ODB_nokomis_fbp))
	mkdir -p $(INTEGRATION_TABLES) $(HANDOFF_LOGS)
	for level in bp_partition nokomis_fbp; do \
	  odb=$(HANDOFF_ODB_bp_partition); test $$level = bp_partition || odb=$(HANDOFF_ODB_nokomis_fbp); \
	  TABLE_LEVEL=$$level TABLE_ODB=$$odb TABLE_OUT=$(INTEGRATION_TABLES) TABLE_NETLIST=$(HANDOFF_LOGS)/tables_$$level.v \
	    $(PNR_CMD) scripts/integration_tables.tcl >$(HANDOFF_LOGS)/tables_$$level.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/tables_$$level.log; exit 1; }; \
	  grep "^integration tables\|^scan trace: .* on chains" $(HANDOFF_LOGS)/tables_$$level.log; \
	done
	python3 scripts/scan_lengths.py --partition-trace $(HANDOFF_LOGS)/tables_bp_partition.log \
	  --top-trace $(HANDOFF_LOGS)/tables_nokomis_fbp.log --table $(INTEGRATION_TABLES)/nokomis_fbp_scan_chains.rst \
	  >$(HANDOFF_LOGS)/tables_scan_chains.args 2>$(HANDOFF_LOGS)/tables_scan_chains.log \
	  || { tail -5 $(HANDOFF_LOGS)/tables_scan_chains.log; exit 1; }
	grep "rows in" $(HANDOFF_LOGS)/tables_scan_chains.log
