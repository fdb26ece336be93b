# nokomis-fbp

nokomis-fbp is the filtered-backprojection engine of a breast tomosynthesis
reconstruction controller, in IHP SG13G2 at 155 MHz (6.45 ns) at the slow
corner. The top level `nokomis_fbp` holds a 33-tap symmetric FIR, a 512-entry
geometry table, the AXI4-Stream and APB interfaces, the sequencer and a
144-bit acquisition pixel bus. It places four copies of one hardened
backprojection partition, `bp_partition`, around a north-south spine. There
are 26 SRAMs: six in each partition and two at the top.

![Routed top level](runs/nokomis_fbp_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` keeps the design review with
the run that covers each finding. Run records are in `runs/`.

**The design is not signed off.** Both levels have been routed at full size,
but the partition's route on the current RTL leaves router violations, the
top misses setup on one path group, and no whole sign-off run has passed at
either level.

## Targets and results

Each figure names the run record in `runs/` and the RTL commit it comes
from. Figures of the partition's routed layout rest on global-route
estimates where the router left shorts.

| target | measured | run, commit |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition routed: setup -0.148 ns at 5 endpoints, hold +0.045 ns | `bp_partition_signoff`, 8dcc02f |
| | top routed: setup -0.536 ns at 36 endpoints (APB read multiplexer), hold +0.088 ns | `nokomis_fbp_signoff`, 8dcc02f |
| | partition placed +0.078 ns; top placed +0.344 ns | `bp_partition_place`, 8dcc02f; `nokomis_fbp_place`, b3abaac |
| APB 20 ns, pixel bus 10 ns | met at both levels in the routed top | `nokomis_fbp_signoff`, 8dcc02f |
| port budgets and modes `func`, `shift` | early sign-off passes at both levels | `bp_partition_place`, `nokomis_fbp_place` |
| insertion delay at most 5.1 ns | 2.754 ns (top, slow corner) | `nokomis_fbp_route`, 8dcc02f |
| skew 0.5 ns in a partition, 0.8 ns across the domain | 0.29 ns in the partition (estimated); 1.03 ns across the domain, not met | `bp_partition_route`, `nokomis_fbp_route`, 8dcc02f |
| hold buffers under 2% of cell area | 0.56% (partition), 0.35% (top) | `bp_partition_route`, `nokomis_fbp_route`, 8dcc02f |
| starting utilization 62% in partitions | 62% at the floorplan | `bp_partition_synth`, 4736dde |
| channels at most 40 um | 30.2, 34.0 and 34.0 um | `nokomis_fbp_place`, c697ed0 |
| outline within 7 mm2 | 3,379.2 x 2,033.6 um = 6.872 mm2 | `nokomis_fbp_signoff`, 8dcc02f |
| router DRC clean | top: 0 markers; partition: 1,958 violations, not met | `nokomis_fbp_signoff`; `bp_partition_route`, 8dcc02f |
| layers: partition to Metal5, top to TopMetal1 | met in both routed layouts (sign-off top_layer items) | `nokomis_fbp_signoff`, 8dcc02f; sign-off layout run of the partition, 8dcc02f |
| static IR drop 1.5% per level | partition 0.062% (VDD, fed at its TopMetal1 pins, 31.6 mW workload); top not run | sign-off power and ir of the partition, 8dcc02f |
| 16 voxel updates per cycle | 8.000 at `LANES` = 2; 16.000 at `LANES` = 4 | bench `workload`, 8dcc02f |
| footprint in the banks within 5 cycles | 3 cycles, asserted in every run | bench, 8dcc02f |
| exactly two pixel-bus stations | two in the RTL; no netlist count yet | |
| flat timing within 150 ps of the partition model | not run | |
| bench, coverage, mutants | 12 of 12 runs pass; 100% lines and branches; 28 of 30 and 19 of 20 mutants | sign-off function checks, 8e5a9f7 |
| equivalence | partition routed netlist and top placed netlist proved equal to the RTL | `bp_partition_route`, `nokomis_fbp_place` |

## Closed and open

Closed:

* The specification, the interface description and the review table, with
  every finding of both reviews of the plan settled in the design.
* A bit-accurate reference model, the full RTL of both levels and a
  self-checking testbench of twelve runs that passes, with full line and
  branch coverage and the mutant bars met.
* Constraints of both modes at both levels, and both levels synthesized,
  floorplanned, scan-stitched, placed, clock-tree built and routed at full
  size through GDS.
* The project's own floorplan, scan shift and reset X checks, each seen to
  fail on bad inputs.

Open (each miss of a sign-off check stands in `signoff/pending`):

* The partition's detailed route on the current RTL leaves 1,958 violations
  at the east end of the projection band, with the antenna, slack and
  electrical misses that follow from them. A clean route was reached on RTL
  c697ed0, before the fill-time and bank-release fixes.
* The placed partition stands at 80.9% utilization, against the 70% that
  the project's floorplan check holds a placed partition to: the outline
  starts at 62% of the synthesized area, and scan flops, tie cells and
  repair buffers add the rest. This density is the likely cause of the
  route's failure at the projection band.
* The top misses setup by 0.536 ns on the APB read multiplexer.
* The throughput goal of 16.0 updates per cycle: `LANES` is 2, the accepted
  value nearest the planned 26,000 cells per partition, and the requirements
  state that throughput halves at 2. `LANES` = 4 gives 16.0 but does not fit
  the 7 mm2 outline.
* Skew across the core clock domain (1.03 ns against 0.8 ns).
* No whole sign-off run of the top has been made, and the partition's whole
  run ended in SIGNOFF FAIL on the router's faults. The top's static drop,
  flat timing across both levels, the count of pixel-bus stations in the
  netlist and the top's gate-level runs have not been run.
* No scan capture simulation has been run, so the reset bypass of
  `test_mode` is shown in shift only.
* The RTL is not frozen.

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the installed synthesis, place-and-route, simulation and equivalence
tools; `tools/README.rst` names them, their versions and which step each
runs. OpenROAD-flow-scripts is expected in `$FLOW_HOME` and the IHP SG13G2
kit in `$PDK_ROOT`. Make `build/` a link to a folder outside the checkout
before you start.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, builds
both levels at full size through routing and GDS, proves the partition's
routed netlist and the top's placed netlist equal to the RTL, holds both
routed layouts to sign-off's placement, macro, grid, routing, antenna and
slack checks, runs sign-off's early checks on both placed layouts, and runs
the project's own floorplan, scan shift and reset X checks with their failing
cases. A miss that `signoff/pending` does not list fails it.

Other targets:

| target | what it does |
|---|---|
| `make partition` | the partition from RTL through routing, its views, equivalence and early checks |
| `make top-routed` | the top through routing, GDS and its extracted reports |
| `make partition-signoff` | a whole sign-off run of the partition |
| `make checks` | scan shift and reset X simulations on both levels, with their bad cases |
| `make floorplan-check` | utilization and channel widths of both levels, with its bad cases |
| `tests/run_lanes.sh 4` | the testbench on the partition built with `LANES` = 4 |
