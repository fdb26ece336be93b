# bp_partition: power and drop of the partition in filter mode

# Every setting but [power] is that of signoff/bp_partition.toml.

include = "signoff/bp_partition.limits.toml"
design = "designs/bp_partition.json"

[files]
synth = "build/bp_partition/synth/bp_partition.v"
def = "build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.def"
gds = "build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bp_partition.sdc"]

# Port budgets, derived from both levels' routed paths in the specification's
# section on port budgets. For each key the first entry that matches binds, so
# every budget entry names its mode and named ports stand ahead of "*".
[[timing.port]]
name = ["ctl_taken", "ctl_released", "ctl_busy"]
modes = ["func"]
output_ns = [0.0, 4.8]
against = "mean"

[[timing.port]]
name = ["drain_valid"]
modes = ["func"]
output_ns = [0.0, 5.2]
against = "mean"

[[timing.port]]
name = ["drain_last", "drain_data*"]
modes = ["func"]
output_ns = [0.0, 4.3]
against = "mean"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.7]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# In shift the top's chain wiring crosses the die from its west edge, on top
# of the top's own 10.0 ns scan port budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# Driver and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into four chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift, so rst_n reaches every register directly and is held inactive while patterns shift"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Power and drop over the filter run's full-rate row, in which the partition
# is idle
[power]
workload = "test=filter"
from_ns = "filter_window_start_ns"
to_ns = "filter_window_end_ns"
