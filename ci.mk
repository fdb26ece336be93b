# Continuous integration

CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-layout ci-early ci-checks

# Run every check that a landing must pass
ci: ci-function ci-flow ci-layout ci-early ci-checks
	@echo "ci: every check passed or stands in signoff/pending"

# Check the lock, the design description, the bench, coverage and mutants,
# and prove that the partition's surviving mutant changes no output
ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/nokomis_fbp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/nokomis_fbp_function
	signoff run signoff/bp_partition.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_OUT)/bp_partition_function
	$(MAKE) --no-print-directory mutant-proofs

# Build both levels at full size through routing and GDS, with equivalence
ci-flow:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-routed partition-abstract partition-eqcheck
	$(MAKE) --no-print-directory top-final top-eqcheck

# Hold both routed levels to placement, macro, grid, routing, antenna and slack
# checks; a miss that signoff/pending does not list fails
ci-layout: ci-flow
	signoff run signoff/bp_partition.toml --only placement,macros,grid,routing,antenna,slack -j $(THREADS) \
	  --out $(CI_OUT)/bp_partition_layout
	signoff run signoff/nokomis_fbp.toml --only placement,macros,grid,routing,antenna,slack -j $(THREADS) \
	  --out $(CI_OUT)/nokomis_fbp_layout

# Hold both placed levels to their constraints before routing
ci-early: ci-flow
	$(MAKE) --no-print-directory partition-early top-early

# Run the project's own checks on both levels and their bad cases. A miss of
# an own check passes only while signoff/pending lists it under its key.
ci-checks: ci-flow
	$(MAKE) --no-print-directory floorplan-check-cases top-floorplan-check checks
	$(MAKE) --no-print-directory partition-floorplan-check || { \
	  grep -q '^floorplan_check_partition ' signoff/pending && \
	  echo "ci-checks: the partition's floorplan check misses, as signoff/pending lists"; }
