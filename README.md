# nokomis-fbp

nokomis-fbp is the filtered-backprojection engine of a breast tomosynthesis
reconstruction controller, in IHP SG13G2 at 155 MHz (6.451 ns) at the slow
corner. The top level `nokomis_fbp` holds a 33-tap symmetric FIR, a 512-entry
geometry table, the AXI4-Stream and APB interfaces, the sequencer and a
144-bit acquisition pixel bus. It places four copies of one hardened
backprojection partition, `bp_partition`, around a north-south spine. There
are 26 SRAMs: six in each partition and two at the top.

![Routed top level, release 1.3](runs/nokomis_fbp_release13_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, `doc/integration.rst` guides the block's integration into
a die, and `doc/design_review.rst` keeps the design review with the run that
covers each finding. `doc/build.rst` describes the build, CI and the make
targets. Run records are in `runs/`, and the releases in `runs/release.rst`.
The team's tools, their versions and the step that each runs are in
`tools/README.rst`.

## Release 1.3

This is release 1.3: one `make THREADS=4 signoff` on a clean checkout of
commit `e06de3b`, with `build/` linked to an empty folder and an empty
`HOME`, ended with 1 of 14 steps failed (`runs/release.rst`). **The design
is not signed off**: both levels pass their whole sign-off runs, but the
project's floorplan check misses on the placed partition (80.8% against
70%, listed in `signoff/pending`). The top was laid out again for the RTL
change of commit `cec8b4d` (APB bridge reset handshake, geometry SRAM
address register); the partition is release 1.2's layout.

| level | mode | sign-off | run |
|---|---|---|---|
| `bp_partition` | backprojection, func and shift | SIGNOFF PASS, 30 passed | `runs/release.rst` |
| `bp_partition_filter` | filter, power and ir | 2 passed (`--only`) | `make partition-other-mode` |
| `nokomis_fbp` | filter, func and shift | SIGNOFF PASS, 31 passed | `runs/release.rst` |
| `nokomis_fbp_backprojection` | backprojection, power and ir | 2 passed (`--only`) | `make top-other-mode` |

## Targets

Figures are of the release layouts (`runs/release.rst`, release 1.3) unless
the row names another run.

| target | measured | run |
|---|---|---|
| core clock 6.451 ns, slow corner, 5% OCV | partition setup +0.255 ns, hold +0.054 ns; top setup +0.179 ns, hold +0.054 ns; both modes | sign-off |
| insertion delay at most 5.1 ns | 2.836 ns at the top, 1.536 ns in the partition (slow) | `make figures` |
| skew 0.5 ns in a partition, 0.8 ns across the domain | 0.245 ns and 0.526 ns (slow), 0.186 and 0.356 ns (fast) | `make figures` |
| hold buffers under 2% of cell area | partition 1.52%, top 0.39% | `make figures` |
| outline within 7 mm2 | 3,386.88 x 2,033.64 um = 6.888 mm2 | sign-off |
| DRC and LVS clean | clean at both levels, density rules on the die | sign-off |
| static drop 1.5% per level, worst mode | top 0.129% in filter mode (198.7 mW), 0.096% in backprojection; partition 0.049% in backprojection, 0.043% in filter | sign-off, `make *-other-mode` |
| supply current density | every wire and via within the kit's DC rules, worst rail 77 uA of 440 uA (the top, filter mode) | `make current-density` |
| 8 voxel updates per cycle at `LANES` = 2 | 8.0 | sign-off bench |
| flat timing within 150 ps of the partition model | 39 ps slow, 34 ps fast | `make flat-timing` |
| port budgets of the partition's pins | every group within budget, at least 0.439 ns at the top and 0.349 ns in the partition | `make port-budget` |
| global route without overflow | 0 tracks | `scripts/grt_overflow.py` |
| geometry SRAM address free of asynchronous reset | all 16 address bits, synthesized and routed | `make address-reset-check` |
| bench, coverage, mutants | 100% lines and branches; mutants 29 of 30 at both levels | sign-off, `runs/mutants.rst` |
| equivalence | both routed netlists equal to the RTL | sign-off, `make *-equivalence` |

## Closed

* An APB reset pulse of any width during an access no longer hands that access's answer to the next access, at any clock ratio; the bench's `apb_reset` run sweeps such pulses (`runs/bridge_reset.rst`).
* A core reset during a geometry write can no longer move the write to another entry, since the macros' address register has no reset (`make address-reset-check`).
* CI passes the partition's floorplan check only on the listed utilization at or below its listed figure, and fails on any other miss.
* The hand-off views and the integration notes' tables are rebuilt from the release layouts (`make handoff`, `make integration-tables`).
* Earlier releases' closed items are listed in `runs/release.rst`.

## Open

* The placed partition's utilization, 80.8% against the floorplan check's 70% (`signoff/pending`).
* Sign-off's mutant check lists top survivors 20 and 97, which the project's window rules kill (`runs/mutants.rst`).
* The project's floorplan check holds the placed layouts to utilization, channel widths and die size only, and does not check keep-outs, pin sides, macro orientation or routing layers. The scan checks cover the chains.
* Sign-off's extraction leaves the metal fill out, and each hand-off SPEF holds one RC corner (`doc/integration.rst`).
* At the stress probe's uniform activity of 0.2, which no mode reaches, the top reads 1.75% and 0.57 mA on a Metal1 rail beside the FIR, over the rail's 0.44 mA limit; release 1.2's netlist read 1.00% and 0.27 mA on the same grid (`runs/power_grid.rst`).
* The top's hold slack is +0.054 ns at the fast corner, and the global route's zero overflow has little margin (`runs/power_grid.rst`).
* CI's top power figures leave the partitions out, since CI makes no whole partition run (`doc/build.rst`).

## Building and testing

You need the machine's `signoff` command, which is the project's sign-off,
and the installed synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. Make `build/` a link to a folder outside
the checkout. The test command, which continuous integration runs through
`.ci/run`, is:

    make ci

`make signoff` rebuilds both levels from the checkout and runs every
sign-off run and project check. `doc/build.rst` lists CI's steps and the
other targets.
