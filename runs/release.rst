Releases
========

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

============================  ==============================================
step                          outcome
============================  ==============================================
``partition-signoff``         SIGNOFF PASS, 30 passed
``top-signoff``               SIGNOFF PASS, 31 passed, the record compared
                              with ``runs/signoff.csv`` and met
``checks-routed``             pass: scan shift through all 24 chains and
                              reset X on both routed netlists
``flat-timing``               pass at both corners: worst data pin 105 ps
                              slow and 39 ps fast, clock pins within 74 ps
``figures``                   pass: 22 figures met
``partition-floorplan-check`` miss: 80.8% utilization against 70%, listed in
                              ``signoff/pending``
``top-floorplan-check``       pass
============================  ==============================================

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

============================  ==============================================
step                          outcome
============================  ==============================================
``partition-signoff``         SIGNOFF FAIL on ``record`` alone: 29 checks
                              passed, and the record check found the setup
                              slack at 0.255 ns against the 0.550 ns that
                              ``runs/signoff.csv`` held from the layouts
                              before the port budgets
``top-signoff``               stopped by hand a minute in, once the
                              partition's record had failed on the old
                              figures, and run again with ``--record`` (below)
``checks-routed``             pass: scan shift through all 24 chains and
                              reset X on both routed netlists
``flat-timing``               pass at both corners
``figures``                   pass: 22 figures met
``partition-floorplan-check`` miss: 80.8% utilization against 70%, listed in
                              ``signoff/pending``
``top-floorplan-check``       pass
============================  ==============================================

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

=============  ==========  ==========================================================
level          modes       sign-off
=============  ==========  ==========================================================
bp_partition   func, shift ``SIGNOFF PASS bp_partition: 30 passed; not applicable:
                           frozen, rebuilt, levels, faults``
nokomis_fbp    func, shift ``SIGNOFF PASS nokomis_fbp: 31 passed; not applicable:
                           frozen, rebuilt, faults``
=============  ==========  ==========================================================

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
