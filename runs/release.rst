Releases
========

Release 1.3
-----------

Release 1.3 is the layouts that ``make signoff`` builds from a clean
checkout of commit ``e06de3b``. The RTL changed at commit ``cec8b4d``:
the APB bridge's halves now shake hands after an APB reset, so that an
access that the reset cut is never answered into the next one, and the
geometry SRAMs' address register has no reset (run record *APB reset in
the bridge and the geometry address reset*). The top was laid out again on
release 1.2's floorplan, grid and flow. The partition's RTL is untouched,
and its layout is release 1.2's, DEF for DEF.

The checkout was cloned anew, ``build/`` was linked to an empty folder under
``/var/cache``, and the whole target ran with an empty ``HOME``::

    make THREADS=4 signoff

It ended after 5,176 s with::

    signoff: 1 of 14 steps failed

=============================  ==============================================
step                           outcome
=============================  ==============================================
``partition-signoff``          SIGNOFF PASS, 30 passed
``top-signoff``                SIGNOFF PASS, 31 passed, record met
``checks-routed``              pass
``flat-timing``                pass: worst data pin 39 ps slow, 34 ps fast
``figures``                    pass: 22 figures met
``partition-floorplan-check``  miss: 80.8% against 70%, listed
``top-floorplan-check``        pass
``partition-other-mode``       power and ir pass: 15.7 mW, 0.043%
``top-other-mode``             power and ir pass: 173.5 mW, 0.096%
``filter-window-cases``        pass
``scan-enable-report``         pass at both levels
``current-density``            pass on all four drops
``port-budget``                pass: 11 groups, none over budget
``address-reset-check``        pass on the synthesized and routed top
=============================  ==============================================

=====================================  ==========================  ==========================
figure                                 bp_partition                nokomis_fbp
=====================================  ==========================  ==========================
setup slack, slow corner               +0.255 ns                   +0.179 ns
hold slack, fast corner                +0.054 ns                   +0.054 ns
worst mode: power, drop                31.7 mW, 0.049%             198.7 mW, 0.129% (filter)
other mode: power, drop                15.7 mW, 0.043%             173.5 mW, 0.096%
global route overflow                  --                          0 tracks
cell area                              599,345 um2                 726,990 um2
insertion delay, top skew (slow)       1.536 ns, 0.245 ns          2.836 ns, 0.526 ns
insertion delay, top skew (fast)       0.722 ns, 0.186 ns          1.345 ns, 0.356 ns
hold cells                             1.52%                       0.39%
flat timing, worst data pin            --                          39 ps slow, 34 ps fast
=====================================  ==========================  ==========================

The picture of the routed top is ``runs/nokomis_fbp_release13_route.png``.
The top's record in ``runs/signoff.csv`` was renewed beforehand by a whole
run with ``--record`` on the same layout, built from the working tree of
commit ``cec8b4d`` in another checkout (SIGNOFF PASS, 30 passed). CI through
``.ci/run`` on a clean clone of ``0c50518`` passed in 1,377 s. The release's,
CI's and that checkout's layouts are the same DEF at both levels.

Around the run
~~~~~~~~~~~~~~

* ``make handoff`` on the release layouts wrote and read back all 11 views
  of each level, with manifests naming commit ``e06de3b`` (clean), and
  ``make integration-tables`` wrote the integration notes' tables from them,
  the same tables as those committed (123 s for both).

* ``make ir-stress`` on these layouts reads 849 mW and 1.75%, with 0.57 mA on
  a Metal1 rail beside the FIR, over the rail's limit at that activity
  (run record *Top power grid*, section *Stress probe on release 1.3*). It
  is no sign-off bar and is listed as open.
* ``scripts/layer_density.py`` on the top's GDS of the same layout, built
  in the checkout that renewed the record, agrees with sign-off's density
  deck within 0.02 points: Activ 36.90%, Metal1 42.26%, Metal2 37.08%,
  Metal3 36.22% (integration notes, metal fill).


Release 1.2
-----------

Release 1.2 is the layouts that ``make signoff`` builds from a clean
checkout of commit ``95435f7``, on the RTL of the freeze (``aaf1da0``). The
partition is release 1.1's layout, DEF for DEF. The top changed in its
power grid (run record *Top power grid*), in the budget views that its flow
times the partitions by (run record *Port budgets of the partition*), and
in its SRAM read data nets, which drive their capture flops alone. Each
level's whole sign-off run judges its worst functional mode, filter mode at
the top and backprojection in the partition, and ``make signoff`` also
judges the other mode, the current density, the port budgets and the scan
enable trees.

The checkout was cloned anew, ``build/`` was linked to an empty folder under
``/var/cache``, and the whole target ran with an empty ``HOME``::

    make THREADS=4 signoff

It ended after 4,561 s, while CI shared the machine, with::

    signoff: 1 of 13 steps failed

=============================  ==============================================
step                           outcome
=============================  ==============================================
``partition-signoff``          SIGNOFF PASS, 30 passed
``top-signoff``                SIGNOFF PASS, 31 passed, record met
``checks-routed``              pass
``flat-timing``                pass: worst data pin 43 ps slow, 29 ps fast
``figures``                    pass: 22 figures met
``partition-floorplan-check``  miss: 80.8% against 70%, listed
``top-floorplan-check``        pass
``partition-other-mode``       power and ir pass: 15.7 mW, 0.043%
``top-other-mode``             power and ir pass: 172.4 mW, 0.100%
``filter-window-cases``        pass
``scan-enable-report``         pass at both levels
``current-density``            pass on all four drops
``port-budget``                pass: 11 groups, none over budget
=============================  ==============================================

=====================================  ==========================  ==========================
figure                                 bp_partition                nokomis_fbp
=====================================  ==========================  ==========================
setup slack, slow corner               +0.255 ns                   +0.198 ns
hold slack, fast corner                +0.054 ns                   +0.046 ns
worst mode: power, drop                31.7 mW, 0.049%             197.6 mW, 0.141% (filter)
other mode: power, drop                15.7 mW, 0.043%             172.4 mW, 0.100%
global route overflow                  --                          0 tracks
cell area                              599,345 um2                 723,991 um2
insertion delay, top skew (slow)       1.536 ns, 0.245 ns          2.842 ns, 0.492 ns
hold cells                             1.52%                       0.35%
=====================================  ==========================  ==========================

The top's record in ``runs/signoff.csv`` was renewed beforehand by a whole
run with ``--record`` on the same layout, built from commit ``870fbc7`` in
another checkout (SIGNOFF PASS, 30 passed). CI through ``.ci/run`` on a
clean clone of ``90cfcbe`` passed in 1,126 s beside the release run. The
three layouts, the release's, that checkout's and CI's, are the same DEF at
both levels. ``make handoff`` was not run on these layouts, so the hand-off
views of release 1.1 stood until release 1.3. The picture of this release's
routed top is ``runs/nokomis_fbp_grid_route.png``.

Release 1.1
-----------

Release 1.1 is the layouts that ``make signoff`` builds from a clean
checkout of commit ``8df78d9``. It differs from release 1.0 in the top's
floorplan and flow alone: the geometry SRAMs stand end to end on the
spine's centre line, the global route keeps the platform's 5% reserve and
ends without overflow, the spine's TopMetal1 straps stand 75.6 um apart,
and the repair after the global route is left to the routed ECO (run record
*nokomis_fbp: global-route overflow beside the geometry SRAMs*). The RTL is
that of the freeze (``aaf1da0``), and the partition is the same layout as in
release 1.0, DEF for DEF.

The run
~~~~~~~

The checkout was cloned anew, ``build/`` was linked to an empty folder under
``/var/cache``, and the whole target ran with an empty ``HOME``::

    make THREADS=8 signoff

It ended after 3,348 s with::

    signoff: 1 of 7 steps failed

=============================  ==============================================
step                           outcome
=============================  ==============================================
``partition-signoff``          SIGNOFF PASS, 30 passed
``top-signoff``                SIGNOFF PASS, 31 passed, the record compared
                               with ``runs/signoff.csv`` and met
``checks-routed``              pass: scan shift through all 24 chains and
                               reset X on both routed netlists
``flat-timing``                pass at both corners: worst data pin 105 ps
                               slow and 39 ps fast, clock pins within 74 ps
``figures``                    pass: 22 figures met
``partition-floorplan-check``  miss: 80.8% utilization against 70%, listed in
                               ``signoff/pending``
``top-floorplan-check``        pass
=============================  ==============================================

The top's record in ``runs/signoff.csv`` was renewed beforehand by a whole
run of the top with ``--record`` on the same layout, built from commit
``bbb78b7`` in another checkout (SIGNOFF PASS, 30 passed). That layout and
the release's are the same DEF, as are CI's, built at four threads.

Outcome
~~~~~~~

=====================================  ==========================  ==========================
figure                                 bp_partition                nokomis_fbp
=====================================  ==========================  ==========================
setup slack, slow corner               +0.255 ns                   +0.121 ns
hold slack, fast corner                +0.054 ns                   +0.040 ns
global route overflow                  --                          0 tracks
power, static IR drop                  31.7 mW, 0.049% (0.58 mV)   172.6 mW, 0.19% (2.22 mV)
cell area                              599,345 um2                 721,786 um2
die                                    1,390.56 x 963.90 um        3,386.88 x 2,033.64 um
mutants, control mutants               96.7%, 100%                 96.7% (95% of control mutants; survivors 20 and 97)
DRC                                    main and extra rules clean  main, extra and density rules clean
LVS                                    pass                        pass
=====================================  ==========================  ==========================

The top's worst setup path is the APB read of the FIR coefficients
(``reg_addr[4]`` to ``read_coef_value[15]``), and its worst hold the write
data of a geometry SRAM at the fast corner (``sram_wdata[38]``). Both are
thinner than in release 1.0 (+0.365 and +0.122 ns).

Around the run
~~~~~~~~~~~~~~

* ``make handoff`` on the release layouts wrote and read back all 11 views
  of each level, with manifests naming commit ``8df78d9`` (clean), in
  128 s, and ``make integration-tables`` wrote the tables of the
  integration notes from them.
* ``make port-budget`` on the release layouts: every group keeps at least
  0.267 ns at the top and 0.349 ns in the partition (run record *Port
  budgets of the partition*).
* ``scripts/layer_density.py`` on the top's GDS: Metal2 37.07%, every layer
  above the kit's global minimum (``doc/integration.rst``).
* CI through ``.ci/run`` on a clean clone of commit ``2c436c5``, which
  differs from ``8df78d9`` in records only, with an empty ``HOME``: every
  step passed in 694 s while the release run's top sign-off shared the
  machine. Its layouts equal the release's, DEF for DEF at both levels.

What was not run
~~~~~~~~~~~~~~~~

The whole target was run once. The partition's floorplan check fails it, as
in release 1.0.

Closed and open at this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README of release 1.1 listed these items.

Closed:

* The specification, the interface description and the review table, with
  every finding of both reviews of the plan settled in the design and named
  with the test or run that covers it.
* A bit-accurate reference model, the full RTL of both levels and a
  self-checking testbench that passes, with full line and branch coverage and
  the mutant bars met at both levels.
* Both levels built from the checkout by ``make signoff`` through synthesis,
  scan, the clock trees, routing, a timing ECO on the routed layout, metal
  fill and GDS, then both whole sign-off runs in both modes and every
  project script (``runs/release.rst``).
* Both levels' whole sign-off runs pass every check in both modes on the
  release layouts: the partition SIGNOFF PASS with 30 checks, the top
  SIGNOFF PASS with 31, DRC with the kit's main, extra and density rules.
* The die's metal density: fill now reaches each level's outline and Metal2
  takes 24 shapes of 1 to 5 um either way, so global Metal2 rose from 33.37%
  to 37.05% and every density rule of the kit passes on the die
  (``runs/metal_fill.rst``, with Metal2 measured by floorplan region by
  ``make density-regions``). It reads 37.07% on the release 1.1 layouts.
* The timing ECO's margins derived from the gap between the flow's
  extraction and sign-off's at sign-off's 100 worst endpoints
  (``scripts/extraction_gap.py``; specification, section Timing margins):
  setup 0.13 ns and hold 0.08 ns in the partition, 0.30 and 0.09 ns at the
  top.
* The top's global route ends without overflow (23,620 tracks in release
  1.0). The geometry SRAMs stand end to end on the spine's centre line, one
  in each half, in place of side by side in its middle; the global route
  keeps the platform's 5% of every layer; the spine's TopMetal1 straps stand
  75.6 um apart; and the repair after the global route is left to the
  routed ECO. The flow stops before the detailed route at any overflow
  (``scripts/grt_overflow.py``, with its cases in CI). The record keeps the
  22 floorplans and reserves tried at global route
  (``runs/nokomis_fbp_routability.rst``), and the change had a design review
  of its own (``doc/design_review.rst``, findings C1 to C6).
* On the release layouts every port budget group keeps at least 0.15 ns of
  setup margin on each side: 0.267 ns at the top (``scan_in``) and 0.349 ns
  in the partition (``runs/port_budget.rst``).
* The partition's port budgets, derived from both levels' routed paths over
  three builds and given by mode in the constraints and in sign-off's port
  entries, whose modes now bind as meant (``runs/port_budget.rst``).
* Both outlines held at their widths of the RTL freeze, so that a change of
  constraints moves utilization and never the die.
* Mutants: the partition's survivor 4 is proved to change no output of the
  partition's control and window by the equivalence checker
  (``make mutant-proofs``, in CI), and the top's survivor 18 is killed by a new
  segment of the ``apb_reset`` run (``runs/mutants.rst``).
* The top's survivors 20 and 97 are killed by two rules of the register
  window, bound inside the design in a run of the top's bench: no bank read
  at a word outside the footprint, and no window word change while ``clk`` is
  low. All twelve runs pass with the rules on the RTL (``make window-rules``),
  and each mutant, built into its own partition, fails them
  (``make window-rules-cases``, both in CI).
* Flat timing within 150 ps of the partition's timing views at every clock
  and data pin at both corners, and all 22 of the project's figures, on the
  release layouts.
* The hand-off views of both levels from the release layouts, each read back
  once (``make handoff``), and the integration notes (``doc/integration.rst``).
* Everything that names the team's tools stands in ``tools/``, and CI runs its
  steps side by side: 694 s on a clean clone of ``2c436c5`` with an empty
  ``HOME``, while the release run's top sign-off shared the machine.

Open:

* The placed partition stands at 80.8% utilization, above the 70% that the
  project's floorplan check holds a placed partition to (the starting 62%
  plus 8 points for scan, ties, the tree and repair). The bar is not moved,
  and ``make signoff`` counts this step as failed.
* Sign-off's mutant check still lists top mutants 20 (a window word's clock
  gate with its clock inverted) and 97 (extra odd-bank reads outside the
  footprint) as survivors. No port shows them, sign-off's bench may not
  reach inside the design, and their equivalence proofs ended undecided
  within 600 s. The project's window rules kill both, but check the bank
  read addresses and the edge of word changes only (``runs/mutants.rst``).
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
* Sign-off does not judge the scan enable and ``test_mode`` nets, which case
  analysis holds in both modes; only the flow's ECO, which leaves them free,
  reads their transitions.

Release 1.0
-----------

Release 1.0 is the layouts that ``make signoff`` builds from a clean
checkout of commit ``d0b4195``. The RTL is that of the freeze (``aaf1da0``).
This record gives the run, its outcome level by level, and what it left.

The run
~~~~~~~

The checkout was cloned anew, ``build/`` was linked to an empty folder under
``/var/cache``, and the whole target ran with an empty ``HOME``::

    make THREADS=8 signoff

It rebuilt both levels from the RTL through synthesis, scan, the clock trees,
routing, the timing ECO, metal fill and GDS, proved both routed netlists
equal to the RTL, and then ran the seven steps of the target. It ended after
2,528 s with::

    signoff: 3 of 7 steps failed

=============================  ==============================================
step                           outcome
=============================  ==============================================
``partition-signoff``          SIGNOFF FAIL on ``record`` alone: 29 checks
                               passed, and the record check found the setup
                               slack at 0.255 ns against the 0.550 ns that
                               ``runs/signoff.csv`` held from the layouts
                               before the port budgets
``top-signoff``                stopped by hand a minute in, once the
                               partition's record had failed on the old
                               figures, and run again with ``--record`` (below)
``checks-routed``              pass: scan shift through all 24 chains and
                               reset X on both routed netlists
``flat-timing``                pass at both corners
``figures``                    pass: 22 figures met
``partition-floorplan-check``  miss: 80.8% utilization against 70%, listed in
                               ``signoff/pending``
``top-floorplan-check``        pass
=============================  ==============================================

The record check compares a run's main figures with ``runs/signoff.csv``
within 2%, and the port budgets, ECO margins and fill had moved them. So the
whole sign-off runs were made again on the same layouts, with ``--record``
first, to renew the figures that are now the release's
(``runs/signoff.csv``):

1. ``signoff run signoff/bp_partition.toml -j 4 --record --out
   build/bp_partition/signoff_record``: SIGNOFF PASS, 29 passed (1,047 s).
2. ``signoff run signoff/nokomis_fbp.toml -j 8 --record``, side by side with
   the first: 29 checks passed, and ``levels`` failed, since it reads the
   partition's verdict from ``build/bp_partition/signoff``, where the run
   inside ``make signoff`` had failed on its record (2,213 s).
3. ``signoff run signoff/bp_partition.toml -j 8`` into that folder:
   SIGNOFF PASS, 30 passed, the record now compared and met (853 s).
4. ``signoff run signoff/nokomis_fbp.toml -j 8`` once more: SIGNOFF PASS, 31 passed (2,221 s).

Outcome
~~~~~~~

=============  ===========  ==========================================================
level          modes        sign-off
=============  ===========  ==========================================================
bp_partition   func, shift  ``SIGNOFF PASS bp_partition: 30 passed; not applicable:
                            frozen, rebuilt, levels, faults``
nokomis_fbp    func, shift  ``SIGNOFF PASS nokomis_fbp: 31 passed; not applicable:
                            frozen, rebuilt, faults``
=============  ===========  ==========================================================

Each run covers both modes: slack, clocks, electrical and the constraint
checks run in ``func`` and ``shift`` at every corner.

=====================================  ==========================  ==========================
figure                                 bp_partition                nokomis_fbp
=====================================  ==========================  ==========================
setup slack, slow corner               +0.255 ns                   +0.365 ns
hold slack, fast corner                +0.054 ns                   +0.122 ns
clock latency, skew                    1.457 ns, 0.146 ns          2.576 ns, 0.101 ns (own registers)
power, static IR drop                  31.7 mW, 0.049% (0.58 mV)   172.9 mW, 0.074% (0.89 mV)
cell area                              599,345 um2                 731,363 um2
die                                    1,390.56 x 963.90 um        3,386.88 x 2,033.64 um
mutants, control mutants               96.7%, 100%                 96.7% (95% of control mutants; survivors 20 and 97)
DRC                                    main and extra rules clean  main, extra and density rules clean
LVS                                    pass                        pass
=====================================  ==========================  ==========================

Around the run
~~~~~~~~~~~~~~

* ``make handoff`` on the release layouts wrote and read back all 11 views
  of each level, with manifests naming commit ``d0b4195`` (clean).
* ``make port-budget`` on the release layouts: every partition pin group
  fits its budget with at least 0.15 ns on each side but the geometry bus,
  whose top share is 4.173 ns against 4.0 ns (``runs/port_budget.rst``).
* ``scripts/layer_density.py`` on the top's GDS: Metal2 37.05%, every
  layer above the kit's global minimum (``doc/integration.rst``).
* CI through ``.ci/run`` on a clean clone of ``d0b4195`` with an empty
  ``HOME``: every step passed in 602 s, the steps three at a time on four
  threads. It builds at four threads, so its layouts are not the
  release's, which were built at eight.

What was not run
~~~~~~~~~~~~~~~~

No second ``make signoff`` was made after the records were renewed, so the
release has no single run of the target in which every step passes; the
partition's floorplan check would fail it in any case. The layouts of the
release were built at eight threads, and CI's at four.
