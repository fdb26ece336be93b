# Scan and reset X checks of both levels

include tools/checks.mk

CHECKS := build/checks
CHECK_STAGE ?= placed
CHECK_WORK := $(CHECKS)/$(CHECK_STAGE)

# Layouts of the chosen stage, placed or routed
ifeq ($(CHECK_STAGE),routed)
CHECK_PARTITION_ODB := build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.odb
CHECK_TOP_ODB := build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco/6_final.odb
else ifeq ($(CHECK_STAGE),placed)
CHECK_PARTITION_ODB := build/bp_partition/flow/results/ihp-sg13g2/bp_partition/base/3_place.odb
CHECK_TOP_ODB := build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/base/3_place.odb
else
$(error CHECK_STAGE must be placed or routed, not $(CHECK_STAGE))
endif

# The flow's own chain counts, from the placed partition's trace and the top's stitching
CHECK_FLOW_TRACE := build/bp_partition/placed/report.log
CHECK_FLOW_STITCH := build/nokomis_fbp/orfs/logs/ihp-sg13g2/nokomis_fbp/base/3_1_place_gp_skip_io.log

CHECK_PARTITION_NETLIST := $(CHECK_WORK)/bp_partition.v
CHECK_TOP_NETLIST := $(CHECK_WORK)/nokomis_fbp.v
CHECK_RTL_PARTITION := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bp_partition.json'))['files']))")
CHECK_RTL_TOP := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/nokomis_fbp.json'))['files']))")
SCAN_BENCH := tests/scan/scan_shift_tb.sv
CAPTURE_BENCH := tests/scan/scan_capture_tb.sv
XCHECK_BENCH := tests/xcheck/reset_x_tb.sv

.PHONY: checks scan-check scan-check-partition scan-check-top scan-check-cases \
        scan-capture scan-capture-partition scan-capture-top scan-capture-cases scan-trace-flow \
        xcheck xcheck-rtl xcheck-netlist xcheck-partition xcheck-top xcheck-cases cut-resistance-cases

checks: scan-check scan-check-cases scan-capture scan-capture-cases scan-trace-flow xcheck xcheck-cases \
  cut-resistance-cases

# Write each level's netlist and trace its chains. The layouts are read where
# the flow left them and are never rebuilt here. These targets stay out of
# .PHONY because make skips pattern rules for phony targets.
check-netlist-%:
	@test -f $(CHECK_$(LEVEL_$*)_ODB) || { echo "checks: $(CHECK_$(LEVEL_$*)_ODB) is missing, build it first"; exit 1; }
	mkdir -p $(CHECK_WORK)
	LEVEL=$* ODB=$(CHECK_$(LEVEL_$*)_ODB) NETLIST=$(CHECK_WORK)/$*.v \
	  $(PNR_CMD) scripts/scan_netlist.tcl >$(CHECK_WORK)/$*_trace.log 2>&1 || { tail -20 $(CHECK_WORK)/$*_trace.log; exit 1; }
	@ls -l --time-style=+%H:%M $(CHECK_$(LEVEL_$*)_ODB) | awk '{print "checks: read", $$7, "written at", $$6}'
	grep "scan trace: .* on chains" $(CHECK_WORK)/$*_trace.log

LEVEL_bp_partition := PARTITION
LEVEL_nokomis_fbp := TOP

# Scan shift on the partition alone and on the whole top with its four partitions
scan-check: scan-check-partition scan-check-top

scan-check-partition: check-netlist-bp_partition
	python3 scripts/scan_lengths.py --partition-trace $(CHECK_WORK)/bp_partition_trace.log \
	  --flow-partition-trace $(CHECK_FLOW_TRACE) >$(CHECK_WORK)/scan_partition.args
	$(call sim_options,$(CHECK_WORK)/scan_partition.f,$(CHECK_PARTITION_NETLIST) $(SCAN_BENCH))
	@echo "scan-check: bp_partition $(CHECK_STAGE) netlist, 4 chains"
	$(call SIM_RUN,$(CHECK_WORK)/scan_partition.f,scan_shift_tb,,$$(cat $(CHECK_WORK)/scan_partition.args)) \
	  2>&1 | grep -v warning | tee $(CHECK_WORK)/scan_partition.log
	grep -q "SCAN PASS" $(CHECK_WORK)/scan_partition.log

scan-check-top: check-netlist-bp_partition check-netlist-nokomis_fbp
	python3 scripts/scan_lengths.py --partition-trace $(CHECK_WORK)/bp_partition_trace.log \
	  --top-trace $(CHECK_WORK)/nokomis_fbp_trace.log --flow-partition-trace $(CHECK_FLOW_TRACE) \
	  --flow-top-stitch $(CHECK_FLOW_STITCH) >$(CHECK_WORK)/scan_top.args
	$(call sim_options,$(CHECK_WORK)/scan_top.f,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(SCAN_BENCH))
	@echo "scan-check: nokomis_fbp $(CHECK_STAGE) netlist with four partition netlists, 24 chains"
	$(call SIM_RUN,$(CHECK_WORK)/scan_top.f,scan_shift_tb,SCAN_TOP,$$(cat $(CHECK_WORK)/scan_top.args)) \
	  2>&1 | grep -v warning | tee $(CHECK_WORK)/scan_top.log
	grep -q "SCAN PASS" $(CHECK_WORK)/scan_top.log

# Run a case that must fail: $(1) name, $(2) command, $(3) log, $(4) message the log must hold
define expect_failure
	if $(2) >$(3) 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	grep -qE "$(4)" $(3) || { grep -v warning $(3) | tail -20; echo "$(1): failed without '$(4)'"; exit 1; }
	grep -v warning $(3) | grep -E "ERROR|Error:|scan lengths:" | head -6
	@echo "$(1): failed as it must"
endef

# Traces that must be refused, and partition netlists with one link cut or
# the links of two chains swapped
SCAN_CASES := $(CHECKS)/scan_cases

scan-check-cases: check-netlist-bp_partition
	mkdir -p $(SCAN_CASES)
	python3 scripts/scan_lengths.py --partition-trace tests/scan/cases/partition_trace.txt
	$(call expect_failure,scan-check-cases: length against the flow,python3 scripts/scan_lengths.py \
	  --partition-trace tests/scan/cases/partition_trace.txt --flow-partition-trace \
	  tests/scan/cases/flow_partition_trace.txt,$(SCAN_CASES)/flow_length.log,chain 3 traced with 10 flops)
	$(call expect_failure,scan-check-cases: broken trace,python3 scripts/scan_lengths.py --partition-trace \
	  tests/scan/cases/partition_trace_broken.txt,$(SCAN_CASES)/broken_trace.log,chain 2 stops after)
	$(call expect_failure,scan-check-cases: missing chain,python3 scripts/scan_lengths.py --partition-trace \
	  tests/scan/cases/partition_trace.txt --top-trace tests/scan/cases/top_trace_missing_chain.txt,\
	  $(SCAN_CASES)/missing_chain.log,chains \[7\] missing)
	python3 scripts/scan_lengths.py --partition-trace $(CHECK_WORK)/bp_partition_trace.log >$(SCAN_CASES)/partition.args
	python3 scripts/scan_break.py $(CHECK_PARTITION_NETLIST) $(SCAN_CASES)/cut.v --module bp_partition --chains 4 --cut 1
	python3 scripts/scan_break.py $(CHECK_PARTITION_NETLIST) $(SCAN_CASES)/swap.v --module bp_partition --chains 4 \
	  --swap 0 3
	$(call sim_options,$(SCAN_CASES)/cut.f,$(SCAN_CASES)/cut.v $(SCAN_BENCH))
	$(call sim_options,$(SCAN_CASES)/swap.f,$(SCAN_CASES)/swap.v $(SCAN_BENCH))
	$(call expect_failure,scan-check-cases: cut link,$(call SIM_RUN,$(SCAN_CASES)/cut.f,scan_shift_tb,,$$(cat \
	  $(SCAN_CASES)/partition.args)),$(SCAN_CASES)/cut.log,chain 1 is -1 flops long)
	$(call expect_failure,scan-check-cases: swapped links,$(call SIM_RUN,$(SCAN_CASES)/swap.f,scan_shift_tb,,$$(cat \
	  $(SCAN_CASES)/partition.args)),$(SCAN_CASES)/swap.log,chain 0 is [0-9]+ flops long$(comma) the trace says)

# Scan capture with every reset synchronizer loaded with 0. One capture clock
# with test_mode at 1 must leave every other flop as the same capture does with
# the synchronizers at 1.
scan-capture: scan-capture-partition scan-capture-top

$(CHECK_WORK)/capture_partition.args: check-netlist-bp_partition
	python3 scripts/scan_lengths.py --partition-trace $(CHECK_WORK)/bp_partition_trace.log >$@

$(CHECK_WORK)/capture_top.args: check-netlist-bp_partition check-netlist-nokomis_fbp
	python3 scripts/scan_lengths.py --partition-trace $(CHECK_WORK)/bp_partition_trace.log \
	  --top-trace $(CHECK_WORK)/nokomis_fbp_trace.log >$@

scan-capture-partition: $(CHECK_WORK)/capture_partition.args
	$(call sim_options,$(CHECK_WORK)/capture_partition.f,$(CHECK_PARTITION_NETLIST) $(CAPTURE_BENCH))
	@echo "scan-capture: bp_partition $(CHECK_STAGE) netlist, test_mode at 1"
	$(call SIM_RUN,$(CHECK_WORK)/capture_partition.f,scan_capture_tb,,$$(cat $<)) \
	  2>&1 | grep -v warning | tee $(CHECK_WORK)/capture_partition.log
	grep -q "CAPTURE PASS" $(CHECK_WORK)/capture_partition.log

scan-capture-top: $(CHECK_WORK)/capture_top.args
	$(call sim_options,$(CHECK_WORK)/capture_top.f,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(CAPTURE_BENCH))
	@echo "scan-capture: nokomis_fbp $(CHECK_STAGE) netlist with four partition netlists, test_mode at 1"
	$(call SIM_RUN,$(CHECK_WORK)/capture_top.f,scan_capture_tb,SCAN_TOP,$$(cat $<)) \
	  2>&1 | grep -v warning | tee $(CHECK_WORK)/capture_top.log
	grep -q "CAPTURE PASS" $(CHECK_WORK)/capture_top.log

# The same captures with test_mode at 0, where the synchronizers reset the design
scan-capture-cases: $(CHECK_WORK)/capture_partition.args $(CHECK_WORK)/capture_top.args
	mkdir -p $(SCAN_CASES)
	$(call sim_options,$(SCAN_CASES)/capture_partition.f,$(CHECK_PARTITION_NETLIST) $(CAPTURE_BENCH))
	$(call sim_options,$(SCAN_CASES)/capture_top.f,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(CAPTURE_BENCH))
	$(call expect_failure,scan-capture-cases: partition without bypass,$(call SIM_RUN,\
	  $(SCAN_CASES)/capture_partition.f,scan_capture_tb,,$$(cat $(CHECK_WORK)/capture_partition.args) \
	  +capture_test_mode=0),$(SCAN_CASES)/capture_partition.log,flops differ from the capture with the synchronizers)
	$(call expect_failure,scan-capture-cases: top without bypass,$(call SIM_RUN,$(SCAN_CASES)/capture_top.f,\
	  scan_capture_tb,SCAN_TOP,$$(cat $(CHECK_WORK)/capture_top.args) +capture_test_mode=0),\
	  $(SCAN_CASES)/capture_top.log,flops differ from the capture with the synchronizers)

# The flow's own chain trace on the partition layout of the chosen stage, then
# on copies with an inverter put before the middle flop's scan data pin, which
# must count one inverting link, and with that pin cut, which must fail
FLOW_TRACE := $(CHECK_WORK)/flow_trace
FLOW_TRACE_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOW_TRACE_PICK := 'set block [ord::get_db_block]' 'set flops {}' \
  'foreach inst [$$block getInsts] {' \
  '  if {[string match sg13g2_sdf* [[$$inst getMaster] getName]]} { lappend flops [$$inst getName] }' \
  '}' \
  'set pin [[$$block findInst [lindex [lsort $$flops] [expr {[llength $$flops] / 2}]]] findITerm SCD]' \
  'set net [$$pin getNet]' 'puts "scan trace case: [[$$pin getInst] getName] SCD on [$$net getName]"' \
  '$$pin disconnect'
FLOW_TRACE_INVERTER := 'set inverter [odb::dbInst_create $$block [[ord::get_db] findMaster sg13g2_inv_1] case_inverter]' \
  'set link [odb::dbNet_create $$block case_link]' '[$$inverter findITerm A] connect $$net' \
  '[$$inverter findITerm Y] connect $$link' '$$pin connect $$link'

# Write a trace script: $(1) script, $(2) Tcl lines that change the layout first
define flow_trace_script
	printf '%s\n' "read_liberty $(FLOW_TRACE_LIB)" "read_db $(CHECK_PARTITION_ODB)" $(2) \
	  "source $(CURDIR)/flow/bp_partition/scan_trace.tcl" >$(1)
endef

scan-trace-flow:
	@test -f $(CHECK_PARTITION_ODB) || { echo "checks: $(CHECK_PARTITION_ODB) is missing, build it first"; exit 1; }
	mkdir -p $(FLOW_TRACE)
	$(call flow_trace_script,$(FLOW_TRACE)/layout.tcl,)
	$(call flow_trace_script,$(FLOW_TRACE)/inverter.tcl,$(FLOW_TRACE_PICK) $(FLOW_TRACE_INVERTER))
	$(call flow_trace_script,$(FLOW_TRACE)/cut.tcl,$(FLOW_TRACE_PICK))
	@echo "scan-trace-flow: bp_partition $(CHECK_STAGE) layout"
	$(PNR_CMD) $(FLOW_TRACE)/layout.tcl >$(FLOW_TRACE)/layout.log 2>&1 || { tail -20 $(FLOW_TRACE)/layout.log; exit 1; }
	grep "scan trace:" $(FLOW_TRACE)/layout.log
	$(PNR_CMD) $(FLOW_TRACE)/inverter.tcl >$(FLOW_TRACE)/inverter.log 2>&1 || { tail -20 $(FLOW_TRACE)/inverter.log; exit 1; }
	grep "scan trace" $(FLOW_TRACE)/inverter.log
	test $$(grep -c "scan trace: chain [0-9]* has .* and 1 inverting links" $(FLOW_TRACE)/inverter.log) -eq 1
	@echo "scan-trace-flow: the chain through the added inverter has one inverting link"
	$(call expect_failure,scan-trace-flow: cut scan data pin,$(PNR_CMD) $(FLOW_TRACE)/cut.tcl,$(FLOW_TRACE)/cut.log,the chains are broken)
	grep "scan trace: .* \(stops\|on chains\)" $(FLOW_TRACE)/cut.log

# Reset X check of the RTL and of the netlists, both levels
XCHECK_WORK := $(CHECKS)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call sim_options,$(XCHECK_WORK)/rtl_partition.f,$(CHECK_RTL_PARTITION) $(XCHECK_BENCH))
	$(call sim_options,$(XCHECK_WORK)/rtl_top.f,$(CHECK_RTL_TOP) $(XCHECK_BENCH))
	@echo "xcheck: bp_partition RTL"
	$(call SIM_RUN,$(XCHECK_WORK)/rtl_partition.f,reset_x_tb) 2>&1 | grep -v warning | tee $(XCHECK_WORK)/rtl_partition.log
	@echo "xcheck: nokomis_fbp RTL"
	$(call SIM_RUN,$(XCHECK_WORK)/rtl_top.f,reset_x_tb,XCHECK_TOP) 2>&1 | grep -v warning | tee $(XCHECK_WORK)/rtl_top.log
	grep -q "XCHECK PASS" $(XCHECK_WORK)/rtl_partition.log
	grep -q "XCHECK PASS" $(XCHECK_WORK)/rtl_top.log

xcheck-netlist: xcheck-partition xcheck-top

xcheck-partition: check-netlist-bp_partition
	$(call sim_options,$(CHECK_WORK)/xcheck_partition.f,$(CHECK_PARTITION_NETLIST) $(XCHECK_BENCH))
	@echo "xcheck: bp_partition $(CHECK_STAGE) netlist"
	$(call SIM_RUN,$(CHECK_WORK)/xcheck_partition.f,reset_x_tb) 2>&1 | grep -v warning \
	  | tee $(CHECK_WORK)/xcheck_partition.log
	grep -q "XCHECK PASS" $(CHECK_WORK)/xcheck_partition.log

xcheck-top: check-netlist-bp_partition check-netlist-nokomis_fbp
	$(call sim_options,$(CHECK_WORK)/xcheck_top.f,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(XCHECK_BENCH))
	@echo "xcheck: nokomis_fbp $(CHECK_STAGE) netlist with four partition netlists"
	$(call SIM_RUN,$(CHECK_WORK)/xcheck_top.f,reset_x_tb,XCHECK_TOP) 2>&1 | grep -v warning \
	  | tee $(CHECK_WORK)/xcheck_top.log
	grep -q "XCHECK PASS" $(CHECK_WORK)/xcheck_top.log

# RTL copies in which one control register has lost its reset: the top's
# output slot valid bits and the partition's drain_valid
XCHECK_CASES := $(CHECKS)/xcheck_cases

xcheck-cases:
	rm -rf $(XCHECK_CASES) && mkdir -p $(XCHECK_CASES)
	cp -r rtl $(XCHECK_CASES)/top_rtl
	sed -i "/slot_valid *<= *'0;/d" $(XCHECK_CASES)/top_rtl/top/stream_output.sv
	! cmp -s rtl/top/stream_output.sv $(XCHECK_CASES)/top_rtl/top/stream_output.sv
	cp -r rtl $(XCHECK_CASES)/partition_rtl
	sed -i "/drain_valid *<= *1'b0;/d" $(XCHECK_CASES)/partition_rtl/partition/drain_unit.sv
	! cmp -s rtl/partition/drain_unit.sv $(XCHECK_CASES)/partition_rtl/partition/drain_unit.sv
	$(call sim_options,$(XCHECK_CASES)/top.f,$(patsubst rtl/%,$(XCHECK_CASES)/top_rtl/%,$(CHECK_RTL_TOP)) $(XCHECK_BENCH))
	$(call sim_options,$(XCHECK_CASES)/partition.f,$(patsubst rtl/%,$(XCHECK_CASES)/partition_rtl/%,\
	  $(CHECK_RTL_PARTITION)) $(XCHECK_BENCH))
	$(call expect_failure,xcheck-cases: slot_valid without reset,$(call SIM_RUN,$(XCHECK_CASES)/top.f,reset_x_tb,\
	  XCHECK_TOP),$(XCHECK_CASES)/top.log,m_axis_tvalid unknown in)
	$(call expect_failure,xcheck-cases: drain_valid without reset,$(call SIM_RUN,$(XCHECK_CASES)/partition.f,\
	  reset_x_tb),$(XCHECK_CASES)/partition.log,drain_valid unknown in)

# The flow's via resistance for extraction (flow/cut_resistance.tcl): the
# kit's technology LEF must give every cut layer its own resistance, and a
# LEF whose Via1 has none must stop the flow rather than leave it at the
# estimate's value.
CUT_CASES := tests/cases/cut_resistance

cut-resistance-cases:
	mkdir -p $(CHECKS)
	CASE_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PNR_CMD) $(CUT_CASES)/cases.tcl >$(CHECKS)/cut_resistance_kit.log 2>&1 \
	  || { tail -5 $(CHECKS)/cut_resistance_kit.log; exit 1; }
	grep -qx 'cut resistance case: Via1 20.0' $(CHECKS)/cut_resistance_kit.log \
	  || { cat $(CHECKS)/cut_resistance_kit.log; echo "cut-resistance-cases: Via1 is not 20 ohm a cut"; exit 1; }
	if CASE_LEF=$(CUT_CASES)/missing.lef $(PNR_CMD) $(CUT_CASES)/cases.tcl >$(CHECKS)/cut_resistance_missing.log 2>&1; then \
	  cat $(CHECKS)/cut_resistance_missing.log; echo "cut-resistance-cases: the LEF without Via1's resistance passed"; exit 1; fi
	grep -q 'gives no resistance for the cut layer Via1' $(CHECKS)/cut_resistance_missing.log \
	  || { cat $(CHECKS)/cut_resistance_missing.log; echo "cut-resistance-cases: failed without naming Via1"; exit 1; }
	@echo "cut-resistance-cases: the kit's LEF gave 20 ohm a cut on Via1, and the LEF without it stopped the flow"
