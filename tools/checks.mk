# Simulator bindings of the scan shift and reset X checks

SIM_EXE := /usr/local/bin/poppy
SIM_TIMEOUT ?= 1800

# Kit models: cells without their timing, SRAMs in their functional form
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v \
  $(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SIM_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Write an option file: $(1) the file, $(2) design sources and testbench.
# The models go in as libraries, so that none of their modules becomes a top.
define sim_options
	mkdir -p $(dir $(1))
	{ printf -- '-v %s\n' $(SIM_MODELS); printf '%s\n' $(abspath $(2)); } >$(1)
endef

# Run a testbench in four states from unknown registers, with a time limit:
# $(1) option file, $(2) top, $(3) macros to define, $(4) plusargs.
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) \
  -nospecify -DFUNCTIONAL $(addprefix -D,$(3)) $(4)
