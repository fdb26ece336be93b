nokomis_fbp: global-route overflow beside the geometry SRAMs
=============================================================

The top's global route ends with overflow that the detailed router then
clears with no violation. This record reads where the overflow lies and what
makes it, and keeps the attempts to remove it. It is still open: the
detailed route starts with overflow.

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

What is left
------------

The overflow is a property of the floorplan: the spine's vertical capacity
beside the SRAMs against the north-south traffic of the pixel bus, the
broadcasts and the FIR. Removing it needs a different floorplan, for
example the SRAM pair at one end of the spine, the pixel stations and
their bus moved beside the SRAMs, or the FIR held to one half of the spine,
each of which changes the clock plan and the outline's derivation. None of
these was tried. The detailed route clears the overflow with no violation on
every layout built, and sign-off's routing check passes.
