# Tool bindings

# Synthesis
SYNTH_EXE   := /usr/local/bin/gatesyn
SYNTH_TCL   := $(CURDIR)/tools/synth.tcl
SYNTH_CMD    = $(SYNTH_EXE) --run-record $(1)/run.json $(SYNTH_TCL)
SYNTH_REF    = $(SYNTH_EXE) ref
# A reference of the RTL: $(1) top, $(2) liberty files, $(3) output, $(4) sources
SYNTH_REF_CMD = $(SYNTH_REF) --top $(1) $(foreach lib,$(2),--lib $(lib)) -o $(3) $(4)

# Place and route: the stock flow runs on this binary
export OPENROAD_EXE := /usr/local/bin/laypnr
PNR_CMD = $(OPENROAD_EXE) -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(OPENROAD_EXE) -version
# The router's own repair and wiring commands of the timing ECO
export ECO_TOOL_SCRIPT := $(CURDIR)/tools/eco.tcl

# Clock tree bounds of laypnr's tree builder, which otherwise spends skew on
# timing. The register tree keeps within 0.2 ns, and its leaves aim at 0.2 ns
# of slew at the slow corner, under 0.15 ns at the typical one.
export CTS_BOUNDS := -max_skew 0.2 -max_sink_slew 0.2

# Equivalence
EQUIV_EXE := /usr/local/bin/eqcheck
EQUIV_LOG := equivalence.log
# Run the job file in the current folder. Only exit 0 is a proof, 1 is a
# difference and 2 means that no answer was found.
EQUIV_CMD = $(EQUIV_EXE) --config job.yaml
EQUIV_DIFFERENCE_EXIT := 1

# Write the reference of the RTL without its scan outputs: $(1) top,
# $(2) parameters as NAME=VALUE, $(3) modules kept as boxes, $(4) Liberty
# files, $(5) the reference, $(6) sources
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix -G ,$(2)) $(addprefix --blackbox ,$(3)) \
  --remove-port scan_out $(foreach lib,$(4),--lib $(lib)) -o $(5) $(6)

# Pin every tool run to a share of the machine
THREADS ?= 4
export NUM_CORES := $(THREADS)

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))]

# Write an equivalence job: $(1) job file, $(2) reference, $(3) netlist, $(4) top,
# $(5) clocks, $(6) constants as a map, $(7) stages folder, $(8) liberty files,
# $(9) reset as a map, $(10) the wall-clock budget in seconds (3600 if empty).
# Registers are free, because synthesis drops register bits that nothing reads
# and one-hot registers that reset to 1 are stored inverted (the library's only
# flop with a set pin is a scan flop). The control rule is off because that
# inverted register has no partner of its own in the golden; with one clock no
# crossing goes unchecked, only glitches on clocks and resets.
# Paths are relative to the job's folder, and the inputs lie one folder below it.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(2)', '$(2).boxes']" \
	  "  - ['$(3)', '$(2).boxes']" \
	  "verilog_design1_top: '$(4)'" \
	  "verilog_design2_top: '$(4)'" \
	  "liberty_files: $(call yaml_list,$(8))" \
	  "mode: replace" \
	  "reset: $(9)" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(5))" \
	  "constants: $(6)" \
	  "hints: ['$(7)']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(or $(10),3600)" \
	  "report_json: report.json" \
	  "log_file: $(EQUIV_LOG)" >$(1)
endef
