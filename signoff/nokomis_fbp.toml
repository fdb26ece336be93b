# nokomis_fbp: configuration of the top level

include = "signoff/nokomis_fbp.limits.toml"
design = "designs/nokomis_fbp.json"

# The partition's views come from its own placed layout
[vars]
partition = "build/bp_partition/abstract"

[files]
synth = "build/nokomis_fbp/synth/nokomis_fbp.v"
def = "build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco/6_final.def"
gds = "build/nokomis_fbp/orfs/results/ihp-sg13g2/nokomis_fbp/eco/6_final.gds"

# The kit's density rules run on the whole die, whose GDS holds the four
# partitions' own fill and the top's. Both levels draw their metal fill in the
# flow's finishing step. The partition's run leaves the density rules out: they
# are rules of a die, and the partition alone has no TopMetal2, which is the
# top's; the main and extra rules check the widths and spaces of its fill there.
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/nokomis_fbp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nokomis_fbp.sdc"]

[[macro]]
name = "bp_partition"
lef = "$partition/bp_partition.lef"
gds = "build/bp_partition/flow/results/ihp-sg13g2/bp_partition/eco/6_final.gds"
# The partition's own whole run, in which drc and lvs passed on this same GDS
report = "build/bp_partition/signoff/report.json"
lib = { slow = "$partition/bp_partition_slow.lib", typical = "$partition/bp_partition_typ.lib", fast = "$partition/bp_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into its eight chains after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_apb_slave_half.request", "u_apb_bridge.u_apb_slave_half.apb_up", "u_apb_bridge.u_apb_core_half.acknowledge", "u_apb_bridge.u_apb_core_half.core_down", "u_apb_bridge.u_apb_core_half.apb_down_seen"]
reason = "request and acknowledge, each half's view of the other domain's reset and of the engine's readiness, and the core half's report that it has seen the APB half's reset, cross the APB bridge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_apb_slave_half.held_*", "u_apb_bridge.u_apb_core_half.response_*"]
reason = "the held access and the response load only while the handshake is idle, and are read once the synchronized request or acknowledge qualifies them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition_ne", "u_partition_nw", "u_partition_se", "u_partition_sw"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through a two-flop synchronizer in its domain, and each partition releases rst_n through its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n", "pix_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the resets reach the registers directly and are held inactive while patterns shift"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low bits of the APB byte address are ignored, as the interface description states"

[[retimed]]
registers = ["u_fir_filter.group_carry", "u_fir_filter.tree_carry", "u_fir_filter.tree_sum"]
reason = "the FIR's carry-save adder tree holds each partial sum as a sum and a carry word, which the RTL only ever adds together; synthesis rebuilds the adders, so the words of a pair differ bit for bit from the RTL's, and make top-equivalence proves the routed top equal to the RTL at its outputs with registers matched freely"

# Power and drop in filter mode, over the filter run's full-rate row: the FIR
# at one sample per cycle gives the top a higher drop than backprojection
# (specification, section Power)
[power]
workload = "test=filter"
from_ns = "filter_window_start_ns"
to_ns = "filter_window_end_ns"
