nokomis_fbp: global-route overflow beside the geometry SRAMs
=============================================================

The top's global route used to end with overflow beside the geometry SRAMs,
which the detailed router then cleared with no violation. This record reads
where the overflow lay and what made it, keeps the attempts that failed, and
ends with the floorplan that removed it: the SRAMs now stand end to end on
the spine's centre line, and the global route ends without overflow.

Where it lies
-------------

On the layout of flow commit ``1b8aa1b`` (RTL ``aaf1da0``) the global route
reported::

    Metal2          147198         79609           54.08%             0 /  5 / 7241
    Metal4          293259        169778           57.89%             0 /  3 / 4008
    TopMetal1        16855          7142           42.37%             0 /  1 / 339
    Total          1099163        496065           45.13%             4 /  9 / 11737

Nearly all of it (11,588 of 11,737 tracks) is vertical, and it lies in the
two strips of the spine beside the geometry SRAMs (x 1,395 to 1,573 um and
1,814 to 1,991 um, y 600 to 1,400 um). The SRAMs stand back to back in the
middle of the spine and block Metal1 to Metal4 over 240 um of its 596 um, so
every north-south wire of the spine runs through these strips on Metal2 and
Metal4, or over the SRAMs on TopMetal1, where their own supply straps stand
every 15 um.

What makes it
-------------

The strips are not crowded with cells. Their standard-cell density is 40 to
55%, against 75 to 85% in the rest of the spine (44.7 x 100 um bins of the
placed layout), because the placer swells cells where the routes crowd. What
fills them is wiring that passes through. On the routed layout 1,089 nets
cross the line y = 1,000 um inside the spine (638 on Metal4, 388 on Metal2,
59 on TopMetal1), and at that line the detailed route uses 86% of the
strips' Metal4 tracks. The vertical wiring inside the strips, 782,000 um, is
made of:

======================================================  =========
nets                                                    share
======================================================  =========
logic gates, mostly of the FIR and the geometry table   31%
pixel bus between the stations                          13%
FIR registers                                           10%
geometry table to the partitions' ``geo_*`` pins        7.7%
ingest to the partitions' ``fp_*`` pins                 6.3%
geometry table, inside                                  4.6%
geometry table to its SRAMs                             4.3%
configuration registers                                 4.1%
APB bridge                                              3.0%
sequencer to ``ctl_*``, drains, clocks and the rest     the rest
======================================================  =========

Three causes stand out. The 144-bit pixel bus crosses the whole die from
station 1 at the north edge to station 2 at the south edge. The partitions'
pin rows sit 230 to 850 um from their middle-channel edge in the north
partitions and mirrored in the south ones, so every broadcast of the
geometry, footprint and control buses runs several hundred micrometres
through the strips. And the FIR's 2,000 registers spread over the whole
height of the spine (718 north of the SRAMs, 518 beside them, 730 south), so
its adder tree and delay line cross the band.

Attempts
--------

Each attempt was judged at global route, on the same netlist and partition
views, at four threads.

==================================================  ===========  =================================
attempt                                             overflow     outcome
==================================================  ===========  =================================
layout of ``1b8aa1b``                               11,737       detailed route clean
1. TopMetal1 straps of the spine at twice the       11,850       no gain; not kept
   pitch (75.6 um a net), for fewer via stacks
   through Metal2 to Metal5
2. as 1, with the pixel bus held to TopMetal1       5,405        the detailed router fought
   from the floorplan on (set_net_routing)                       TopMetal1 spacing, hundreds of
                                                                 markers still in the ECO's
                                                                 rounds; not kept
3. Metal2 kept for pin access at 30% beside the     4,621        an estimate only; not kept
   SRAMs and 50% elsewhere, after the cell density
   there (on the layout of ``1b8aa1b``)
partitions turned (north MX and R180, south R0      17,593       worse: the drains and the
and MY), so that the geometry pins face the                      footprint bus cross instead;
middle channel                                                   not kept
==================================================  ===========  =================================

The first attempt freed Metal2 and Metal4 under the straps, but the placer
took the room. The second moved the pixel bus off the strips, but
TopMetal1's tracks lie at 2.28 um, closer than its width and spacing allow,
so the detailed router places TopMetal1 wires off the tracks and converges
slowly there. The third only corrects the router's estimate where the cells
are sparse, and changes no wire, so it was left out. The global route's
overflow also moves with the netlist: the same floorplan on the partition
views of the new port budgets and ECO margins (flow commit ``f1b6e1b``)
gave 20,303 tracks, and the detailed route was again clean in one pass.

What was left after those attempts
----------------------------------

The overflow was a property of the floorplan: the spine's vertical capacity
beside the SRAMs against the north-south traffic of the pixel bus, the
broadcasts and the FIR. The attempts above changed the wiring or the
router's estimate, not the floorplan.

Traffic through the spine
-------------------------

On the placed and clocked release layout (commit ``d0b4195``) 1,089 nets
cross the line y = 1,017 um (the middle channel) inside the spine, and 1,000
at y = 700 um. With the SRAMs in any other place of the trials below, 1,000
to 1,258 nets crossed either line. Of the nets that cross with a vertical
span of 200 um or more (855 on one trial), 144 are the pixel bus, about 150
the broadcasts of the geometry and footprint buses to the partitions, 60 the
north partitions' drain data, and most of the rest the FIR's delay line and
adder tree. The FIR alone holds 378,000 um2 of the spine's 700,000 um2 of
cells (cells counted to a module by the registers whose inputs they drive),
so it fills about half of the spine's height whatever the SRAMs' place. The
vertical traffic is therefore about the same at every height, and the
SRAMs take the same share of it wherever they stand. What matters is how
much of the spine's width they take.

Floorplans at global route
--------------------------

Each trial ran the floorplan, placement, clock tree and global route of the
release netlist on the release partition views, at four threads. A trial
repeated at six threads gave the same overflow. "pair" is two SRAMs side by
side (240 um of width over 784 um of height), "column" one SRAM above the
other on the centre line (119 um of width over 1,629 um), with a 60 um gap at
the middle channel unless stated. The clock's north and south halves stood
in the gap for every column.

==========================================  ========  =========  ===============
floorplan                                   Metal2    others     overflow
                                            reserve   reserve    (tracks)
==========================================  ========  =========  ===============
pair at the middle (the release's)          0.5       0.3/0.15   23,510
pair in the south half, 60 um clear of the  0.5       0.3/0.15   12,800
middle channel
column, north SRAM facing west, south       0.5       0.3/0.15   10,059
facing east
column, both facing west                    0.5       0.3/0.15   6,672
column, both facing east                    0.5       0.3/0.15   11,461
column, both facing west, 140 um gap        0.5       0.3/0.15   14,799
column, both facing west, pixel stations    0.5       0.3/0.15   7,505
in the east strip
column at the east edge, 20 um from the     0.5       0.3/0.15   8,794
partitions, both facing west
column at the west edge, both facing east   0.5       0.3/0.15   8,665
pair at the middle                          0.2       0.3/0.15   8,226
column, facing west and east                0.2       0.3/0.15   299
column, both facing west                    0.2       0.3/0.15   483
column, both facing east                    0.2       0.3/0.15   4,187
column, north facing east, south west       0.2       0.3/0.15   1,673
column, both facing west, 100 um gap        0.2       0.3/0.15   2,422 (2,274 of
                                                                 it in the middle
                                                                 west channel)
pair at the middle                          0.05      0.3/0.15   4,635
column, facing west and east                0.05      0.3/0.15   69
pair at the middle                          0.05      0.05       1,683
column, facing west and east                0.05      0.05       23
column, both facing west                    0.05      0.05       22
column, north facing east, south west       0.05      0.05       42
column, facing west and east, TopMetal1     0.05      0.05       0
straps at 75.6 um
==========================================  ========  =========  ===============

"others" is the reserve of Metal3 and of Metal4 to TopMetal1. The column
took the overflow to about half of the pair's at every reserve, and the
reserve took it down by one to two orders at either placement. Neither alone
reached zero. The edge columns crowded the 20 um between them and the
partitions' pin rows. The trials at 0.2 on Metal2 were meant to cut that
share back in dense tiles, by region adjustments before the global route.
Those adjustments did not act as intended: at the floorplan no cell was
placed, and in the global route step they cut the layer's stored 0.5 further
(19,304 and 19,961 tracks on two trials). So the rows at 0.2 are a flat 0.2,
and the density-based share was dropped.

The overflow that the column left at the platform's reserve (23 tracks on 20
gcell edges) lay in the west strip at y = 994 to 1,001 um and 1,174 to
1,202 um, on edges of 14 to 16 tracks where 20 to 22 is usual. Those edges
lie under the spine's TopMetal1 straps, whose via stacks down to the rails
take Metal2 to Metal5 tracks in every row. The nets there were inverter
chains of the timing repair along the partitions' pin edge and the ingest
registers south of the middle channel. At twice the strap pitch (75.6 um) the
overflow was gone.

What was changed
----------------

Flow commit ``9190a32`` keeps the column, the north SRAM facing the west
strip and the south one the east strip, so that the pins, capture flops and
table logic load both strips, and puts the clock's halves in the gap. The
global route keeps the platform's own 5% of every layer. The earlier 50% of
Metal2 had been taken from the notes on large IHP blocks, where it shortened
the detailed route, and the detailed route of this top takes seconds. The
spine's TopMetal1 straps stand 75.6 um apart. The flow now stops after the
global route when its log shows any overflow (``scripts/grt_overflow.py``),
which passes the clean case of ``tests/cases/grt_overflow`` and fails the
other three (``make grt-overflow-cases``).

Sign-off's DRC then found 105 NW.b1 markers along the south SRAM's pin edge,
whose rows started 0.26 um off it (commit ``31db677`` puts that edge on a
site boundary, as the north SRAM's is). On that placement the first global
route was clean, but the timing repair of the global route step left 1 to 3
tracks in its incremental routes, in three placements out of four tried.
Commit ``bbb78b7`` leaves that repair to the ECO on the routed layout.

Results on the release netlist and views, built at eight threads at commit
``bbb78b7``:

==========================================  ==================  ==================
figure                                      release layout      column
                                            (``d0b4195``)       (``bbb78b7``)
==========================================  ==================  ==================
global route overflow (tracks)              23,620              0
detailed route                              clean in 34 s       clean in 10 s
flow setup / hold after the ECO (ns)        +0.502 / +0.114     +0.403 / +0.090
clock insertion, slow (ns)                  2.859               2.845
skew across the domain, slow / fast (ns)    0.624 / 0.418       0.536 / 0.378
hold cells at the top                       0.32% of cells      0.41% of cells
flat timing, worst data difference          48 ps / 36 ps       105 ps / 39 ps
slow / fast
==========================================  ==================  ==================

The placed and the routed top of release 1.1 (run record "Release 1.1"),
drawn by ``make top-place`` and ``make top-routed``:

.. image:: nokomis_fbp_column_place.png

.. image:: nokomis_fbp_column_route.png

The sign-off figures of this layout are in the run record "Release 1.1".

A band for the port registers
-----------------------------

On this floorplan the geometry table's registers settled in the north half,
and the top took 3.967 ns of the ``geo_*`` budget of 4.0 ns at a south
partition (design review, finding C1). The trials below kept the registers
that drive the partitions' inputs (and the ``ISSUE_CYCLES`` counter, which
``ctl_busy`` feeds) in a band across the middle of the spine, by an
inclusive region, at the final reserve and strap pitch:

============================================  ============  ==================
band                                          overflow      least top margin
============================================  ============  ==================
210 registers, 120 um tall, whole width       18            0.206 ns
                                                            (``geo_*`` 1.015)
112 registers (``geo_*`` drivers and the      86            not measured
counter)
210 registers, 40 um clear of the west edge   176           not measured
210 registers, 200 um tall                    154           not measured
``geo_*`` drivers in the gap between the      placement     --
SRAMs                                         failed (126%
                                              of the gap)
============================================  ============  ==================

The band gave every group its margin, but every variant ended with
overflow, at the middle channel's mouth and beside the north SRAM, so it was
left out, and the two budget margins stay open.

What failed or went unchecked
-----------------------------

* The zero has no margin. The trials' overflow moved by up to a factor of
  two between neighbouring floorplans, and the band above, a small change of
  placement, brought back 18 to 176 tracks. CI and every build now stop at
  any overflow.
* The released layout differs from the first layout of the column by the
  SRAM taps' delay chains (design review, finding C3), the south SRAM's
  offset and the repair left to the ECO; every figure above is of the
  released one.
* The column's write data and address reach two SRAMs 1,600 um apart. Their
  timing is judged by sign-off, not by a trial of its own.
* The doubled strap pitch raises the top's static drop; the sign-off record
  gives the figure.
