# Power and static drop in the other functional mode

.PHONY: partition-other-mode top-other-mode filter-window-cases

# The partition's whole run judges backprojection, this one filter mode
partition-other-mode:
	signoff run signoff/bp_partition_filter.toml --only power,ir -j $(THREADS) --out $(PARTITION_BUILD)/other_mode

# The top's whole run judges filter mode, this one backprojection
top-other-mode:
	signoff run signoff/nokomis_fbp_backprojection.toml --only power,ir -j $(THREADS) --out build/nokomis_fbp/other_mode

# The filter run's power window must be refused where a row ends inside it
POWER_CASES := build/power_cases
POWER_BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/nokomis_fbp.json'))['files']))")
POWER_BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('designs/nokomis_fbp.json'))['clocks'][0]['period_ns'])")

filter-window-cases:
	$(call sim_options,$(POWER_CASES)/bench.f,$(POWER_BENCH_RTL) tb/nokomis_fbp_tb.sv)
	@echo "filter-window-cases: filter run"
	$(call SIM_RUN,$(POWER_CASES)/bench.f,nokomis_fbp_tb,,--timescale 1ns/1ps +test=filter \
	  +period_ns=$(POWER_BENCH_PERIOD)) >$(POWER_CASES)/filter.log 2>&1 || { tail -20 $(POWER_CASES)/filter.log; exit 1; }
	grep "FIGURE filter_window\|power window" $(POWER_CASES)/filter.log
	grep -q "^BENCH PASS" $(POWER_CASES)/filter.log
	@echo "filter-window-cases: window across a row boundary"
	$(call SIM_RUN,$(POWER_CASES)/bench.f,nokomis_fbp_tb,,--timescale 1ns/1ps +test=filter_window_gap \
	  +period_ns=$(POWER_BENCH_PERIOD)) >$(POWER_CASES)/gap.log 2>&1 || true
	! grep -q "^BENCH PASS" $(POWER_CASES)/gap.log
	grep "cycles after the one before, expected 4" $(POWER_CASES)/gap.log
	@echo "filter-window-cases: the window across a row boundary failed as it must"

SIGNOFF_STEPS += partition-other-mode top-other-mode filter-window-cases
