# Continuous integration

CI_OUT := build/ci
CI_LOGS := $(CI_OUT)/logs

# Three steps run side by side on four threads each, so that CI holds at
# most 12 of the machine's cores
CI_JOBS := 3
CI_THREADS := 4

# Each step is a make of its own that runs serially, so that the variables
# that follow the layouts on disk (the source of the partition's views, the
# stage that the top's equivalence reads) are set after the steps before it
# have ended, as in a serial run. Its line starts with +, so that make -n ci
# shows what each step would run.
CI_MAKE = $(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS)

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack

# Run a step with its output in a log of its own, then print the log whole:
# $(1) step, $(2) commands joined by &&. Every line goes to the screen under
# a lock on the log folder, so that no other step's lines fall inside a log.
define ci_step
@mkdir -p $(CI_LOGS) && echo "ci: $(1) started" | flock $(CI_LOGS) cat && start=$$(date +%s) && status=0 && \
  { $(2); } >$(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
  { echo "ci: ---- $(1) log ----"; cat $(CI_LOGS)/$(1).log; \
    echo "ci: $(1) ended with exit $$status after $$(($$(date +%s) - start)) s"; } | flock $(CI_LOGS) cat; \
  exit $$status
endef

CI_STEPS := ci-partition-flow ci-function-top ci-function-partition ci-top-flow ci-top-layout \
  ci-mutant-proofs ci-window-rules ci-partition-layout ci-partition-equivalence ci-top-equivalence \
  ci-partition-early ci-top-early ci-checks

.PHONY: ci ci-steps ci-function ci-flow ci-layout ci-early

# Run every check that a landing must pass. A failed step stops the steps
# that need it, the others run on, and CI fails.
ci:
	@rm -rf $(CI_LOGS)
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k ci-steps
	@echo "ci: every check passed or stands in signoff/pending"

# Groups of steps, as they can be run by hand
ci-function: ci-function-top ci-function-partition ci-mutant-proofs ci-window-rules
ci-flow: ci-partition-flow ci-partition-equivalence ci-top-flow ci-top-equivalence
ci-layout: ci-partition-layout ci-top-layout
ci-early: ci-partition-early ci-top-early

# Check the lock, the design description, the bench, coverage and mutants
ci-function-top:
	$(call ci_step,function_top,signoff run signoff/nokomis_fbp.toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_THREADS) --out $(CI_OUT)/nokomis_fbp_function)

ci-function-partition:
	$(call ci_step,function_partition,signoff run signoff/bp_partition.toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_THREADS) --out $(CI_OUT)/bp_partition_function)

# Prove that the partition's surviving mutant changes no output of its unit
ci-mutant-proofs:
	+$(call ci_step,mutant_proofs,$(CI_MAKE) mutant-proofs)

# Hold the bench to the register window rules, and see the top's survivors
# 20 and 97 break them
ci-window-rules:
	+$(call ci_step,window_rules,$(CI_MAKE) window-rules window-rules-cases)

# Build the partition through routing, the timing ECO, metal fill and GDS,
# then its views, which are all that the top's flow reads of it but the GDS
ci-partition-flow:
	+$(call ci_step,partition_flow,$(CI_MAKE) partition-final partition-abstract)

# Build the top on the partition's views through routing and GDS
ci-top-flow: ci-partition-flow
	+$(call ci_step,top_flow,$(CI_MAKE) top-final)

# Write the partition's routed reports and netlists, and prove both routed
# netlists equal to the RTL
ci-partition-equivalence: ci-partition-flow
	+$(call ci_step,partition_equivalence,$(CI_MAKE) partition-routed partition-equivalence)

# Name the top's flow again, so that the equivalence takes the routed netlist
# whatever stands on disk. The step before has built it, so nothing is rebuilt.
ci-top-equivalence: ci-top-flow
	+$(call ci_step,top_equivalence,$(CI_MAKE) top-final top-equivalence)

# Hold both routed levels to placement, macro, grid, routing, antenna and slack
# checks; a miss that signoff/pending does not list fails
ci-partition-layout: ci-partition-flow
	$(call ci_step,partition_layout,signoff run signoff/bp_partition.toml --only $(CI_LAYOUT_CHECKS) \
	  -j $(CI_THREADS) --out $(CI_OUT)/bp_partition_layout)

ci-top-layout: ci-top-flow
	$(call ci_step,top_layout,signoff run signoff/nokomis_fbp.toml --only $(CI_LAYOUT_CHECKS) \
	  -j $(CI_THREADS) --out $(CI_OUT)/nokomis_fbp_layout)

# Write each placed level's DEF and hold it to its constraints before routing
ci-partition-early: ci-partition-flow
	+$(call ci_step,partition_early,$(CI_MAKE) partition-early)

ci-top-early: ci-top-flow
	+$(call ci_step,top_early,$(CI_MAKE) top-early)

# Run the project's own checks on both placed levels and their bad cases. They
# read the placed DEFs and reports that the early steps write. The partition's
# floorplan check may pass its utilization up to the figure that its row of
# signoff/pending gives, and fails on any other miss.
ci-checks: ci-partition-early ci-top-early
	+$(call ci_step,checks,$(CI_MAKE) floorplan-check-cases grt-overflow-cases top-floorplan-check checks && \
	  $(CI_MAKE) FLOORPLAN_PENDING=signoff/pending partition-floorplan-check)

# Judge power and static drop in both functional modes at both levels, then
# the grid's current density over all four drops. The partition's run comes
# first, since the top counts each partition at its own run's power.
CI_STEPS += ci-partition-power ci-top-power ci-scan-enable ci-power-cases
CI_POWER_CHECKS := power,ir

ci-partition-power: ci-partition-flow
	+$(call ci_step,partition_power,signoff run signoff/bp_partition.toml --only $(CI_POWER_CHECKS) -j $(CI_THREADS) \
	  --out $(PARTITION_BUILD)/signoff && $(CI_MAKE) partition-other-mode)

ci-top-power: ci-top-flow ci-partition-power
	+$(call ci_step,top_power,signoff run signoff/nokomis_fbp.toml --only $(CI_POWER_CHECKS) -j $(CI_THREADS) \
	  --out build/nokomis_fbp/signoff && $(CI_MAKE) top-other-mode current-density)

# Report the scan enable trees in shift once both routed levels are extracted
ci-scan-enable: ci-port-budget
	+$(call ci_step,scan_enable,$(CI_MAKE) scan-enable-report scan-enable-report-cases)

# See the power window and current density checks fail on their bad cases
ci-power-cases:
	+$(call ci_step,power_cases,$(CI_MAKE) filter-window-cases current-density-cases)
