# Geometry SRAM address reset check

ADDRESS_RESET := build/nokomis_fbp/address_reset
ADDRESS_RESET_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ADDRESS_RESET_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
ADDRESS_RESET_LIBS = $(ADDRESS_RESET_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ADDRESS_RESET_KIT)/sg13g2_sram/lib/$(ADDRESS_RESET_SRAM)_slow_1p08V_125C.lib
ADDRESS_RESET_CHECK = python3 scripts/sram_address_reset.py --top nokomis_fbp --macro $(ADDRESS_RESET_SRAM) \
  --scope u_geometry_table. --count 2 $(addprefix --liberty ,$(ADDRESS_RESET_LIBS))

address_reset_input = test -s $(1) || { echo "address-reset-check: missing file $(1), build it first"; exit 1; }

.PHONY: address-reset-check address-reset-synth address-reset-routed address-reset-cases

# Check both netlists, even when the first fails
address-reset-check:
	@failed=0; \
	for netlist in synth routed; do \
	  $(MAKE) --no-print-directory address-reset-$$netlist || failed=$$((failed + 1)); \
	done; \
	echo "address-reset-check: $$failed of 2 netlists failed"; \
	test $$failed -eq 0

# The netlists and layouts are read where the flow left them and never rebuilt here
address-reset-synth:
	@$(call address_reset_input,$(TOP_NETLIST))
	@$(call address_reset_input,$(TOP_PARTITION_LIB_SLOW))
	mkdir -p $(ADDRESS_RESET)
	@echo "address-reset-check: synthesized top, $(TOP_NETLIST)"
	$(ADDRESS_RESET_CHECK) --liberty $(TOP_PARTITION_LIB_SLOW) $(TOP_NETLIST) | tee $(ADDRESS_RESET)/synth.log

# Write the routed netlist from the final layout
address-reset-routed:
	@$(call address_reset_input,$(TOP_FINAL)/6_final.odb)
	@$(call address_reset_input,$(TOP_PARTITION_LIB_SLOW))
	mkdir -p $(ADDRESS_RESET)
	printf '%s\n' "read_db $(TOP_FINAL)/6_final.odb" "write_verilog $(ADDRESS_RESET)/routed.v" >$(ADDRESS_RESET)/netlist.tcl
	$(PNR_CMD) $(ADDRESS_RESET)/netlist.tcl >$(ADDRESS_RESET)/netlist.log 2>&1 || { tail -20 $(ADDRESS_RESET)/netlist.log; exit 1; }
	@echo "address-reset-check: routed top, $(ADDRESS_RESET)/routed.v"
	$(ADDRESS_RESET_CHECK) --liberty $(TOP_PARTITION_LIB_SLOW) $(ADDRESS_RESET)/routed.v | tee $(ADDRESS_RESET)/routed.log

SIGNOFF_STEPS += address-reset-check

# A cut-down geometry table whose address registers have no reset must pass.
# Its copies with those registers on the core reset, with an address bit
# gated by rst_n, and with an address bit from a cell of no Liberty file must
# fail, as must the netlist cut short and a count of three SRAMs.
ADDRESS_RESET_CASES := build/address_reset_cases
ADDRESS_RESET_CASE_INPUTS := tests/cases/sram_address_reset

# A case: $(1) name, $(2) netlist, $(3) the message it must fail with, $(4) more options
address_reset_case = echo "address-reset-cases: $(1)"; \
  if $(ADDRESS_RESET_CHECK) $(4) $(2) >$(ADDRESS_RESET_CASES)/$(1).log 2>&1; then \
    tail -5 $(ADDRESS_RESET_CASES)/$(1).log; echo "address-reset-cases: $(1) passed, but must fail"; exit 1; fi; \
  grep -E "MISS|FAIL" $(ADDRESS_RESET_CASES)/$(1).log | head -3; \
  grep -q -- '$(3)' $(ADDRESS_RESET_CASES)/$(1).log || { echo "address-reset-cases: $(1) failed without '$(3)'"; exit 1; }; \
  echo "address-reset-cases: $(1) failed with '$(3)', as it must"

address-reset-cases:
	rm -rf $(ADDRESS_RESET_CASES) && mkdir -p $(ADDRESS_RESET_CASES)
	@start=$$(date +%s); \
	echo "address-reset-cases: good"; \
	$(ADDRESS_RESET_CHECK) $(ADDRESS_RESET_CASE_INPUTS)/good.v >$(ADDRESS_RESET_CASES)/good.log 2>&1 \
	  || { cat $(ADDRESS_RESET_CASES)/good.log; echo "address-reset-cases: the good case failed"; exit 1; }; \
	tail -1 $(ADDRESS_RESET_CASES)/good.log; \
	for edit in reset_address reset_path unknown_cell; do \
	  sed -f $(ADDRESS_RESET_CASE_INPUTS)/$$edit.sed $(ADDRESS_RESET_CASE_INPUTS)/good.v >$(ADDRESS_RESET_CASES)/$$edit.v; \
	  if cmp -s $(ADDRESS_RESET_CASE_INPUTS)/good.v $(ADDRESS_RESET_CASES)/$$edit.v; then \
	    echo "address-reset-cases: $$edit.sed left the netlist unchanged"; exit 1; fi; \
	done; \
	head -n 30 $(ADDRESS_RESET_CASE_INPUTS)/good.v >$(ADDRESS_RESET_CASES)/cut_short.v; \
	$(call address_reset_case,reset_address,$(ADDRESS_RESET_CASES)/reset_address.v,FAIL$(comma) 8 of 16 A_ADDR bits); \
	$(call address_reset_case,reset_path,$(ADDRESS_RESET_CASES)/reset_path.v,from reset port rst_n through 1 cell); \
	$(call address_reset_case,unknown_cell,$(ADDRESS_RESET_CASES)/unknown_cell.v,a cell that no Liberty file describes); \
	$(call address_reset_case,cut_short,$(ADDRESS_RESET_CASES)/cut_short.v,the file ends inside a statement); \
	$(call address_reset_case,three_srams,$(ADDRESS_RESET_CASE_INPUTS)/good.v,expected 3 $(ADDRESS_RESET_SRAM),--count 3); \
	echo "address-reset-cases: the good case passed and five bad ones failed with their own message in $$(($$(date +%s) - start)) s"

# CI runs the cases and both netlists once the top is routed
CI_STEPS += ci-address-reset

ci-address-reset: ci-top-flow
	+$(call ci_step,address_reset,$(CI_MAKE) address-reset-cases address-reset-check)
