bp_partition: first synthesis
=============================

The partition was synthesized from the RTL of commit ``4736dde`` at the slow
corner (1.08 V, 125 C) against ``constraints/bp_partition.sdc`` in func mode,
with clk at 6.451 ns, once at each accepted value of ``LANES``. You repeat a
run with ``make partition-synth`` (the RTL's own ``LANES``) or, for the other
value, ``make partition-place LANES=2 PARTITION_BUILD=build/bp_partition/lanes2``.
Every register of the source is kept under its name and polarity, which
costs about 5% of cells. Scan flops are not yet in, so the flop area is that
of the plain flops.

Results
-------

==========================  ================  ================
figure                      ``LANES = 4``     ``LANES = 2``
==========================  ================  ================
cells                       31,146            22,307
cells less buffers, ties    30,870            21,891
registers                   6,325             5,766
standard-cell area          546,766 um2       441,128 um2
SRAM area (6 macros)        571,428 um2       571,428 um2
core at 62% utilization     1548.96 x 948.78  1369.44 x 948.78
die                         1569.12 x 963.90  1389.60 x 963.90
die area                    1.512 mm2         1.339 mm2
estimated WNS (ideal)       -0.770 ns         -0.553 ns
==========================  ================  ================

The core height is fixed by the macro column (six SRAMs, three 50 um bands
and two back-to-back gaps, snapped to rows). The width follows from the
standard-cell area at 62% of the core less macros, east halos and gaps
(16,052 um2). The estimated WNS is the synthesis estimate with ideal clocks
and wires by fanout, before any repair. Synthesis itself reports the clock met
with about 0.1 ns to spare once buffering is counted.

Choice of LANES
---------------

A partition is estimated at 26,000 cells, and ``LANES`` takes the accepted
value nearest that figure. ``LANES = 2`` is nearer, at 4,109 cells below
against 4,870 above without buffers and ties (3,693 against 5,146 with them).
Its outline (1.34 mm2) also matches the 1.35 mm2 estimated for a partition,
while ``LANES = 4`` gives 1.51 mm2. Four partitions of that size, a spine
about 460 um wide and the channels come to about 7.3 mm2, above the 7 mm2
that the outline may take, so ``LANES = 4`` breaks the die limit unless the
spine shrinks. Note that ``LANES = 2`` halves the throughput to 8 updates per
cycle.

On an earlier RTL (commit ``3f94fc6``) the two values were almost level:
30,682 against 21,842 cells, and 30,414 against 21,501 without buffers and
ties, where ``LANES = 4`` was the nearer by 85 cells. The count therefore
moves with the RTL by more than the margin between the two values.

What was not checked
--------------------

Synthesis reports one register, ``u_projection_window.head[0]``, that resets
to 1 and is stored inverted, since the library's only flop with a set pin is
a scan flop. The equivalence check therefore runs with its control rule off
(see the placement record). The sign-off size check passes on the
``LANES = 4`` netlist, which it counts as 31,140 cells against the planned
52,000 of the partition's limits.
