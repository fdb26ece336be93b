# Proofs of the surviving mutants

# Each proof compares a unit of the partition with one mutant built in against
# the same unit from the RTL: the control and window, or these with the lanes.
# The unit's inputs are free, so a pass holds wherever the partition places it.
MUTANT_PROOFS := step_ready

# The clock gate and odd bank mutants need the lanes in the unit, and their
# proofs end undecided within the budget: run them by name, as
# mutant-proof-gate_clock and mutant-proof-odd_reads
MUTANT_WORK = $(realpath build)/mutants
MUTANT_UNIT := tests/mutants/window_control.sv tests/mutants/window_lanes.sv
MUTANT_SDC := tests/mutants/unit.sdc
MUTANT_RTL := rtl/common/clock_gate.sv rtl/common/sync_2ff.sv rtl/partition/bp_lane.sv \
  rtl/partition/partition_control.sv rtl/partition/plane_setup.sv rtl/partition/projection_window.sv \
  rtl/partition/window_bank.sv
MUTANT_BUDGET_S ?= 600

# The odd bank's read strobe and address go to the bank alone, so that proof
# compares the unit without them
MUTANT_TOP = $(or $(MUTANT_TOP_$(1)),window_lanes)
MUTANT_TOP_step_ready := window_control
MUTANT_TOP_bad_step_ready := window_control
MUTANT_TOP_odd_reads := window_lanes_no_reads

# What a passing proof ends in: a difference (exit 1) for the bad cases, else equal
MUTANT_EXIT = $(if $(filter bad_%,$(1)),1,0)
MUTANT_PASS = $(if $(filter bad_%,$(1)),the unit differs$(comma) as it must,no output of the unit changes)

# The proofs stay out of .PHONY, because make skips pattern rules for phony targets
.PHONY: mutant-proofs mutant-proof-cases

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-proof-cases
	@echo "mutant-proofs: $(words $(MUTANT_PROOFS)) mutant proved to change no output of its unit"

# A mutant that changes the issue must fail the same proof
mutant-proof-cases: mutant-proof-bad_step_ready

# Write the mutated copies, synthesize the unit with them, write the reference
# from the RTL and prove. The mutant that changes the issue passes only as a
# difference (exit 1), and every other proof only as equal (exit 0).
mutant-proof-%:
	rm -rf $(MUTANT_WORK)/$* && mkdir -p $(MUTANT_WORK)/$*/src $(MUTANT_WORK)/$*/synth $(MUTANT_WORK)/$*/proof/in
	python3 tests/mutants/mutate.py $* --out $(MUTANT_WORK)/$*/src
	@echo "mutant-proof-$*: synthesizing $(call MUTANT_TOP,$*) with the mutant"
	files=""; for file in $(MUTANT_RTL); do \
	  copy=$(MUTANT_WORK)/$*/src/$$(basename $$file); \
	  if [ -f $$copy ]; then files="$$files $$copy"; else files="$$files $$file"; fi; \
	done; \
	echo "mutant-proof-$*: sources$$files"; \
	SYNTH_TOP=$(call MUTANT_TOP,$*) SYNTH_OUT=$(MUTANT_WORK)/$*/synth SYNTH_SDC=$(MUTANT_SDC) THREADS=$(THREADS) \
	SYNTH_FILES="$$files $(MUTANT_UNIT)" $(call SYNTH_CMD,$(MUTANT_WORK)/$*/synth) >$(MUTANT_WORK)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_WORK)/$*/synth/synth.log; exit 1; }
	@echo "mutant-proof-$*: writing the reference from the RTL"
	$(call SYNTH_REF_CMD,$(call MUTANT_TOP,$*),$(SLOW_CELLS),$(MUTANT_WORK)/$*/proof/in/reference.v,$(MUTANT_RTL) $(MUTANT_UNIT)) \
	  >$(MUTANT_WORK)/$*/proof/reference.log 2>&1 \
	  || { tail -20 $(MUTANT_WORK)/$*/proof/reference.log; exit 1; }
	cp $(MUTANT_WORK)/$*/synth/$(call MUTANT_TOP,$*).v $(MUTANT_WORK)/$*/proof/in/netlist.v
	cp -r $(MUTANT_WORK)/$*/synth/stages $(MUTANT_WORK)/$*/proof/in/stages
	$(call equiv_job,$(MUTANT_WORK)/$*/proof/job.yaml,in/reference.v,in/netlist.v,$(call MUTANT_TOP,$*),clk,{scan_en: 0},in/stages,$(SLOW_CELLS),{rst_n: 0},$(MUTANT_BUDGET_S))
	@echo "mutant-proof-$*: proving, log in $(MUTANT_WORK)/$*/proof/$(EQUIV_LOG)"
	@cd $(MUTANT_WORK)/$*/proof && start=$$(date +%s) && status=0 && \
	  { $(EQUIV_CMD) >run.log 2>&1 || status=$$?; } && \
	  echo "mutant-proof-$*: exit $$status after $$(( $$(date +%s) - start )) s" && \
	  if [ $$status -eq $(call MUTANT_EXIT,$*) ]; then \
	    echo "mutant-proof-$*: $(call MUTANT_PASS,$*)"; \
	  else \
	    echo "mutant-proof-$*: FAILED, exit $$status where $(call MUTANT_EXIT,$*) was needed"; tail -5 run.log; exit 1; \
	  fi

# The register window rules bound into the bench: every run passes on the
# RTL, and each of the top's survivors 20 and 97, built into its own
# partition, fails a run on the rule that it breaks
WINDOW_RULES_WORK = build/window_rules

.PHONY: window-rules window-rules-cases

window-rules:
	THREADS=$(THREADS) tests/mutants/window_rules.sh rtl

window-rules-cases:
	mkdir -p $(WINDOW_RULES_WORK)
	$(call expect_failure,window-rules-gate_clock,THREADS=$(THREADS) tests/mutants/window_rules.sh gate_clock workload,\
	  $(WINDOW_RULES_WORK)/gate_clock.log,u_partition_nw\.u_projection_window\.g_bank\[0\]\.u_window\.u_window_load_rules: window rule)
	$(call expect_failure,window-rules-odd_reads,THREADS=$(THREADS) tests/mutants/window_rules.sh odd_reads edges,\
	  $(WINDOW_RULES_WORK)/odd_reads.log,u_partition_se\.u_projection_window\.u_window_read_rules.*: window rule: read bank 1)
