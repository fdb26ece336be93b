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
`doc/interface.rst`, `doc/integration.rst` guides the block's integration into
a die, and `doc/design_review.rst` keeps the design review with the run that
covers each finding. Run records are in `runs/`.

**The design is not signed off.** The partition `bp_partition` passes a
whole sign-off run in both modes (SIGNOFF PASS). The top `nokomis_fbp`
passes every check of a whole run in both modes, LVS and DRC with the
kit's main, extra and density rules included, but two items: the throughput
goal, which the locked limit states for `LANES` = 4, and the die's global
Metal2 density, 33.37% against the kit's 35% (SIGNOFF OPEN, see Open).
The fill of flow commit `defd57c` raises that density to 37.05%, and the
kit's density deck, run alone on that die, passes every rule; neither
level's whole sign-off has been run on it yet. Flat timing across both levels and every
figure of the project's own scripts pass, except the placed partition's
utilization (see Open). Both levels are built from the checkout by one
command, through routing, a timing ECO on the routed layout, metal fill and
GDS. The
RTL is frozen (see below).

## RTL freeze

The RTL is frozen at commit `aaf1da0`, whose last change gives each lane its
own copy of the write-first flag after sign-off's slack report showed the
single flop's wires to both lanes 0.17 ns short. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

## Targets and results

Each figure names the run record in `runs/` (or the row of `runs/runs.csv`)
and the commit it comes from. The layouts are those that `make ci-flow`
builds at four threads on the RTL of `aaf1da0` with the flow of commit
`1b8aa1b`, whose finishing step draws metal fill at both levels
(`runs/metal_fill.rst`).
`runs/signoff.csv` is written by `signoff run --record` and holds the
figures that sign-off recorded from these layouts.

| target | measured | run, commit |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition: setup +0.550 ns, hold +0.059 ns (fast corner), both modes; top: setup +0.245 ns, hold +0.099 ns, both modes (sign-off's extraction leaves the fill out) | `runs/bp_partition_signoff.rst`, `runs/nokomis_fbp_signoff.rst`, 1b8aa1b |
| insertion delay at most 5.1 ns | 3.092 ns at the top (slow corner), 1.825 ns inside the partition | `runs/figures.rst`, 1b8aa1b |
| skew 0.5 ns in a partition, 0.8 ns across the domain | 0.328 ns inside each partition and 0.527 ns across the core clock domain (slow corner; 0.168 and 0.347 ns fast), SRAMs at pin arrival plus internal delay | `runs/figures.rst`, 1b8aa1b |
| hold buffers under 2% of cell area | partition 1.69% (830 cells), top 0.39% (225 cells) | `runs/figures.rst`, 1b8aa1b |
| starting utilization 62% in partitions | 62% at the floorplan | `bp_partition_synth`, 4736dde |
| channels at most 40 um | 30.2, 34.0 and 34.0 um | `nokomis_fbp_place`, c697ed0 |
| outline within 7 mm2 | 3,386.88 x 2,033.64 um = 6.888 mm2 | `runs/nokomis_fbp_route.rst`, 1b8aa1b |
| DRC and LVS clean | no marker from the kit's main and extra rules at either level; the density rules, run on the die, miss global Metal2 (33.37% against 35%) and pass the rest; LVS passes at both | `runs/bp_partition_signoff.rst`, `runs/nokomis_fbp_signoff.rst`, `runs/metal_fill.rst`, 1b8aa1b |
| static IR drop 1.5% per level | partition 0.056% at 32.0 mW; top 0.083% (1.00 mV) at 174.5 mW | sign-off, 1b8aa1b |
| 16 voxel updates per cycle | 8.000 at `LANES` = 2; 16.000 at `LANES` = 4 | bench `workload`, 8dcc02f; sign-off bench, aaf1da0 |
| footprint in the banks within 5 cycles | 3 cycles | `runs/figures.rst`, 1b8aa1b |
| exactly two pixel-bus stations | two stations of 144 bits, two register stages | `runs/figures.rst`, 1b8aa1b |
| flat timing within 150 ps of the partition model | met at both corners: worst data pin 15 ps (slow) and 9 ps (fast), clock tree paths within 86 ps | `runs/flat_timing.rst`, 1b8aa1b and scripts 790253d |
| bench, coverage, mutants | pass at both levels: 100% of lines and branches; mutants 29 of 30 at both levels, 20 of 20 and 19 of 20 in control logic; the partition's survivor is proved harmless, the top's two are open (see Open) | sign-off, run record Mutant survivors |
| equivalence | both routed netlists proved equal to the RTL | sign-off's equiv check, 1b8aa1b; `make partition-equivalence`, `make top-equivalence` in CI |

## Closed and open

Closed:

* The specification, the interface description and the review table, with
  every finding of both reviews of the plan settled in the design.
* A bit-accurate reference model, the full RTL of both levels and a
  self-checking testbench that passes, with full line and branch coverage and
  the mutant bars met.
* Constraints of both modes at both levels; both levels synthesized,
  floorplanned, scan-stitched, placed, clock-tree built, routed, repaired by
  a timing ECO on the routed layout and written to GDS at full size.
* The partition's whole sign-off: SIGNOFF PASS in both modes, with DRC, LVS,
  drop, power, timing, electrical, equivalence and gate-level simulation.
* The top's whole sign-off in both modes: every check passes, DRC (the
  kit's main and extra rules) and LVS included, but the throughput goal
  (below). The six-site
  gap between the geometry SRAMs cleared the NW.b1 markers of the earlier
  layout.
* The partition's input buffers, which the placer had pulled up to 1.66 mm
  from their pins, now stand at the pins: the view's input pins carry
  0.025 pF at most instead of up to 0.35 pF, and the partition's setup
  slack in sign-off rose from +0.319 to +0.550 ns.
* The partition's port budgets, taken from both levels' routed paths over
  three builds (`runs/port_budget.rst`). Where every port had 4.0 ns (10.0
  ns for scan in shift), the status outputs now leave the top 4.8 ns,
  `drain_valid` 5.2 ns, the drain data 4.3 ns and the scan ports 5.0 and
  4.7 ns in functional use and 13.0 ns in shift. Sign-off's port entries
  bind by mode.
* Flat timing within 150 ps of the partition's view at every clock and data
  pin, at both corners. Both sessions read the constraints as sign-off
  resolves them with the views, and path-delay ends that lead nowhere
  (an antenna diode, the deselected reset bypass) are listed, not compared.
* Extraction of every routed layout in the flow with the technology LEF's
  via resistance (20 ohm a cut), where the database held the estimates'
  2 ohm: one top net with 80 vias now reads 2,060 ohm in the flow and 2,079
  ohm in sign-off, against 620 ohm before, and the SRAM data input that
  sign-off found over its transition limit is seen and repaired.
* Hold repair in two margins after the tree (0.2 ns for functional paths,
  0.05 ns for scan links), and in the ECO only where an end misses the
  margin: hold cells 1.69% of the partition's cell area, 0.38% of the top's.
* The top's port buffers, kept through the timing-driven placement, and its
  scan enable and `test_mode` trees, built from the placed cells in groups
  within 300 um: sign-off's electrical check passes on the top.
* Metal fill at both levels on Metal1 to TopMetal1 (and TopMetal2 at the
  top), drawn into the database by the finishing step at the kit's filler
  sizes and spaces: Metal2 to TopMetal1 of the partition rose from 23.1,
  27.1, 26.6, 20.7 and 12.2% to 32.9, 35.3, 40.7, 49.8 and 41.9%, and the
  top's sign-off runs the kit's density rules on the die
  (`runs/metal_fill.rst`).
* The project's own floorplan, scan shift, scan capture, reset X, flat
  timing, figure and via-resistance scripts, each seen to fail on bad
  inputs, and every figure of the project's own scripts met but the placed
  partition's utilization.

Open (each miss of a sign-off check stands in `signoff/pending`):

* The die's global Metal2 density was 33.37% in the last whole sign-off
  run, under the kit's minimum of 35% (rule M2.j). The fill of flow
  commits `8dfc17d` and `defd57c` reaches the outline of each level and
  gives Metal2 shapes that fit the gaps of its wiring: the die reads
  37.05% Metal2 and 36.48% Metal3, and the density deck alone passes
  (`runs/metal_fill.rst`). The row for M2.j is off `signoff/pending`. The
  partition's whole sign-off, which the top's names for the partition's
  GDS, and then the top's must be run again on this layout.
* Sign-off's extraction leaves the metal fill out: its slack and clock
  figures are those of the layout without fill. The flow's extraction
  counts it, and reads the partition's setup 0.032 ns lower and its clock
  insertion 0.064 ns longer at the slow corner; the flow's reports and the
  project's figures, which read that extraction, pass.
* The throughput goal of 16.0 updates per cycle: `LANES` is 2, the accepted
  value nearest the planned 26,000 cells per partition, and the requirements
  state that throughput halves at 2. `LANES` = 4 gives 16.0 but does not fit
  the 7 mm2 outline.
* The placed partition stands at 81.0% utilization, above the 70% that the
  project's floorplan check holds a placed partition to.
* Two mutants of the top survive sign-off's mutant check: one window word's
  clock gate with its clock inverted (20), and extra reads of the odd
  projection bank at words outside the footprint (97). Neither reaches a
  lane as far as the RTL shows, and the bench cannot see a bank's pins, but
  their proofs on the control, window and lanes ended undecided within 600 s,
  so both are open. The partition's survivor (a window record's valid bit
  stuck at 1 where `step_ready` reads it) is proved to change no output of
  the control and window (`make mutant-proofs`), and the top's survivor 18
  (the APB reset synchronizer bypassed) is now caught by the `apb_reset`
  run. See the run record Mutant survivors.
* The ECO's setup margin of 0.35 ns was set from sign-off's figures while
  the flow still read vias at 2 ohm, and was not tuned again. On the
  current layouts the flow's extracted setup reads +0.390 ns against
  sign-off's +0.245 ns at the top, and the partition's flow reads 0.007 ns
  below its sign-off, whose extraction leaves the fill out; the top's
  ECO resized 5 cells to bring 7 ends up to the margin.
* The layouts with the new port budgets passed the partition's sign-off
  timing checks (setup +0.432 ns, hold +0.043 ns), the top's slack and
  electrical checks (setup +0.214 ns, hold +0.081 ns) and flat timing, but
  no whole sign-off run of either level. The figures above and the route,
  sign-off and figure records are of the layouts before them.
  `drain_valid` leaves 0.33 to 0.81 ns over its whole path, less than the
  top's share of it moved between builds, and `scan_in` keeps 0.149 ns
  at the top in functional use.
* The top's global route runs over capacity at the middle of the spine and
  goes on with that overflow; the detailed route clears it.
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
on both placed layouts, and runs the project's own floorplan, scan shift and
reset X checks with their failing cases. A miss that `signoff/pending` does
not list fails it.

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

Added up, these times come to about 18 minutes. Side by side, the longest
chain (the partition's flow, the top's flow and the top's layout checks)
comes to about 6.5 minutes, and the other steps fit beside it. The
last CI run through `.ci/run`, with the steps one after another, took 36
minutes on a clean clone of commit `aee0532` with an empty `HOME`, while a
sign-off run shared the machine, and built layouts identical to those of
the run records (the same DEF, fill included, at both levels). CI with the
steps side by side has not been run through `.ci/run` yet.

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
| `make floorplan-check` | utilization and channel widths of both levels, with its bad cases |
| `tests/run_lanes.sh 4` | the testbench on the partition built with `LANES` = 4 |
| `make handoff` | each level's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from its routed layout, read back once, with a manifest, in `build/handoff/` |
| `make handoff-cases` | the hand-off readback on nine bad inputs, each of which must fail |
| `make integration-tables` | the pin, placement and supply tables of the integration notes, from both routed layouts |
