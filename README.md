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

**The design is not signed off.** Both levels are routed at full size from
one command, and both routes end with no router violation. The partition
misses setup and hold at sign-off by up to 0.15 ns, and the top misses setup
by 0.44 ns on the drain handshake into the output stream. No whole sign-off
run has passed at either level. The RTL is frozen (see below).

## RTL freeze

The RTL is frozen at commit `aaf1da0`, whose last change gives each lane its
own copy of the write-first flag after sign-off's slack report showed the
single flop's wires to both lanes 0.17 ns short. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

## Targets and results

Each figure names the run record in `runs/` (or the row of `runs/runs.csv`)
and the commit it comes from. The partition's figures come from the layout
that `make partition-routed` builds from commit `aaf1da0`; the same layout
came out of two runs at four and seven threads.

| target | measured | run, commit |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition, flow's extracted report: setup +0.118 ns, hold -0.030 ns (fast); sign-off: setup -0.152 ns at 13 endpoints, hold -0.092 ns at 26 footprint inputs (fast), not met | `runs.csv` row `bp_partition_route_hold02`, aaf1da0 |
| | top, sign-off slack on the routed layout: setup -0.441 ns at 29 endpoints (partition drain handshake into the output stream), hold +0.095 ns | `runs.csv` row `nokomis_fbp_signoff_layout_aaf1da0`, aaf1da0 |
| insertion delay at most 5.1 ns | partition 1.746 ns (slow) | `bp_partition_route_hold02`, aaf1da0 |
| skew 0.5 ns in a partition, 0.8 ns across the domain | partition 0.371 ns slow, 0.246 ns fast, SRAMs at pin plus internal delay; across the domain not measured on this layout | `bp_partition_route_hold02`, aaf1da0 |
| hold buffers under 2% of cell area | partition 6.34% (2,747 cells, 40,044 um2), not met: the 0.2 ns hold margin | `bp_partition_route_hold02`, aaf1da0 |
| starting utilization 62% in partitions | 62% at the floorplan | `bp_partition_synth`, 4736dde |
| channels at most 40 um | 30.2, 34.0 and 34.0 um | `nokomis_fbp_place`, c697ed0 |
| outline within 7 mm2 | 3,385.9 x 2,033.6 um = 6.886 mm2 | `nokomis_fbp_signoff_layout_aaf1da0`, aaf1da0 |
| router DRC clean | 0 violations at both levels; sign-off's routing and antenna checks pass at both | `bp_partition_route_hold02`, `nokomis_fbp_signoff_layout_aaf1da0`, aaf1da0 |
| static IR drop 1.5% per level | partition 0.062% (31.6 mW workload) on an earlier layout; not run on this one | `bp_partition_signoff`, 8dcc02f |
| 16 voxel updates per cycle | 8.000 at `LANES` = 2; 16.000 at `LANES` = 4 | bench `workload`, 8dcc02f |
| footprint in the banks within 5 cycles | 3 cycles, asserted in every run | bench, aaf1da0 |
| exactly two pixel-bus stations | two in the routed top netlist of RTL 997513a | `figures`, 997513a |
| flat timing within 150 ps of the partition model | fast corner met; slow corner not met on 15 pins (reset bound, port budget reference, lumped input load), on the layouts of RTL 997513a | `flat_timing`, 997513a |
| bench, coverage, mutants | bench passes at both levels; coverage and mutant bars met | sign-off function checks, aaf1da0 |
| equivalence | partition routed netlist proved equal to the RTL | `make partition-eqcheck`, aaf1da0 |

## Closed and open

Closed:

* The specification, the interface description and the review table, with
  every finding of both reviews of the plan settled in the design.
* A bit-accurate reference model, the full RTL of both levels and a
  self-checking testbench that passes, with full line and branch coverage and
  the mutant bars met.
* Constraints of both modes at both levels; both levels synthesized,
  floorplanned, scan-stitched, placed, clock-tree built and routed at full
  size through GDS.
* The partition's detailed route: no router violation, with the projection
  band at 58 um, the band kept free of other logic between its capture strips,
  and the SRAM tap's trunk east of the macro column (skew 0.37 ns).
* The project's own floorplan, scan shift, scan capture, reset X, flat timing
  and figure scripts, each seen to fail on bad inputs.

Open (each miss of a sign-off check stands in `signoff/pending`):

* The partition misses setup by 0.152 ns at 13 endpoints and hold by
  0.092 ns at 26 footprint inputs at the fast corner at sign-off, while the
  flow's own extracted report reads +0.118 and -0.030 ns. The gap between
  the flow's extraction and sign-off's, and a scripted ECO stage on the routed
  database, are the next steps.
* The partition's hold cells are 6.34% of its cell area against 2%, from
  the 0.2 ns hold margin after the tree.
* The top misses setup by 0.441 ns at 29 endpoints, from the north-east
  partition's `drain_valid` to the output stream's stage register.
* The top's global route runs over capacity at the middle of the spine (up to
  145% in a gcell, 6% of the die over 100%). The detailed route clears it at
  four threads, but the same flow at eight threads stopped at global route
  before the overflow was allowed, so the margin is thin. The top's skew
  across the domain, drop and whole sign-off are not measured on this commit.
* No whole sign-off run has been made on this commit at either level: DRC,
  LVS, electrical, power and the run record stand open.
* Flat timing at the slow corner: 15 pins over 150 ps on the layouts of RTL
  997513a.
* The throughput goal of 16.0 updates per cycle: `LANES` is 2, the accepted
  value nearest the planned 26,000 cells per partition, and the requirements
  state that throughput halves at 2. `LANES` = 4 gives 16.0 but does not fit
  the 7 mm2 outline.
* The placed partition stands above the 70% utilization that the project's
  floorplan check holds a placed partition to.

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
