Flat timing across both levels
==============================

The top is timed with each of its four ``bp_partition`` instances as the
partition's own routed netlist and wires, and again with the partition's
timing view in their place, as the top's flow times it. The requirements
hand the top a view whose timing matches the flat timing within 150 ps at
every partition clock and data pin, so each boundary pin is compared between
the two. You run it with::

    make flat-timing
    make flat-timing-cases

``make flat-timing`` writes ``build/flat/slow.rpt``, ``build/flat/fast.rpt``
and ``build/flat/summary.txt`` in about half a minute, and fails if any pin
differs by more than 150 ps. Each corner has a session of its own for each
view, slow first. The flat session reads the top's routed netlist and SPEF,
the partition's routed netlist as a module, and the partition's SPEF under
each instance. The model session reads the top with the partition's Liberty
view of that corner. Both read the top's constraints in functional mode with
propagated clocks.

Data pins are compared by the worst slack through the pin, setup at the slow
corner and hold at the fast one. The clock pin is compared at both ends of
the partition's internal clock tree: the view's minimum and maximum clock
tree paths, taken at the pin's slew and added to the pin's early and late
arrival, against the earliest and latest flat arrival at the partition's
registers and SRAM clock pins. Pins without a path in either view are listed
by name. A session fails on a missing input, a SPEF that annotates no driver,
a loaded driver left without parasitics, a design with no constrained path,
or a pin whose slack differs from that of the worst path through it.

Run on the release layouts (commit d0b4195)
-------------------------------------------

On the layouts of release 1.0 (run record "Release 1.0"), whose partition
was built again with the derived port budgets, ECO margins, frozen outline
and fill to the outline, both corners pass within ``make signoff``::

    flat timing slow: PASS, 1000 data pins and 4 clock pins compared, 8 without a path, 0 over 150 ps, worst data difference +0.048 ns at u_partition_nw/scan_out[0], worst clock difference 0.074 ns, flat setup WNS 0.340 ns, hold WNS 0.348 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference -0.036 ns at u_partition_nw/scan_out[0], worst clock difference 0.034 ns, flat setup WNS 2.083 ns, hold WNS 0.087 ns

The partition's timing views are its clock-latency model: each was written
in a session of its own with one corner loaded, from the routed and filled
layout of this release, and flat extracted timing across both levels
matches them within 150 ps at every partition clock and data pin at both
corners.

Run on the layouts with metal fill (flow 1b8aa1b)
-------------------------------------------------

On the layouts with metal fill at both levels (``runs/metal_fill.rst``),
whose SPEFs count the fill, both corners pass::

    flat timing slow: PASS, 1000 data pins and 4 clock pins compared, 8 without a path, 0 over 150 ps, worst data difference +0.015 ns at u_partition_ne/drain_data[1], worst clock difference 0.086 ns, flat setup WNS 0.390 ns, hold WNS 0.268 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference -0.009 ns at u_partition_ne/drain_data[1], worst clock difference 0.041 ns, flat setup WNS 1.978 ns, hold WNS 0.036 ns

Run on the layouts of flow 4c4a711 (scripts 790253d)
----------------------------------------------------

Two changes since the run below. The partition's input buffers now stand at
their pins (flow ``4c4a711``), so the view's input pins carry one buffer and
a short stub, 0.025 pF at most, where the ``fp_data`` pins had carried 0.20
to 0.35 pF of inner wire that the view lumps at the pin. And the sessions
(scripts ``790253d``) now time against one set of constraints: the model
session writes its constraints with ``write_sdc`` after reading them, the
flat session reads that file, and a second model session from it must give
the first one's table line for line, which it did at both corners. The
helper that the top's constraints use picks each port budget's reference
register near the mean clock arrival of the registers in the netlist, which
in the flat session includes the partitions' 23,000 registers (the mean of
``clk`` is 2.824 ns flat against 2.728 ns with the views); sign-off sees the
views, so the model session's reference registers are the sign-off's.

Path-delay ends that lead nowhere are now listed and left out. The top
bounds ``rst_n`` by a ``set_max_delay`` from its port, and OpenSTA also ends
that path at the reset synchronizer's bypass input, which ``test_mode``
deselects in functional use, and at the partition's antenna diode on the
pin; neither has a check, and the view, which has no inner pins, can't show
them. The recovery checks behind them are compared as before. Each report
lists the ends left out with their slack (eight at the slow corner: the
bypass input and the diode of each ``rst_n``).

Both corners pass. The worst data difference is 18 ps at the slow corner
and 14 ps at the fast one, and the view's clock tree paths hold to 46 and
83 ps of the flat sinks at the slow corner and to 24 and 40 ps at the fast
one::

    flat timing slow: PASS, 1000 data pins and 4 clock pins compared, 8 without a path, 0 over 150 ps, worst data difference +0.018 ns at u_partition_sw/drain_data[38], worst clock difference 0.083 ns, flat setup WNS 0.418 ns, hold WNS 0.232 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference -0.014 ns at u_partition_sw/drain_data[38], worst clock difference 0.040 ns, flat setup WNS 2.016 ns, hold WNS 0.052 ns

The same scripts on the layouts of ``e75e1d4`` and ``c0316d1`` (the run
below) left 4 pins over 150 ps at the slow corner: ``fp_data[1]``,
``[14]``, ``[17]`` and ``[21]`` of ``u_partition_ne`` (-0.163 to
-0.190 ns). With the written constraints alone every ``scan_in`` and
``scan_out`` pin came within the limit, and the four ``rst_n`` pins stayed
over it until the dead ends were left out. The ``fp_data`` pins came within
it only with the input buffers at the pins.

``make flat-timing-cases`` adds two bad inputs. The written constraints
with the core clock's period changed to 6.2 ns fail the line-for-line check.
And against a flat session on the extracted wires, the view as written must
hold ``u_partition_ne/rst_n`` within the limit, which needs the dead-end
rule (without it the flat ``rst_n`` ends at the bypass input, about 2.2 ns
apart), while the view with the ``rst_n`` check 0.3 ns later must fail on
that pin (-0.298 ns on all four copies), which shows that the rule leaves
the recovery check in the comparison.

Earlier run on the layouts of flow e75e1d4 and partition c0316d1
-----------------------------------------------------------------

Both levels' SPEFs now carry the technology LEF's 20 ohm a via, and the
partition's views were written from that extraction. The fast corner passes
and the slow corner fails on 40 pins. The flat design meets setup by
0.374 ns and hold by 0.194 ns at the slow corner, and hold by 0.053 ns at
the fast one::

    flat timing slow: FAIL, 1000 data pins and 4 clock pins compared, 8 without a path, 40 over 150 ps, worst data difference +2.204 ns at u_partition_ne/rst_n, worst clock difference 0.085 ns, flat setup WNS 0.374 ns, hold WNS 0.194 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference +0.133 ns at u_partition_ne/fp_data[17], worst clock difference 0.043 ns, flat setup WNS 1.967 ns, hold WNS 0.053 ns

=====================================  ===============  ==============================
pins (slow corner, setup)              difference       view against flat
=====================================  ===============  ==============================
``rst_n``, all four partitions         +2.19 to +2.20   bounded differently, as below
``scan_in[0:3]``, all four             +0.17            optimistic
``scan_out[0:3]``, all four            -0.16 to -0.24   pessimistic
``fp_data[1]``, ``[14]``, ``[17]``,    -0.16 to -0.19   pessimistic
``[21]`` of ``u_partition_ne``
=====================================  ===============  ==============================

The report also shows that the mean register clock arrival of ``clk``, from
which the top's port budgets count, is 2.765 ns in the flat session and
2.602 ns in the model session, since the flat session counts the
partitions' registers too. Every ``scan_in`` and ``scan_out`` path starts
or ends at a top port, so those pins move by about that 0.163 ns between
the sessions before any error of the view; once that is taken off, they
differ by 0.01 ns (``scan_in``) and 0.01 to 0.08 ns (``scan_out``). The
comparison does not take it off, and the pins stay open as they are
measured. The four ``fp_data`` pins of the north-east partition, the
farthest from the stream input, arrive with 0.52 to 0.57 ns transitions
through chains of small repair inverters; the view's setup there is 0.16 to
0.19 ns pessimistic against the flat timing, and the cause inside the view's
tables was not looked into.

Run on the layouts of commit b100f9a (RTL aaf1da0)
------------------------------------------------------

Commit ``b100f9a`` widened the gap between the top's geometry SRAMs, and the
top's placement and scan wiring moved with it. On that top, with the same
partition, the fast corner passes again and the slow corner fails on 36
pins. The flat design meets setup by 0.370 ns and hold by 0.192 ns at the
slow corner::

    flat timing slow: FAIL, 1000 data pins and 4 clock pins compared, 8 without a path, 36 over 150 ps, worst data difference +2.112 ns at u_partition_nw/rst_n, worst clock difference 0.081 ns, flat setup WNS 0.370 ns, hold WNS 0.192 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference +0.100 ns at u_partition_ne/scan_out[1], worst clock difference 0.038 ns, flat setup WNS 2.117 ns, hold WNS 0.104 ns

=====================================  ===============  ==============================
pins (slow corner, setup)              difference       view against flat
=====================================  ===============  ==============================
``rst_n``, all four partitions         +2.06 to +2.11   bounded differently, as below
``scan_in[0:3]``, all four             +0.18            optimistic
``scan_out[0:3]``, all four            -0.16 to -0.25   pessimistic
=====================================  ===============  ==============================

The comparison runs in functional mode at 6.451 ns, while the scan pins
shift at 40 ns. The view's 0.18 ns of optimism at ``scan_in`` is still a
miss of this comparison, and stays open with the others; its cause was not
looked into.

Run on the ECO layouts (flow 25b73b9, RTL aaf1da0)
--------------------------------------------------

Both levels were rebuilt with the timing ECO and timed flat again. The fast
corner passes at every pin. The slow corner fails on 9 of 1,000 data pins,
against 15 on the layouts of RTL 997513a. The flat design meets setup by
0.346 ns and hold by 0.244 ns at the slow corner, and by 2.098 ns and
0.094 ns at the fast corner::

    flat timing slow: FAIL, 1000 data pins and 4 clock pins compared, 8 without a path, 9 over 150 ps, worst data difference +2.086 ns at u_partition_nw/rst_n, worst clock difference 0.081 ns, flat setup WNS 0.346 ns, hold WNS 0.244 ns
    flat timing fast: PASS, 996 data pins and 4 clock pins compared, 12 without a path, 0 over 150 ps, worst data difference +0.140 ns at u_partition_se/fp_data[14], worst clock difference 0.038 ns, flat setup WNS 2.098 ns, hold WNS 0.094 ns

===============================  ==========  ==========  ===========
pin (slow corner, setup)         flat        view        difference
===============================  ==========  ==========  ===========
``rst_n``, all four partitions   3.10-3.83   5.19-5.92   +2.06-2.09
``u_partition_se/scan_out[0:3]`` 0.94-1.10   0.75-0.91   -0.19
``u_partition_se/fp_data[14]``   2.650       2.462       -0.188
===============================  ==========  ==========  ===========

The ``rst_n`` pins differ because the two sessions bound different paths.
Flat, the worst path runs from the port to the partition's reset
synchronizer bypass under the top's bound of the reset. With the view, it
ends at the partition pin under the bound that the partition's own
constraints give the port. The comparison of this pin therefore says nothing
about the view's accuracy; the view's figure is the more pessimistic. The
other five pins are all on the south-east copy and differ by 38 to 41 ps
more than the limit. At each of them the view reads the smaller slack, so
the top timed on the view is pessimistic there, not optimistic. Their cause
was not looked into further, and they stay open.

Earlier run
-----------

Run
---

=====================  ==================================================
top layout             RTL 997513a, flow 5d2f3a2, routed on the views below
partition layout       RTL 8dcc02f, flow 5d2f3a2, routed with no violation
partition wires        extracted, ``build/bp_partition/routed``
partition views        ``make partition-abstract`` on that routed layout
top wires              extracted, ``build/nokomis_fbp/routed``
mode                   func
threads                4
=====================  ==================================================

The top's netlist is written again from its routed database, because the
flow's final netlist leaves out the antenna diodes (1,065 in the current top) that the top's
SPEF names, whose nodes were otherwise dropped as the SPEF was read.

Results
-------

The earlier layouts are the top of RTL 8dcc02f (flow 630d4f7) on the
partition with the router's shorts. Extraction refused that partition, so
its wires there were the global route estimates that its views were also
written from (``FLAT_PARTITION_WIRES=estimated``).

==================================  ==============  ==============  ==============  ==============
figure                              slow, earlier   slow, current   fast, earlier   fast, current
==================================  ==============  ==============  ==============  ==============
flat setup WNS                      -0.146 ns       +0.019 ns       +2.156 ns       +2.169 ns
flat setup TNS                      -0.200 ns       0.0 ns          0.0 ns          0.0 ns
flat hold WNS                       +0.262 ns       +0.324 ns       +0.083 ns       +0.100 ns
setup WNS with the views            -0.146 ns       +0.376 ns       +2.139 ns       +2.084 ns
data pins compared                  1,000           1,000           996             996
data pins without a path            8               8               12              12
clock pins compared                 4               4               4               4
worst data difference               +2.114 ns       +2.088 ns       +0.137 ns       +0.142 ns
worst clock difference              0.075 ns        0.074 ns        0.035 ns        0.032 ns
pins over 150 ps                    11              15              0               0
result                              FAIL            FAIL            PASS            PASS
==================================  ==============  ==============  ==============  ==============

The flat setup WNS of +0.019 ns lies inside ``u_partition_sw``, on the
partition's own path from ``u_partition_control.stage_first[6]``, which the
view hides. It equals the partition's own slack. The pins without a path are
``scan_en`` and ``test_mode`` of each instance, held by case analysis, and at
the fast corner also ``rst_n``, whose hold check is false.

The view's clock tree paths hold to 25 ps at the first sink and 74 ps at the
last at the slow corner::

    pin                       flat min model min    diff  flat max model max    diff  registers  SRAM pins
    u_partition_ne/clk           1.673     1.698   0.025     2.901     2.827  -0.074       5773         10

Pins over 150 ps
----------------

Fifteen pins fail at the slow corner, in three groups:

=================================  ==============  ==============  ==================  =======================
pins                               flat slack      view's slack    view minus flat     cause
=================================  ==============  ==============  ==================  =======================
``rst_n`` of all four              3.49 to 4.04    5.58 to 6.09    +2.05 to +2.09      top's reset bound
``scan_out`` (4 se, 3 sw)          0.81 to 1.58    0.60 to 1.43    -0.15 to -0.21      port budget reference
``fp_data`` (19, 31 ne, 20 se sw)  1.36 to 2.65    1.19 to 2.47    -0.17 to -0.18      lumped pin load
=================================  ==============  ==============  ==================  =======================

Slack and differences are in ns.

The top bounds ``rst_n`` by a ``set_max_delay`` of one core period from its
port, with no endpoint named. In the flat view that bound reaches through the
partition's ``rst_n`` to the bypass input of its reset synchronizer, where
the path ends, because ``test_mode`` holds the multiplexer's select in
functional use::

    u_partition_ne/u_reset_sync.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.537    2.960    5.577 (MET)
    u_partition_ne/u_reset_sync.u_bypass/A1 (sg13g2_mux2_2)                     6.451    2.960    3.491 (MET)

The view carries the recovery check only, with 5.578 ns, so the model agrees
with the flat recovery check to 1 ps. Both meet. The difference goes away once
the top's reset bound names its own endpoints, or once the comparison is made
by check type rather than by the worst path through the pin. Neither has
been done.

The port budgets count from the register nearest the mean clock arrival. The
flat view counts the partitions' registers into that mean, which puts it at
2.617 ns against 2.479 ns for the top's own registers, and picks a register
in ``u_partition_se``. Paths to the top's scan outputs then gain the shift of
0.138 ns and, for the south partitions, which share the reference register's
half of the tree, a larger reconvergence credit (0.172 against 0.091 ns on
``u_partition_se/scan_out[1]``).
The view's slack is the lower one here, so the view is pessimistic. Sign-off
times the partitions by their view and takes the top's own mean.

On the footprint data, which the top broadcasts to all four partitions over
long buffered wires, the view is pessimistic by up to 0.18 ns at the slow
corner and optimistic by up to 0.14 ns for hold at the fast one. On the
earlier layouts each top buffer on such a path was 0.04 to 0.08 ns slower in
the model session, with the same slew and load, because the view lumps each
input's inner wire into one pin capacitance where the flat view sees the
partition's own wire.

What failed or went unchecked
-----------------------------

* Flat timing does not close at the slow corner: 15 pins differ from the view
  by more than 150 ps, for the three reasons above. The fast corner passes.
* On the earlier layouts, the partition's routed SPEF was from an older
  layout. The flat session stopped on it with ``23905 drivers have parasitics
  on part of their net only``, and that run was repeated on estimates.
* The flat view reads the top's constraints only. The partition's own
  exceptions (its reset bound and false hold) are absent there, so its inner
  reset paths are timed by the top's.
* Only functional mode is compared, setup only at the slow corner and hold
  only at the fast one. Shift mode is not run.
* The clock comparison looks up the view's tables for a rising clock by
  linear interpolation in slew, and handles one clock pin a partition.
* Every bad input failed with its own message: a view with the setup of
  ``ctl_first`` 0.3 ns later (each instance's ``ctl_first`` then 0.36 ns off), a
  missing top SPEF, a partition SPEF whose names are all changed, one with
  half its nets, and constraints under which no path is constrained. The
  cases take the partition's global route estimates, so that they run on any
  routed layout.
* The flow's copy of the 1P SRAM's slow view gives ``A_DOUT`` a capacitance
  limit of ``"6.4e-14"`` in a library whose unit is the picofarad, where the
  kit's own view gives 0.064 pF. The flat sessions read the kit's view. The
  two time alike, but the flow's copy may be the reason why the top's SRAM
  read data pins break their capacitance limit. This was not checked further.
