Metal fill and the density rules
================================

Until flow commit ``4c4a711`` neither level drew metal fill, and sign-off
left the kit's density rules out (``note: density was not checked``). The
kit's density deck asks each of Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2 for a global density over the die (35% for Activ
and Metal1 to Metal5, 15% for GatPoly, 25% for the top metals) and for a
coverage of at least 25% in every 800 x 800 um window.

What was changed (flow commit 1b8aa1b)
--------------------------------------

The finishing step of the ECO variant at both levels now runs OpenROAD's
``density_fill`` with the project's own rules, ``flow/bp_partition/fill.json``
and ``flow/nokomis_fbp/fill.json``:

* Metal1 to Metal5: rectangles of 5 x 2, 3 x 1.5, 5 x 1, 3 x 1, 2 x 1 and
  1 x 1 um, the long side along the layer's direction, tried in that order,
  0.42 um from other fill and from drawn metal of the layer: the kit's
  Metal(n):filler rules allow widths of 1 to 5 um and ask 0.42 um for both
  spaces. Fill keeps 1 um from the block's outline, so that wires of the top
  along a partition's edge keep their distance from the partition's fill.
* TopMetal1 (both levels) and TopMetal2 (top only): 10 x 5 and 5 x 5 um,
  3 um from other fill and from drawn metal of the layer, and 3 um from the
  outline.

The fill goes into the database, so that the DEF, the flow's extraction and
the GDS all carry it. The partition's abstract blocks Metal1 to TopMetal1
over each instance, so the top fills only its spine, channels and edges on
those layers, and each partition carries its own fill. The top's TopMetal2
supply straps, 6 um wide at a 15.12 um pitch, leave room for fill only
along the die's north edge (260 shapes); the straps alone cover 39.7%.

No activ or poly fill is drawn: sign-off takes no device layer over a cell in
the GDS, and both levels meet the Activ and GatPoly rules without it.

Sign-off runs the density deck at the top (``[decks] density = true`` in
``signoff/nokomis_fbp.toml``), whose GDS holds the four partitions' GDS and
fill. The partition's own run leaves the density rules out: they are rules
of a die, and the partition alone has no TopMetal2, which is the top's. Its
main and extra rules check the widths and spaces of its fill, and passed.

Densities
---------

``scripts/layer_density.py`` prints each layer's share of the top cell's
bounding box (drawn and filler shapes merged). It judges nothing; the
figures below are from it, run on the GDS named; for the die's Metal2 the
density deck reports the same 33.37%. The top's metal densities before fill
were not measured.

==========  ======================  ======================  ======================
layer       partition, no fill      partition, filled       top (die), filled
            (flow 4c4a711)          (flow 1b8aa1b)          (flow 1b8aa1b)
==========  ======================  ======================  ======================
Activ       38.37%                  38.37%                  37.01%
GatPoly     17.88%                  17.88%                  18.03%
Metal1      36.20%                  39.71%                  40.64%
Metal2      23.14%                  32.87%                  33.37%
Metal3      27.13%                  35.34%                  35.07%
Metal4      26.59%                  40.68%                  40.75%
Metal5      20.68%                  49.80%                  48.49%
TopMetal1   12.24%                  41.92%                  39.59%
TopMetal2   0.00%                   0.00%                   39.72%
==========  ======================  ======================  ======================

Before fill the top's Activ read 37.05% and GatPoly 18.00%.

The miss: global Metal2 density
-------------------------------

The top's density deck reports one rule broken, M2.j::

    ratio_percent     : 33.367
    limit_percent     : 35.000 (min)
    gap_percent       : 1.633 (below limit)
    area_gap_um2      : 112461.067

Metal3 passes by 0.07 points. The partitions, 78% of the die, reach
32.87% with their fill, and the top's spine, channels and edges do not make
up the rest. In the standard-cell areas Metal2 carries the vertical wiring
and the cells' pin access, and most of the gaps that it leaves are narrower
than a 1 um fill shape with 0.42 um on each side (1.84 um); a picture of the
spine's Metal2 showed the unfilled gaps to be of that kind. A trial that
filled in seven passes of one size each, holding each pass's fill as metal
for the next so that each pass started its own grid in the gaps left, drew
9.80% of the partition in Metal2 fill against 9.73% from the single run,
and was not kept.

The row ``nokomis_fbp:drc:rule/M2.j`` in ``signoff/pending`` lists the miss.
The rule is global: the die that integrates this block judges it over its
whole area.

Timing with fill
----------------

The flow's extraction counts the fill. On the partition, whose layout is the
same cell for cell, the routed report went from setup +0.575 to +0.543 ns
(slow) and hold +0.026 to +0.027 ns (fast); the clock's insertion delay in
the project's figures went from 1.761 to 1.825 ns at the slow corner. The
top was placed and routed again on the partition's new views (row
``nokomis_fbp_fill`` in ``runs/runs.csv``).

Sign-off's extraction does not count the fill: the partition's sign-off
figures are equal, to the picosecond, with and without it (setup
+0.550 ns, hold +0.059 ns, clock latency 1.642 ns). Sign-off's slack
therefore leaves out the fill's coupling; the flow's extracted report
includes it, and passes at both levels.

Runs
----

* ``make partition-final partition-routed partition-abstract`` and
  ``make top-routed`` at four threads on flow ``1b8aa1b``.
* ``signoff run signoff/bp_partition.toml -j 4 --record``: SIGNOFF PASS
  (``runs/bp_partition_signoff.rst``).
* ``signoff run signoff/nokomis_fbp.toml -j 8 --record`` with the density
  deck (``runs/nokomis_fbp_signoff.rst``).

Global Metal2 on the die (flow commits 8dfc17d and defd57c)
-----------------------------------------------------------

``scripts/density_regions.py`` (``make density-regions``) splits the die into
the regions of the floorplan, taken from the routed DEFs of both levels:
the partition's SRAMs, the placement blockages beside them (halos and
back-to-back gaps), the soft blockage of the projection band, the ring
between the partition's outline and its rows, the rest of its core
(standard cells), and at the top the geometry SRAMs, the gap and end
blockages around them, the channels, the spine and the ring between the
die's edge and the rows. The four partitions are measured once in their
own cell. For each region it gives drawn Metal2 (datatype 0), fill
(datatype 22), both merged, and the room left, which is the area that
1 x 1 um fill shapes could still take at the 0.42 um filler spaces. It
judges nothing. On the layout of flow commit 1b8aa1b:

=================================  =========  =======  ======  ======  ======  ======
region                             area um2   drawn    fill    total   of die  room
=================================  =========  =======  ======  ======  ======  ======
partition standard cells (x4)      2,751,531  12.09%   16.06%  28.15%  11.25%  0.67%
partition SRAMs (x4)               2,285,710  39.25%   0.00%   39.25%  13.03%  1.90%
partition SRAM halos, gaps (x4)       49,999   4.62%   42.26%  46.89%   0.34%  0.81%
partition projection band (x4)       113,593   3.44%   51.49%  54.93%   0.91%  0.81%
partition outline to rows (x4)       160,611   2.92%    0.00%   2.92%   0.07%  86.52%
top geometry SRAMs                   186,361  37.18%    0.00%  37.18%   1.01%  2.06%
top SRAM gap and ends                  7,068   7.28%   36.12%  43.40%   0.04%  3.31%
top spine                          1,014,439  14.88%   13.16%  28.04%   4.13%  0.60%
top channels                         273,328   0.64%   64.74%  65.39%   2.59%  1.02%
top die edge to rows                  45,055   0.71%    0.00%   0.71%   0.00%  96.47%
die                                6,887,695                   33.37%
=================================  =========  =======  ======  ======  ======  ======

Two causes show. The rings between each outline and its rows, 206,000 um2
in all, carried no fill, because ``density_fill`` covers the core unless it
is given an area, and it does not apply ``space_to_outline`` from the rules.
The standard-cell areas and the spine have almost no room left for another
1 um shape, yet their fill covers only 16% and 13%. Without the fill, the
room that drawn Metal2 leaves in the partition's standard-cell areas is
31.5% of them, in pieces of every width. Pieces that take a 1 um wide
upright shape cover 28.9%, 1.5 um 24.2%, 2 um 20.0% and 3 um 12.7%. The
six shapes (1, 1.5 and 2 um across) leave most of the difference between
those widths empty. The SRAMs are at 39% and 37% with their own metal and
are left as they are. Pictures of sample windows (30 x 30 um, drawn Metal2
and fill) showed the standard-cell pieces cut short by via landings, and
the rings empty but for pin wires.

Three attempts were planned. Two were made, and each was built through
``make THREADS=4 partition-final partition-routed partition-abstract`` and
``make THREADS=4 top-final top-routed``, the top placed and routed again on
the partition's new views:

1. Fill to the outline (8dfc17d). ``flow/fill_outline.tcl``, the hook
   before the stock fill call, fills each group of layers over the die
   less its own space to the outline (1 um for Metal1 to Metal5, 3 um for
   the top metals). The stock call then fills what room the core still
   has. The rings went to 54.3% (partition) and 44.4% (top), and the die
   to 34.93%, 0.07 points short.
2. Metal2 shapes that fit the pieces (defd57c). Metal2 takes 24 shapes,
   every pair of 5, 4, 3, 2, 1.5 and 1 um along the layer and 5, 2, 1.5,
   1.2 and 1 um across it, largest first. Trials of the fill alone on the
   partition's routed database gave 11.4% of the partition in Metal2 fill
   with the six shapes, 13.1% with these 24, and 14.4% with 196 shapes of
   finer steps; the 24 were kept as the shorter list with margin enough.
   The die went to 37.05%.
3. A second pass of another kind, drawn in the pieces that the first
   leaves, was not needed and was not made.

=================================  ==========  =================  ================
region (total Metal2)              1b8aa1b     outline (8dfc17d)  shapes (defd57c)
=================================  ==========  =================  ================
partition standard cells           28.15%      28.36%             31.00%
partition SRAMs                    39.25%      39.25%             39.25%
partition SRAM halos, gaps         46.89%      46.72%             54.80%
partition projection band          54.93%      54.92%             61.79%
partition outline to rows          2.92%       54.32%             60.42%
top geometry SRAMs                 37.18%      37.18%             37.18%
top SRAM gap and ends              43.40%      46.12%             51.48%
top spine                          28.04%      27.95%             30.54%
top channels                       65.39%      65.53%             72.85%
top die edge to rows               0.71%       44.41%             55.79%
die                                33.37%      34.93%             37.05%
=================================  ==========  =================  ================

The top's drawn Metal2 differs a little from run to run (spine 14.9%,
15.7%, 15.2%) because the top is placed and routed again on each set of
views.

Both changes are kept. The kit's density deck, run alone on the top's GDS
of defd57c (``run_drc.py --density_only --density_thr=4`` into
``build/kit_density``), reports no marker::

    Metal2     Density % = 37.05%  [Min = 35.00%,  Max = 60.00%]
    KLayout DRC Check Passed: No DRC violations detected in the layout.

==========  ==============  ==============
layer       die, 1b8aa1b    die, defd57c
==========  ==============  ==============
Activ       37.01%          37.06%
GatPoly     18.03%          18.03%
Metal1      40.64%          42.34%
Metal2      33.37%          37.05%
Metal3      35.07%          36.48%
Metal4      40.75%          42.21%
Metal5      48.49%          49.36%
TopMetal1   39.59%          40.28%
TopMetal2   39.72%          39.72%
==========  ==============  ==============

The figures of defd57c are the deck's own; those of 1b8aa1b are from
``scripts/layer_density.py``. On the partition alone that script reads
Metal2 36.27% (32.87% on 1b8aa1b), Metal3 36.94%, Metal4 41.94%, Metal5
51.23% and TopMetal1 42.67%. The row ``nokomis_fbp:drc:rule/M2.j`` is taken
off ``signoff/pending``. The window rules (25% to 75% in every
800 x 800 um window) pass on every metal. The channels, at 72.9% Metal2, are
34 um tall, so no window holds more than a strip of them.

The flow's extracted slack, which counts the fill, after defd57c: partition
setup +0.546 ns, hold +0.026 ns (fast corner), against +0.543 and +0.027 ns
on 1b8aa1b; top setup +0.380 ns and hold +0.124 ns, against +0.390 and
+0.110 ns.

Checks run on defd57c:

* The kit's density deck alone on the top's GDS, as above: no marker.
* The kit's filler tables (``run_drc.py --table=metalnfiller
  --table=topmetal1filler --table=topmetal2filler --no_density``) on the
  top's GDS: no marker (MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c,
  TM2Fil.a1).
* ``signoff run signoff/bp_partition.toml --only drc -j 3 --out
  build/partition_drc``: PASS, 862 KLayout rules with no marker, GDS equal
  to the database (17 minutes).
* The filler width of 1 um (MFil.a1) and space of 0.42 um (MFil.b), which
  the layout rules give and the main deck does not check, were measured on
  the merged fill of each metal in the top's GDS, in the partition's cell
  and in the top's own shapes, with KLayout's width and space checks: no
  shape under either. The layout holds no TRANS shape, so MFil.d has
  nothing to judge.

Not run on defd57c: the top's main and extra rules (the whole top took 53
minutes on 1b8aa1b), and either level's whole sign-off. The top's
sign-off names the partition's own passed run for the partition's GDS,
and that GDS has changed, so the partition's whole run must pass again
before the top's.
