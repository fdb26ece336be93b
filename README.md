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

**The design is not signed off.** The partition `bp_partition` passes a
whole sign-off run in both modes (SIGNOFF PASS). On the top's current
layout, a whole run passed every check that finished before it was stopped
to free the machine: timing, electrical, clocks, routing, antenna, grid,
placement, macros, equivalence, register comparison, power, drop, bench and
coverage. DRC had not finished after 2 hours 40 minutes, and the
throughput goal stands open (see Open). LVS and gate-level simulation passed in a run of their own
on the same layout, and mutants pass in CI on the same RTL. Both
levels are built from the checkout by one command, through routing, a
timing ECO on the routed layout and GDS. The RTL is frozen (see below).

## RTL freeze

The RTL is frozen at commit `aaf1da0`, whose last change gives each lane its
own copy of the write-first flag after sign-off's slack report showed the
single flop's wires to both lanes 0.17 ns short. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

## Targets and results

Each figure names the run record in `runs/` (or the row of `runs/runs.csv`)
and the commit it comes from. The layouts are those that `make ci-flow`
builds at four threads on the RTL of `aaf1da0`: the partition's from flow
commit `c0316d1` on, and the top's from flow commit `e75e1d4` on.
`runs/signoff.csv` is written by `signoff run --record` and holds the
figures that sign-off recorded from these layouts.

| target | measured | run, commit |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition: setup +0.319 ns, hold +0.036 ns (fast corner), both modes; top: setup +0.236 ns, hold +0.095 ns | `runs/bp_partition_signoff.rst` (c0316d1), `runs/nokomis_fbp_signoff.rst` (e75e1d4) |
| insertion delay at most 5.1 ns | 3.070 ns at the top (slow corner), 1.776 ns inside the partition | `runs/figures.rst`, e75e1d4 |
| skew 0.5 ns in a partition, 0.8 ns across the domain | 0.385 ns inside each partition and 0.555 ns across the core clock domain (slow corner; 0.260 and 0.420 ns fast), SRAMs at pin arrival plus internal delay | `runs/figures.rst`, e75e1d4 |
| hold buffers under 2% of cell area | partition 1.77% (867 cells), top 0.32% (207 cells) | `runs/figures.rst`, e75e1d4 |
| starting utilization 62% in partitions | 62% at the floorplan | `bp_partition_synth`, 4736dde |
| channels at most 40 um | 30.2, 34.0 and 34.0 um | `nokomis_fbp_place`, c697ed0 |
| outline within 7 mm2 | 3,386.88 x 2,033.64 um = 6.888 mm2 | `runs/nokomis_fbp_route.rst`, e75e1d4 |
| DRC and LVS clean | partition: no DRC violation, LVS passes; top: DRC not finished on the current layout (two of seven deck parts clean), LVS passes | `runs/bp_partition_signoff.rst`, `runs/nokomis_fbp_signoff.rst` |
| static IR drop 1.5% per level | partition 0.084% at 31.8 mW; top 0.06% (0.78 mV) | sign-off, c0316d1 and e75e1d4 |
| 16 voxel updates per cycle | 8.000 at `LANES` = 2; 16.000 at `LANES` = 4 | bench `workload`, 8dcc02f; sign-off bench, aaf1da0 |
| footprint in the banks within 5 cycles | 3 cycles | `runs/figures.rst`, e75e1d4 |
| exactly two pixel-bus stations | two stations of 144 bits, two register stages | `runs/figures.rst`, e75e1d4 |
| flat timing within 150 ps of the partition model | fast corner met; slow corner not met on 40 pins: the four `rst_n` pins, bounded differently in the two sessions, every partition's `scan_in` and `scan_out` (port paths whose budgets count from a mean clock arrival 0.163 ns later in the flat session), and four `fp_data` pins of the north-east partition (view up to 0.19 ns pessimistic) | `runs/flat_timing.rst`, e75e1d4 |
| bench, coverage, mutants | pass at both levels: 100% of lines and branches; one partition mutant survives (see Open) | sign-off, c0316d1 and e75e1d4 |
| equivalence | both routed netlists proved equal to the RTL | sign-off's equiv check, c0316d1 and e75e1d4; `make partition-eqcheck`, `make top-eqcheck` in CI |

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
* Extraction of every routed layout in the flow with the technology LEF's
  via resistance (20 ohm a cut), where the database held the estimates'
  2 ohm: one top net with 80 vias now reads 2,060 ohm in the flow and 2,079
  ohm in sign-off, against 620 ohm before, and the SRAM data input that
  sign-off found over its transition limit is seen and repaired.
* Hold repair in two margins after the tree (0.2 ns for functional paths,
  0.05 ns for scan links), and in the ECO only where an end misses the
  margin: hold cells 1.77% of the partition's cell area, 0.32% of the top's.
* The top's port buffers, kept through the timing-driven placement, and its
  scan enable and `test_mode` trees, built from the placed cells in groups
  within 300 um: sign-off's electrical check passes on the top.
* The project's own floorplan, scan shift, scan capture, reset X, flat
  timing, figure and via-resistance scripts, each seen to fail on bad
  inputs, and every figure of the project's own scripts met but flat timing.

Open (each miss of a sign-off check stands in `signoff/pending`):

* The top's DRC on its current layout: the whole run was stopped after
  2 hours 40 minutes of DRC, with two of the deck's seven parts finished and
  clean; whether the wider gap between the geometry SRAMs clears the 260
  NW.b1 markers of the earlier layout is not known.
* Flat timing at the slow corner: 40 pins over 150 ps (see
  `runs/flat_timing.rst`). 32 of them are port paths whose budgets count
  from a mean clock arrival 0.163 ns later in the flat session; the
  comparison does not take that off.
* The throughput goal of 16.0 updates per cycle: `LANES` is 2, the accepted
  value nearest the planned 26,000 cells per partition, and the requirements
  state that throughput halves at 2. `LANES` = 4 gives 16.0 but does not fit
  the 7 mm2 outline.
* The placed partition stands at 81.0% utilization, above the 70% that the
  project's floorplan check holds a placed partition to.
* One mutant of the partition survives: a window record's valid bit stuck at
  1 where `step_ready` reads it. No test kills it, and the RTL suggests that
  it cannot change the ports, which is not proved.
* The ECO's setup margin of 0.35 ns was set from sign-off's figures while
  the flow still read vias at 2 ohm; with the vias counted the flow's
  extracted setup reads 0.10 to 0.21 ns above sign-off's, and the margin
  was not tuned again.
* The top's global route runs over capacity at the middle of the spine and
  goes on with that overflow; the detailed route clears it.
* Sign-off does not judge the scan enable and `test_mode` nets, which case
  analysis holds in both modes; only the flow's ECO, which leaves them free,
  reads their transitions.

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
both levels at full size through routing, the timing ECO and GDS, proves both
levels' routed netlists equal to the RTL, holds both
routed layouts to sign-off's placement, macro, grid, routing, antenna and
slack checks, runs sign-off's early checks on both placed layouts, and runs
the project's own floorplan, scan shift and reset X checks with their failing
cases. A miss that `signoff/pending` does not list fails it. On this
machine it took 38 minutes through `.ci/run` on a clean clone of commit
`c601dd2` with an empty `HOME`.

Other targets:

| target | what it does |
|---|---|
| `make partition` | the partition from RTL through routing, its views, equivalence and early checks |
| `make top-routed` | the top through routing, GDS and its extracted reports |
| `make partition-signoff` | a whole sign-off run of the partition |
| `make top-signoff` | a whole sign-off run of the top |
| `make signoff` | both levels from the checkout, both whole sign-off runs and every project script |
| `make figures`, `make flat-timing` | the project's clock, hold, pixel-bus and footprint figures, and flat timing |
| `make checks` | scan shift and reset X simulations on both levels, with their bad cases |
| `make floorplan-check` | utilization and channel widths of both levels, with its bad cases |
| `tests/run_lanes.sh 4` | the testbench on the partition built with `LANES` = 4 |
