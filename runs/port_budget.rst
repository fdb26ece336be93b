Port budgets of the partition
=============================

Until commit ``852ea88`` every partition port left a uniform 4.0 ns of the
6.451 ns period outside the partition, and the scan ports 10.0 ns of the
40 ns shift period. The figures were never taken from the routed paths.
Sign-off's configuration also let its first port entry, ``name = ["*"]``
without modes, bind every key in both modes, so the scan ports' shift entry
never bound. Commit ``852ea88`` gives each entry its mode and puts the
scan entry ahead of the other ports' in shift. The sdc check passes 20 of
20 items before and after, and its items name no entry, so the run cannot
show which one bound. The top's configuration has no port entries, and its
limits already give each budget entry its mode.

How it was measured
-------------------

``make port-budget`` (scripts of commit ``a8beb6e``) runs two sessions in
each mode at each corner, 22 s in all at four threads. The partition
session reads the routed partition with its own constraints and finds the
reference register that the budgets count from. It gives each port's
budget as the session applies it and its worst slack. The flat session
reads the top and four partitions with both levels' extracted wires and the
top's constraints, and gives each partition pin's arrival and slack and the
clock arrival at each instance's reference register. The combining script
then writes the top's share, the partition's share and both margins for
every pin, and groups them by family, by budget and by bus. It judges
nothing. With a missing top SPEF it stopped with ``port budget: missing
file``.

Three builds
------------

The layouts of the integrator's rebuild at ``e1df4b6`` (build 1) gave the
first budgets of ``c9247b4``. Both levels were then rebuilt on them
(build 2), and the top's shares had grown by up to 0.57 ns, since the
partition's register tree now came 0.2 ns earlier and the top's tree and
repair settled on the new views. ``drain_valid`` then took 5.15 ns of the
top against its new 4.8 ns, ``drain_data`` 4.02 against 4.0 and ``scan_in``
4.78 against 4.7. Commit ``1267ed7`` set each budget in the range that both
builds leave for every pin of the group, and both levels were rebuilt once
more (build 3), where every group fits.

Worst top share and partition share of each group, in ns (functional mode,
top share at the slow corner):

===================  ======  ===============  ===============  ===============
group                budget  build 1          build 2          build 3
                     now     top / partition  top / partition  top / partition
===================  ======  ===============  ===============  ===============
``fp_*``             4.0     2.880 / 1.888    2.962 / 2.069    2.510 / 1.947
``geo_*``            4.0     3.179 / 1.642    3.340 / 1.627    3.507 / 1.645
``ctl_*`` inputs     4.0     2.931 / 1.715    2.388 / 1.712    2.303 / 1.690
``drain_credit``     4.0     0.792 / 1.321    1.258 / 1.355    1.720 / 1.835
``ctl_*`` outputs    4.8     4.423 / 1.282    4.538 / 1.056    3.795 / 1.046
``drain_valid``      5.2     4.573 / 1.237    5.145 / 1.027    4.817 / 0.842
``drain_data``       4.3     3.649 / 1.735    4.018 / 1.758    4.001 / 1.745
``scan_in``          5.0     4.513 / 1.208    4.779 / 1.013    4.851 / 0.986
``scan_out``         4.7     4.453 / 1.510    4.521 / 1.313    4.318 / 1.278
``scan_in``, shift   13.0    11.613 / 1.208   11.879 / 1.013   11.951 / 0.986
``scan_out``, shift  13.0    11.553 / 1.510   11.621 / 1.313   11.418 / 1.278
===================  ======  ===============  ===============  ===============

The table of margins on build 3 is in the specification, section Port
budgets. ``drain_data`` includes ``drain_last``.

The top's share in each placement on build 3, slow and fast, in ns
(functional mode):

=================  =============  =============  =============  =============
group              north-west     north-east     south-west     south-east
=================  =============  =============  =============  =============
``fp_*``           1.594 / 0.077  2.276 / 0.158  2.510 / 0.161  2.483 / 0.286
``geo_*``          1.345 / 0.163  1.145 / 0.062  3.507 / 0.572  3.490 / 0.538
``ctl_*`` inputs   1.482 / 0.201  1.044 / 0.137  2.303 / 0.598  2.274 / 0.561
``drain_credit``   0.799 / 0.250  0.403 / 0.113  1.529 / 0.558  1.720 / 0.642
``ctl_*`` outputs  3.484 / 0.374  3.576 / 0.372  3.575 / 0.626  3.795 / 0.701
``drain_valid``    3.022 / 0.425  3.474 / 0.557  4.526 / 1.054  4.817 / 0.766
``drain_data``     2.318 / 0.355  2.849 / 0.459  3.391 / 0.673  4.001 / 0.720
``scan_in``        4.223 / 0.385  4.851 / 0.471  4.546 / 0.351  4.720 / 0.598
``scan_out``       4.212 / 0.445  4.318 / 0.494  4.199 / 0.334  3.930 / 0.440
``rst_n``          2.025 / --     2.599 / --     1.932 / --     1.962 / --
=================  =============  =============  =============  =============

The south placements set the worst top share of the geometry, control and
drain groups, by up to 2.4 ns over the north ones, and the north-east one
those of ``scan_in``, ``scan_out`` and ``rst_n``. Why the south paths are
longer was not looked into.


Runs
----

======================================================  ====  ==================================================
run                                                     time  result
======================================================  ====  ==================================================
partition sign-off, ``--only sdc``, before ``852ea88``  2:03  PASS, 20 of 20 items
partition sign-off, ``--only sdc``, at ``852ea88``      1:45  PASS, 20 of 20 items
partition sign-off, ``--only timing``, build 1          1:55  PASS, setup +0.550, hold +0.059
partition rebuild, build 2                              1:14  flow setup +0.381, hold +0.042
top rebuild, build 2                                    2:56  flow setup +0.291, hold +0.089
partition sign-off, ``--only timing``, build 2          1:50  PASS, setup +0.288, hold +0.045
both levels rebuilt, build 3                            4:47  partition +0.398 and +0.042, top +0.381 and +0.105
partition sign-off, ``--only timing``, build 3          2:21  PASS, setup +0.432, hold +0.043
``make port-budget``, each build                        0:22  figures as above
``make flat-timing``, build 3                           0:16  PASS at both corners
top sign-off, ``--only slack,electrical``, build 3      2:01  PASS, setup +0.214, hold +0.081
======================================================  ====  ==================================================

Times are minutes and seconds at four threads, and slack is in ns. A
partition rebuild is ``make THREADS=4 partition-final partition-routed
partition-abstract`` and a top rebuild ``make THREADS=4 top-final
top-routed``. Every sign-off run covers both modes at three corners, and
each timing run passed all eight of its checks (parasitics, corners,
electrical, slack, clocks, exceptions, constrained, sdc). The result lines
of the three timing runs::

    figures: period_ns=6.451 setup_slack_ns=0.55002 hold_slack_ns=0.058873 timed_endpoints=24289 exceptions=4 excepted_endpoints=228 max_delays_ns=14
    figures: period_ns=6.451 setup_slack_ns=0.28773 hold_slack_ns=0.044825 timed_endpoints=24289 exceptions=4 excepted_endpoints=228 max_delays_ns=14
    figures: period_ns=6.451 setup_slack_ns=0.43212 hold_slack_ns=0.043119 timed_endpoints=24289 exceptions=4 excepted_endpoints=228 max_delays_ns=14

Both levels built again from commit ``496f9c7``, whose constraints differ
from those of ``1267ed7`` in two comments only, gave the same DEF at both
levels in 5:18. A build therefore moves only where its inputs change.

The partition's worst setup path in builds 2 and 3 lies inside the
partition (``plane[0]`` to a lane's ``delta0[10]``, then a lane's
``update[2]`` to an accumulator port), not at a port. Synthesis and the
tree read the constraints, so each build places and repairs the whole
partition afresh. The worst output path in sign-off moved from
``drain_data[57]`` (+0.759 ns) to ``scan_out[2]`` (+0.530 ns) in build 2
and ``drain_data[8]`` (+0.465 ns) in build 3.

Flat timing on build 3::

    flat timing slow: PASS, 1000 data pins and 4 clock pins compared, 8 without a path, 0 over 150 ps, worst data difference +0.073 ns at u_partition_sw/drain_data[35], worst clock difference 0.083 ns, flat setup WNS 0.371 ns, hold WNS 0.198 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference -0.054 ns at u_partition_sw/drain_valid, worst clock difference 0.041 ns, flat setup WNS 2.007 ns, hold WNS 0.042 ns

What failed or went unchecked
-----------------------------

* ``drain_valid`` leaves the whole path from the partition's register to the
  top's only 0.33 to 0.81 ns over the three builds, less than its top share
  moved between builds. On build 3 it keeps 0.383 ns at the top and 0.409 ns
  in the partition, but no budget keeps 0.15 ns on both sides of every
  build.
* ``scan_in`` in functional use keeps 0.149 ns at the top on build 3, just
  under the 0.15 ns that the specification asks of each side.
* The hold margins on each side are small: 0.062 ns at the top for
  ``geo_*`` and 0.036 ns in the partition for ``fp_*`` at the fast corner.
  The minimum budgets stay at 0.0 ns.
* No whole sign-off run was made on builds 2 or 3. The top's sign-off ran
  only its slack and electrical checks on build 3 (setup +0.214 ns and hold
  +0.081 ns on the views, against +0.245 and +0.099 ns on build 1's whole
  run). The README's figures, the route and sign-off records and the
  figures record are of build 1.
* The measurement reads the flow's extraction, which counts the metal fill,
  where sign-off's leaves it out.
* An output's top share counts from the reference register's early clock,
  as the partition's own check does, but leaves out the reconvergence
  credit between the partition's launch clock and that register (0.07 ns
  on ``ctl_taken`` in the partition).
* The partition session times each input with the constraints' driving
  cell, and the top share ends at the pin, so a driver's delay (about
  0.01 ns) counts on both sides.
* ``scan_en`` and ``test_mode`` are held by case analysis and have no timed
  path, so no share was measured for them.

Release layouts (commit d0b4195)
--------------------------------

``make port-budget`` on the release layouts (run record "Release 1.0"),
whose partition was built again with metal fill to its outline, the derived
ECO margins and the frozen outline:

==================  ======  ============  =============  ==========  ===========
group               mode    budget (ns)   top share,     top margin  partition
                                          slow (ns)      (ns)        margin (ns)
==================  ======  ============  =============  ==========  ===========
``fp_*`` in         func    4.0           2.477          1.523       0.359
``geo_*`` in        func    4.0           4.173          -0.173      0.784
``ctl_*`` in        func    4.0           2.963          1.037       0.891
``ctl_*`` out       func    4.8           4.537          0.263       0.526
``drain_*`` in      func    4.0           1.587          2.413       1.110
``drain_*`` out     func    4.3, 5.2      4.571          0.629       0.349
``scan_in``         func    5.0           4.709          0.291       0.396
``scan_out``        func    4.7           4.516          0.184       0.480
``scan_in``         shift   13.0          11.809         1.191       large
``scan_out``        shift   13.0          11.616         1.384       large
==================  ======  ============  =============  ==========  ===========

The geometry bus broke its budget at the top: 4.173 ns at ``geo_shift_v``
of a south partition against 4.0 ns, where build 3 had taken 3.507 ns. The
whole path still meets timing, because the partition uses 1.667 ns of its
2.451 ns, and flat timing passes at both corners. It is the largest move of
a top share seen so far (0.67 ns), and it confirms that a budget taken from
earlier builds does not bind the top, whose flow reads the partition's views
and not the budgets. Every other group keeps at least 0.15 ns on each side.
The budget was not moved on this layout; it stays open in the README.

Column floorplan (commit ``bbb78b7``)
-------------------------------------

``make port-budget`` on the layouts of the column floorplan (run record
*nokomis_fbp: global-route overflow beside the geometry SRAMs*), on the
release's partition. The first layout of the column (commit ``e5ecc11``)
is given beside it:

==================  ======  ============  =================  ==========  ===========
group               mode    budget (ns)   top share, slow    top margin  partition
                                          (ns), ``e5ecc11``  (ns)        margin (ns)
                                          / ``bbb78b7``
==================  ======  ============  =================  ==========  ===========
``fp_*`` in         func    4.0           2.456 / 2.033      1.967       0.359
``geo_*`` in        func    4.0           4.006 / 3.306      0.694       0.784
``ctl_*`` in        func    4.0           2.101 / 1.850      2.150       0.891
``ctl_*`` out       func    4.8           4.662 / 4.284      0.516       0.526
``drain_*`` in      func    4.0           1.254 / 1.218      2.782       1.110
``drain_*`` out     func    4.3, 5.2      4.451 / 4.565      0.635       0.349
``scan_in``         func    5.0           4.685 / 4.733      0.267       0.396
``scan_out``        func    4.7           4.523 / 4.362      0.338       0.480
==================  ======  ============  =================  ==========  ===========

On the first layout of the column the geometry bus was 6 ps over its
budget, at ``geo_scale[9]`` of the south-east partition, and ``ctl_busy``
kept 0.138 ns (design review, findings C1 and C2). A band of the port
registers across the middle of the spine gave every group at least
0.206 ns, but brought back global-route overflow, and was left out. On the
released layout every group keeps at least 0.267 ns at the top and 0.349 ns
in the partition. No change was aimed at these paths: the south SRAM's
offset and the repair left to the routed ECO moved them. The top's flow
still does not see the budgets, so a later build can lose these margins.
Flat timing passes at both corners on the released layout (worst data pin
105 ps slow at ``u_partition_se/drain_valid``, 39 ps fast).

Budget views in the top's flow (commit ``dfa905d``)
---------------------------------------------------

Up to release 1.1 the top's flow timed the partition by its own views, so
no repair saw the budgets, and the top's share of a group moved between
builds with no change aimed at it. The geometry bus took 4.173, 4.006 and
3.306 ns of its 4.0 ns in the last three builds. The flow now reads budget
views instead (specification, section Port budgets), and holds the top's
share of each group 0.35 ns inside its budget in setup and 0.09 ns in hold.
Only the top was built again, from the floorplan to the routed reports, on
release 1.1's partition.

The margins come from ``scripts/extraction_gap.py`` on release 1.1's top,
timed with the budget views, first with the flow's extraction and then with
sign-off's, at the 708 partition input pins that are endpoints::

    extraction_gap: setup at sign-off's 100 worst endpoints: flow reads +0.190 ns on average, +0.340 at most, -0.024 at least
    extraction_gap: hold at sign-off's 100 worst endpoints: flow reads +0.043 ns on average, +0.087 at most, +0.034 at least

The gap at these pins is larger in setup than the 0.30 ns of the ECO's
margin, so the views take in the remaining 0.05 ns.

``make port-budget`` itself changed with this build. Its flat session now
reads the top's constraints as a model session with the partition's view
resolves them, as flat timing does. Before, the mean clock arrival in the
flat netlist counted the partitions' registers and came 0.26 ns later than
the top's own, so the top's scan ports counted from other registers than in
sign-off. On release 1.1's layouts this moves ``scan_in`` from 4.733 to
4.501 ns and ``scan_out`` from 4.362 to 4.572 ns, and leaves every other
group as it was. Both columns below are measured the new way.

Worst top share of each group in functional mode, slow corner for setup and
fast corner for hold, with the top's margins, in ns. The partition's
margins are those of its own timing and are the same on both layouts:

==================  ==========  ==============  ==============  ===============  ================
group               budget      release 1.1     budget views    top margin,      partition margin
                    max / min   top share       top share       budget views     setup / hold
                                slow / fast     slow / fast     setup / hold
==================  ==========  ==============  ==============  ===============  ================
``fp_*`` in         4.0 / 0.0   2.033 / 0.100   2.026 / 0.254   1.974 / 0.254    0.359 / 0.130
``geo_*`` in        4.0 / 0.0   3.306 / 0.039   3.046 / 0.151   0.954 / 0.151    0.784 / 0.148
``ctl_*`` in        4.0 / 0.0   1.850 / 0.064   1.785 / 0.236   2.215 / 0.236    0.891 / 0.159
``drain_*`` in      4.0 / 0.0   1.218 / 0.097   0.989 / 0.178   3.011 / 0.178    1.110 / 0.195
``ctl_*`` out       4.8 / 0.0   4.284 / 0.335   3.586 / 0.229   1.214 / 0.229    0.526 / 0.180
``drain_*`` out     4.3, 5.2    4.565 / 0.451   3.964 / 0.323   1.236 / 0.323    0.349 / 0.153
``scan_in``         5.0 / 0.0   4.501 / 0.203   4.190 / 0.297   0.810 / 0.297    0.396 / 0.070
``scan_out``        4.7 / 0.0   4.572 / 0.519   4.225 / 0.361   0.475 / 0.361    0.480 / 0.204
``scan_in`` shift   13.0 / 0.0  11.601 / 0.203  11.290 / 0.297  1.710 / 0.297    25.945 / 0.070
``scan_out`` shift  13.0 / 0.0  11.672 / 0.519  11.325 / 0.361  1.675 / 0.361    25.729 / 0.204
``rst_n``           4.0 inside  2.008 / --      1.790 / --      4.238 / --       3.242 / --
==================  ==========  ==============  ==============  ===============  ================

Every group now keeps at least 0.475 ns of setup and 0.151 ns of hold at
the top, against 0.128 and 0.039 ns on release 1.1, and the step passes::

    port budget: 11 groups, 0 over budget, 0 of them listed, 0 failures
    port budget: PASS

The flow's own figures, with the partition's own views in the routed
reports and sign-off:

=================================  ================  ================
figure                             release 1.1       budget views
=================================  ================  ================
global route overflow (tracks)     0                 0
hold cells at the tree's repair    164               172
hold buffers in the ECO            111               5
ECO, setup / hold WNS (flow)       +0.403 / +0.090   +0.203 / +0.090
routed, setup WNS slow             +0.375            +0.432
routed, hold WNS slow / fast       +0.231 / +0.090   +0.251 / +0.088
routed, TNS setup / hold           0 / 0             0 / 0
design area (um2)                  6,269,591         6,273,628
sign-off setup / hold              +0.121 / +0.040   +0.328 / +0.054
=================================  ================  ================

The ECO's worst setup slack on the budget views (+0.203 ns) is a scan link
from ``u_partition_ne/scan_out[2]`` through ten ``sg13g2_inv_16`` to the
top's ``scan_out[6]`` port, which the repair could not bring to its 0.30 ns
margin. The budget view lets that pin change at the whole of the partition's
share (1.80 ns after the reference), where the partition's own path takes
0.53 ns less, and flat timing gives the group 0.475 ns of top margin.

A first build, with views that kept no margin of their own, also routed
without overflow, with routed setup +0.380 ns and hold +0.097 ns at the fast
corner. Its shares were taken with the old flat session and are left out.

Runs
~~~~

=================================================  ====  ============================================
run                                                time  result
=================================================  ====  ============================================
budget views, both corners                         0:05  249 pins in each view
``make top-final`` from the floorplan              2:12  ECO setup +0.203 ns, hold +0.090 ns
``make top-routed``                                0:13  setup +0.432 ns, hold +0.088 ns (fast)
``make port-budget``                               0:24  PASS, every group within its budget
``make port-budget-cases``                         0:01  the good tables pass, three bad inputs fail
``make flat-timing``                               0:17  PASS at both corners
top sign-off, ``--only slack,electrical``          1:35  PASS, setup +0.328 ns, hold +0.054 ns
``make top-equivalence``                           0:10  EQUIVALENT
CI's new step, ``top-routed port-budget``          0:32  PASS
=================================================  ====  ============================================

Times are minutes and seconds at four threads on a shared machine. CI's
``ci-port-budget`` step starts once the top is built and the partition's
routed reports are written, and runs beside the top's equivalence, layout
and early steps, so it adds at most its own 32 s to CI, and the budget
views add about 5 s to the top's flow step. ``ci-port-budget-cases`` takes
a second.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No whole CI run and no whole sign-off run were made on this build. The
  top's sign-off ran its slack and electrical checks only.
* The placed DEF and its reports (``make top-place``, ``top-early``, the
  floorplan check) were not written again for this build.
* The views carry the functional budgets only, since the flow runs the
  functional constraints. The shift budgets are 13.0 ns of a 40 ns period
  and are checked by ``make port-budget`` alone.
* The views count each budget from the clock at the partition's pin, late
  at launch and early at capture, so the flow reads a top share worse than
  flat timing does by the top tree's spread. On release 1.1 this was up to
  0.13 ns (``ctl_busy``). A path between two partitions counts both budgets.
* An output pin's slope in the views is the partition's own, and flat
  timing reads a slower one at ``drain_valid`` (0.78 ns in the top's first
  gate there, against 0.55 ns on the view), so the flow reads that pin's
  top share up to 0.1 ns better than flat timing. It keeps 1.236 ns.
* The ECO leaves one slope miss at a budget view's pin
  (``u_partition_nw/drain_data[32]``, 1.19 ns against 1.00 ns), where
  release 1.1 left one at ``wire15592/A``. Sign-off's electrical check, on
  the partition's own views, passes.

Release 1.2 layouts (commit ``870fbc7``)
-----------------------------------------

The second build with the budget views is the top of release 1.2, with the
new power grid and the SRAM read data nets kept from repair, on the same
partition (run record *Top power grid*). ``make port-budget`` on its routed
layout, functional mode, in ns:

==================  ==========  ==============  ==============  ===============  ================
group               budget      first build     this build      top margin       partition margin
                    max / min   top share       top share       setup / hold     setup / hold
                                slow / fast     slow / fast
==================  ==========  ==============  ==============  ===============  ================
``fp_*`` in         4.0 / 0.0   2.026 / 0.254   2.282 / 0.271   1.718 / 0.271    0.359 / 0.130
``geo_*`` in        4.0 / 0.0   3.046 / 0.151   2.996 / 0.164   1.004 / 0.164    0.784 / 0.148
``ctl_*`` in        4.0 / 0.0   1.785 / 0.236   2.132 / 0.185   1.868 / 0.185    0.891 / 0.159
``drain_*`` in      4.0 / 0.0   0.989 / 0.178   1.452 / 0.239   2.548 / 0.239    1.110 / 0.195
``ctl_*`` out       4.8 / 0.0   3.586 / 0.229   4.013 / 0.275   0.787 / 0.275    0.526 / 0.180
``drain_*`` out     4.3, 5.2    3.964 / 0.323   4.142 / 0.346   1.058 / 0.346    0.349 / 0.153
``scan_in``         5.0 / 0.0   4.190 / 0.297   4.517 / 0.229   0.483 / 0.229    0.396 / 0.070
``scan_out``        4.7 / 0.0   4.225 / 0.361   4.234 / 0.392   0.466 / 0.392    0.480 / 0.204
``scan_in`` shift   13.0 / 0.0  11.290 / 0.297  11.617 / 0.229  1.383 / 0.229    25.945 / 0.070
``scan_out`` shift  13.0 / 0.0  11.325 / 0.361  11.334 / 0.392  1.666 / 0.392    25.729 / 0.204
``rst_n``           4.0 inside  1.790 / --      2.923 / --      3.110 / --       3.242 / --
==================  ==========  ==============  ==============  ===============  ================

Between the two builds the top's shares moved by up to 0.46 ns
(``drain_*`` inputs), as before, but every group kept at least 0.466 ns of
setup and 0.151 ns of hold at the top in both, against the 0.35 and
0.09 ns that the flow holds. ``make port-budget`` passes as a step of
``make signoff``::

    port budget: 11 groups, 0 over budget, 0 of them listed, 0 failures
    port budget: PASS
