# nokomis-fbp

nokomis-fbp is the filtered-backprojection engine of a breast tomosynthesis
reconstruction controller, in IHP SG13G2 at 155 MHz (6.451 ns) at the slow
corner. The top level `nokomis_fbp` holds a 33-tap symmetric FIR, a 512-entry
geometry table, the AXI4-Stream and APB interfaces, the sequencer and a
144-bit acquisition pixel bus. It places four copies of one hardened
backprojection partition, `bp_partition`, around a north-south spine. There
are 26 SRAMs: six in each partition and two at the top.

![Routed top level](runs/nokomis_fbp_column_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, `doc/integration.rst` guides the block's integration into
a die, and `doc/design_review.rst` keeps the design review with the run that
covers each finding. Run records are in `runs/`. The team's tools, their
versions and the step that each runs are in `tools/README.rst`.

## Release 1.1

This is release 1.1. Its figures come from one `make THREADS=8 signoff` on a
clean checkout of commit `8df78d9`, with `build/` linked to an empty folder
(`runs/release.rst`). Against release 1.0 only the top's floorplan and flow
changed: the geometry SRAMs stand end to end on the spine's centre line, and
the top's global route now ends without overflow
(`runs/nokomis_fbp_routability.rst`). The partition is the same layout.

**The design is not signed off.** Both levels pass their whole sign-off runs in both modes on the release layouts (SIGNOFF PASS), but one of the project's own scripts misses: the placed partition's utilization (80.8% against the floorplan check's 70%), so `make signoff` does not pass whole (see Open).

| level | mode | sign-off | run |
|---|---|---|---|
| `bp_partition` | func, shift | SIGNOFF PASS, 30 passed | `runs/release.rst` |
| `nokomis_fbp` | func, shift | SIGNOFF PASS, 31 passed | `runs/release.rst` |

## RTL freeze

The RTL is frozen at commit `aaf1da0`, whose last change gives each lane its
own copy of the write-first flag after sign-off's slack report showed the
single flop's wires to both lanes 0.17 ns short. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason. The outline is frozen with it: the
partition's core is held at 1,370.40 um and the spine at 596.16 um wide.

## Targets and results

Every figure below is of the release layouts, built by `make THREADS=8
signoff` at commit `8df78d9` (`runs/release.rst`), unless the row names
another run.

| target | measured | run |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition: setup +0.255 ns, hold +0.054 ns (fast corner); top: setup +0.121 ns, hold +0.040 ns; both modes | sign-off |
| insertion delay at most 5.1 ns | 2.845 ns at the top (slow corner), 1.536 ns inside the partition | `make figures` |
| skew 0.5 ns in a partition, 0.8 ns across the domain | 0.245 ns inside each partition and 0.536 ns across the core clock domain (slow corner; 0.186 and 0.378 ns fast), SRAMs at pin arrival plus internal delay | `make figures` |
| hold buffers under 2% of cell area | partition 1.52% (811 cells), top 0.41% (282 cells) | `make figures` |
| starting utilization 62% in partitions | 62.09% at the floorplan, core width frozen at the RTL freeze | partition floorplan |
| channels at most 40 um | 30.2, 34.0 and 34.0 um | `make top-floorplan-check` |
| outline within 7 mm2 (goals 6.9 mm2 top, 1.35 mm2 partition) | 3,386.88 x 2,033.64 um = 6,887,690 um2; partition 1,390.56 x 963.90 um = 1,340,361 um2 | sign-off goals |
| DRC and LVS clean | no marker at either level from the kit's main and extra rules; the density rules pass on the die (Metal2 37.07%); LVS passes at both | sign-off, `runs/metal_fill.rst` |
| static IR drop 1.5% per level | partition 0.049% at 31.7 mW; top 0.19% (2.22 mV) at 172.6 mW | sign-off |
| 8 voxel updates per cycle at `LANES` = 2 (16 at 4) | 8.0 | sign-off bench |
| footprint in the banks within 5 cycles | 3 cycles | `make figures` |
| exactly two pixel-bus stations | two stations of 144 bits, two register stages | `make figures` |
| flat timing within 150 ps of the partition model | met at both corners: worst data pin 105 ps (slow) and 39 ps (fast), clock pins within 74 ps | `make flat-timing` |
| bench, coverage, mutants | 100% of lines and branches at both levels; mutants 96.7% at the partition (survivor 4, proved harmless by `make mutant-proofs`) and 96.7% (95% of control mutants; survivors 20 and 97, which sign-off still lists, killed by the window rules) at the top | sign-off, `make window-rules-cases`, `runs/mutants.rst` |
| equivalence | both routed netlists proved equal to the RTL | sign-off's equiv check; `make partition-equivalence`, `make top-equivalence` |
| port budgets of the partition's pin groups | every group fits its budget on the release layouts with at least 0.267 ns at the top (`scan_in`) and 0.349 ns in the partition (`drain_*` outputs), functional mode | `make port-budget`, `runs/port_budget.rst` |
| global route without overflow before the detailed route | 0 tracks at the top (23,620 in release 1.0), the detailed route clean in 10 s | `scripts/grt_overflow.py`, `runs/nokomis_fbp_routability.rst` |

## Closed and open

Closed:

* The specification, the interface description and the review table, with
  every finding of both reviews of the plan settled in the design and named
  with the test or run that covers it.
* A bit-accurate reference model, the full RTL of both levels and a
  self-checking testbench that passes, with full line and branch coverage and
  the mutant bars met at both levels.
* Both levels built from the checkout by `make signoff` through synthesis,
  scan, the clock trees, routing, a timing ECO on the routed layout, metal
  fill and GDS, then both whole sign-off runs in both modes and every
  project script (`runs/release.rst`).
* Both levels' whole sign-off runs pass every check in both modes on the
  release layouts: the partition SIGNOFF PASS with 30 checks, the top
  SIGNOFF PASS with 31, DRC with the kit's main, extra and density rules.
* The die's metal density: fill now reaches each level's outline and Metal2
  takes 24 shapes of 1 to 5 um either way, so global Metal2 rose from 33.37%
  to 37.05% and every density rule of the kit passes on the die
  (`runs/metal_fill.rst`, with Metal2 measured by floorplan region by
  `make density-regions`). It reads 37.07% on the release 1.1 layouts.
* The timing ECO's margins derived from the gap between the flow's
  extraction and sign-off's at sign-off's 100 worst endpoints
  (`scripts/extraction_gap.py`; specification, section Timing margins):
  setup 0.13 ns and hold 0.08 ns in the partition, 0.30 and 0.09 ns at the
  top.
* The top's global route ends without overflow (23,620 tracks in release
  1.0). The geometry SRAMs stand end to end on the spine's centre line, one
  in each half, in place of side by side in its middle; the global route
  keeps the platform's 5% of every layer; the spine's TopMetal1 straps stand
  75.6 um apart; and the repair after the global route is left to the
  routed ECO. The flow stops before the detailed route at any overflow
  (`scripts/grt_overflow.py`, with its cases in CI). The record keeps the
  22 floorplans and reserves tried at global route
  (`runs/nokomis_fbp_routability.rst`), and the change had a design review
  of its own (`doc/design_review.rst`, findings C1 to C6).
* On the release layouts every port budget group keeps at least 0.15 ns of
  setup margin on each side: 0.267 ns at the top (`scan_in`) and 0.349 ns
  in the partition (`runs/port_budget.rst`).
* The partition's port budgets, derived from both levels' routed paths over
  three builds and given by mode in the constraints and in sign-off's port
  entries, whose modes now bind as meant (`runs/port_budget.rst`).
* Both outlines held at their widths of the RTL freeze, so that a change of
  constraints moves utilization and never the die.
* Mutants: the partition's survivor 4 is proved to change no output of the
  partition's control and window by the equivalence checker
  (`make mutant-proofs`, in CI), and the top's survivor 18 is killed by a new
  segment of the `apb_reset` run (`runs/mutants.rst`).
* The top's survivors 20 and 97 are killed by two rules of the register
  window, bound inside the design in a run of the top's bench: no bank read
  at a word outside the footprint, and no window word change while `clk` is
  low. All twelve runs pass with the rules on the RTL (`make window-rules`),
  and each mutant, built into its own partition, fails them
  (`make window-rules-cases`, both in CI).
* Flat timing within 150 ps of the partition's timing views at every clock
  and data pin at both corners, and all 22 of the project's figures, on the
  release layouts.
* The hand-off views of both levels from the release layouts, each read back
  once (`make handoff`), and the integration notes (`doc/integration.rst`).
* Everything that names the team's tools stands in `tools/`, and CI runs its
  steps side by side: 694 s on a clean clone of `2c436c5` with an empty
  `HOME`, while the release run's top sign-off shared the machine.

Open (each miss of a sign-off check stands in `signoff/pending`):

* The placed partition stands at 80.8% utilization, above the 70% that the
  project's floorplan check holds a placed partition to (the starting 62%
  plus 8 points for scan, ties, the tree and repair). The bar is not moved,
  and `make signoff` counts this step as failed.
* Sign-off's mutant check still lists top mutants 20 (a window word's clock
  gate with its clock inverted) and 97 (extra odd-bank reads outside the
  footprint) as survivors. No port shows them, sign-off's bench may not
  reach inside the design, and their equivalence proofs ended undecided
  within 600 s. The project's window rules kill both, but check the bank
  read addresses and the edge of word changes only (`runs/mutants.rst`).
* Sign-off's extraction leaves the metal fill out, so its slack and clock
  figures are those of the wiring without fill. The flow's extraction counts
  it.
* The hand-off SPEF files of a level carry one set of wire values at both
  corners, since the platform's extraction rules hold one process corner.
* The top's flow does not see the partition's port budgets, so its share
  of a group moves from build to build: the geometry bus took 4.173 ns of
  its 4.0 ns in release 1.0, 4.006 ns on the first layout of the column and
  3.306 ns on the release layout, with no change aimed at it. A band of the
  port registers across the middle of the spine held every margin but
  brought back global-route overflow (design review, C1 and C2).
* The top's sign-off slack is thinner than in release 1.0: setup +0.121 ns
  (the APB read of the FIR coefficients) and hold +0.040 ns (the geometry
  SRAMs' write data at the fast corner), against +0.365 and +0.122 ns. The
  flow's own worst setup slack is +0.403 ns, so the extraction gap here
  nearly fills the ECO's 0.30 ns margin.
* With the top's TopMetal1 straps 75.6 um apart, Metal1 rails run up to
  75 um from the last strap to a partition edge or an SRAM side, fed from
  one end. Sign-off's drop is 0.19%, but its workload leaves the FIR nearly
  idle; at a uniform input activity of 0.2 the drop read 7.35% and one rail
  carried 0.465 mA against the 0.44 mA limit (design review, C4).
* At the top each of the 128 SRAM read-data outputs drives a small buffer
  ahead of its capture flop, put in by the flow's repair against the pins'
  Liberty load limit, where the specification has no logic between. The
  partition's SRAM outputs have none.
* Sign-off does not judge the scan enable and `test_mode` nets, which case
  analysis holds in both modes; only the flow's ECO, which leaves them free,
  reads their transitions.

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the installed synthesis, place-and-route, simulation and equivalence
tools; `tools/README.rst` names them, their versions and which step each
runs. `.ci/run` stops before the build if a program that `tools/programs`
lists is missing. OpenROAD-flow-scripts is expected in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder outside the
checkout before you start.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, builds both levels at full size through routing, the timing ECO,
metal fill and GDS, proves both levels' routed netlists equal to the RTL with
the equivalence checker, holds both routed layouts to sign-off's placement,
macro, grid, routing, antenna and slack checks, runs sign-off's early checks
on both placed layouts, and runs the project's own floorplan, global route
overflow, scan shift and reset X checks with their failing cases, proves the partition's surviving
mutant harmless, and runs the top's bench with the register window rules on
the RTL and on the top's survivors 20 and 97. A miss that `signoff/pending` does not list fails
it.

The work is split into the steps below, which run three at a time on four
threads each, so that CI never takes more than 12 of the machine's cores. A
step starts once the steps that it needs have ended. Each step writes its
output to its own log in `build/ci/logs`, which is printed when the step
ends. A failed step stops the steps that need it, the others run to the
end, and CI fails. The times are those of each step run alone at four
threads while other jobs shared the machine, on layouts that the flow of
commit `1b8aa1b` rebuilt DEF for DEF.

| step | what it runs | needs | time |
|---|---|---|---|
| `ci-partition-flow` | the partition to GDS, and its views | | 84 s |
| `ci-top-flow` | the top to GDS on the partition's views | `ci-partition-flow` | 131 s |
| `ci-top-layout` | sign-off's layout checks of the top | `ci-top-flow` | 176 s |
| `ci-partition-layout` | sign-off's layout checks of the partition | `ci-partition-flow` | 143 s |
| `ci-function-top` | sign-off's function checks of the top | | 299 s |
| `ci-function-partition` | sign-off's function checks of the partition | | 118 s |
| `ci-partition-equivalence` | the partition's routed reports, and the equivalence checker on its routed netlist | `ci-partition-flow` | 20 s |
| `ci-top-equivalence` | the equivalence checker on the routed top | `ci-top-flow` | 11 s |
| `ci-partition-early` | the placed partition's DEF and sign-off's early checks | `ci-partition-flow` | 25 s |
| `ci-top-early` | the placed top's DEF and sign-off's early checks | `ci-top-flow` | 33 s |
| `ci-checks` | the project's own checks | both early steps | 18 s |
| `ci-mutant-proofs` | the equivalence proof of the partition's surviving mutant, and its bad case | | 60 s, in CI |
| `ci-window-rules` | the top's bench with the window rules on the RTL, and on the top's survivors 20 and 97, which must fail | | 89 to 107 s |

Added up, these times come to about 19.5 to 20 minutes. Side by side, the
longest chain (the partition's flow, the top's flow and the top's layout
checks) comes to about 6.5 minutes. CI through `.ci/run` passed in 694 s on
a clean clone of commit `2c436c5` with an empty `HOME`, every step included,
while the release run's top sign-off shared the machine. Its layouts equal
the release's, DEF for DEF at both levels, though CI builds at four threads
and the release at eight.

Other targets:

| target | what it does |
|---|---|
| `make partition` | the partition from RTL through routing, its views, equivalence and early checks |
| `make top-routed` | the top through routing, GDS and its extracted reports |
| `make partition-equivalence`, `make top-equivalence` | the equivalence checker's proof that a level's routed netlist equals the RTL |
| `make top-equivalence-fault` | the top's proof on a netlist with one gate changed, which must end in a difference |
| `make ci-function`, `make ci-flow`, `make ci-layout`, `make ci-early` | a part of CI, its steps one after another |
| `make partition-signoff` | a whole sign-off run of the partition |
| `make top-signoff` | a whole sign-off run of the top |
| `make signoff` | both levels from the checkout, both whole sign-off runs and every project script |
| `make port-budget` | the top's and the partition's shares of every partition pin, and the margins at the current budgets |
| `make figures`, `make flat-timing` | the project's clock, hold, pixel-bus and footprint figures, and flat timing |
| `make checks` | scan shift and reset X simulations on both levels, with their bad cases |
| `make mutant-proofs` | the proof of the partition's surviving mutant on its control and window, with a mutant that must fail it |
| `make window-rules`, `make window-rules-cases` | the top's bench with the register window rules bound inside the design, on the RTL and on the top's survivors 20 and 97, which must fail |
| `make floorplan-check` | utilization and channel widths of both levels, with its bad cases |
| `tests/run_lanes.sh 4` | the testbench on the partition built with `LANES` = 4 |
| `make handoff` | each level's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from its routed layout, read back once, with a manifest, in `build/handoff/` |
| `make handoff-cases` | the hand-off readback on nine bad inputs, each of which must fail |
| `make integration-tables` | the pin, placement and supply tables of the integration notes, from both routed layouts |
