Top power grid
==============

Release 1.1 judged power and drop on the backprojection workload alone,
which leaves the FIR nearly idle, and its top grid fed some Metal1 rails
from one end. The TopMetal1 straps stood at one 75.6 um pitch across the
die, so rails ran up to 77 um from the last strap of their net to a
partition's pin edge or an SRAM side. Sign-off read 0.185% of drop.

Cause
-----

Filter mode is the top's worst functional workload: the FIR takes one
sample per cycle and the top's own cells draw 71.3 mW instead of 45.8 mW
(specification, section Power). On release 1.1's layouts its drop read
0.224%, with the worst node at the south SRAM's west side, at the end of a
rail fed only from the strap 69 um west of it. The committed stress probe
(``make ir-stress``, uniform input activity 0.2, the kit's resistances)
read 1.28%, and 0.52 mA on one such rail against the 0.44 mA that a rail
may carry. Lowering each layer's resistance in turn showed that the rail
and the via stack at its strap each take about half of that drop, and the
straps very little.

Fix
---

Every stretch of rails now gets a VDD and VSS pair of straps 7 um inside
each end and pairs evenly between at no more than 75.6 um: four in each of
the spine's strips, three in the SRAM column (cut over the SRAMs) and 20 in
each channel (``flow/nokomis_fbp/pdn.tcl``). Each rail's via stack keeps to
five columns of cuts. Together with the budget views of the top's flow,
full-width stacks of seven columns ended the global route with 3 tracks of
overflow at (1843, 648) um, in the east strip, on Metal2 and Metal4. The
specification's section Power grid derives the sizes from the region
currents.

Variants, each built from the floorplan to the routed layout at four
threads with the budget views:

=================================  ============  ===========  ============  ===========
variant                            GR overflow   filter-mode  stress probe  flow setup
                                   (tracks)      drop         (routed)      WNS, slow
=================================  ============  ===========  ============  ===========
pairs, 7 columns                   3             --           --            --
pairs, 3 columns                   0             0.236%       1.54%         +0.255 ns
pairs and column pairs, 3 columns  0             0.167%       1.37%         +0.206 ns
pairs and column pairs, 5 columns  0             0.141%       1.00%         +0.296 ns
=================================  ============  ===========  ============  ===========

Without the SRAM column's own pairs the worst filter-mode node moved to the
rows north of the SRAMs (1701, 2026) um, which the strips' pairs fed over
123 um with the pixel stations' clock leaves beside them. The drop-map
pictures, made by ``make drop-map`` from sign-off's voltage files, show
filter mode on both grids: `release 1.1 <nokomis_fbp_drop_filter_release11.png>`_
and `this grid <nokomis_fbp_drop_filter.png>`_.

Before and after
----------------

Release 1.1 is its layouts (commit ``8df78d9``); this grid is the top of
commit ``870fbc7`` on the same partition. Drops are the worst of VDD and
VSS from sign-off's ``--only power,ir`` runs, rail currents from ``make
current-density`` over the same runs, and the stress figures from ``make
ir-stress``:

==========================================  ==================  ==================
figure                                      release 1.1 grid    this grid
==========================================  ==================  ==================
top, filter mode: power, drop               198.0 mW, 0.224%    197.6 mW, 0.141%
top, backprojection: power, drop            172.6 mW, 0.185%    172.4 mW, 0.100%
top, worst Metal1 rail, filter mode         96.3 uA             73.5 uA
top, worst via stack, filter mode           --                  79.0 uA (5 cuts)
partition, backprojection: power, drop      31.69 mW, 0.049%    same layout
partition, filter mode: power, drop         15.67 mW, 0.043%    same layout
stress probe, drop VDD / VSS                1.284% / 0.940%     0.998% / 0.988%
stress probe, worst Metal1 segment          0.521 mA            0.275 mA
longest rail from one strap                 77 um               15 um
global route overflow                       0                   0
sign-off setup / hold                       +0.121 / +0.040 ns  +0.198 / +0.046 ns
==========================================  ==================  ==================

The current density check passes on all four drops, the worst layer at
24.1% of its limit (a 0.26 um cell pin stub on Metal1) and the worst via
cut at 4.0%.

What failed or went unchecked
-----------------------------

* The seven-column variant stopped at the overflow check, so its drop was
  not measured.
* Sign-off feeds each net over its whole TopMetal2 straps, so neither the
  drop along TopMetal2 nor a pad's position is judged.
* The stress probe's solver reads about 14% more drop than sign-off's for
  the same powers, and the design review's 7.35% on the first column
  layout could not be reproduced with the kit's resistances (design review,
  item C4).
* The filter-mode figures count each partition at its backprojection power,
  a case that cannot occur (specification, section Power).

Stress probe on release 1.3
---------------------------

Release 1.3 lays the top out again for the RTL of ``cec8b4d`` on the same
grid. ``make ir-stress`` on its layouts read 849 mW and 1.75%, against the
1.00% above. To separate the layout from the tools, the top of ``b2e0315``
(release 1.2) was rebuilt on the same machine and day and probed again. It
gave the figures of the table above exactly, so the change is the new
netlist's.

==========================================  ==================  ==================
stress probe, activity 0.2                  release 1.2         release 1.3
==========================================  ==================  ==================
top power, partitions at 115.86 mW each     741.6 mW            849.2 mW
the top's own cells                         278.2 mW            385.7 mW
FIR registers (1,954 and 1,950 cells)       60.5 mW             89.8 mW
drop VDD / VSS                              0.998% / 0.988%     1.753% / 1.681%
worst Metal1 segment                        0.275 mA            0.570 mA
==========================================  ==================  ==================

The probe propagates one input activity through the netlist, so a new
synthesis of the same RTL gives the FIR's adder trees other activities. The
extra current lands on the FIR's registers and adders in the spine's
south-east corner (``group_sum[5]`` and ``group_carry[5]`` near x 1,970 um,
y 10 um), and the worst segment runs east from x 1,981.5 um at y 15.1 um,
over the rail's 0.44 mA at that activity. Sign-off's workloads load every
rail of this layout with at most 76.9 uA, and the current density check
passes. The grid was not changed for it, so the stress case stays open.
