nokomis-fbp integration notes
=============================

``nokomis_fbp`` is delivered to you as one hardened block in IHP SG13G2. Its
outline is 3,386.88 x 2,033.64 um (6.888 mm2, run record "nokomis_fbp: clock
tree, routing and GDS"), and it places four copies of the hardened partition ``bp_partition`` around a
north-south spine that holds the top's own logic and its two geometry SRAMs.
You place the block as a macro from its LEF abstract and time it from its
Liberty views, and you receive the partition's views as well, for flat timing
or for a review of the block's inside. The design is not signed off, and the
open items at the end of these notes stand as the README lists them.

Every table of pins, placements and supply straps below is generated from
the routed layouts by ``make integration-tables``, which reads each level's
routed database with the project's own script. Every other figure names the
run record in ``runs/`` that it comes from. The layouts are those of release
1.3, with metal fill at both levels (run record "Releases", section "Release
1.3").

Outline and pins
----------------

The block's signal pins lie on three edges. The stream, APB, clock, reset and
scan ports are on the west edge, split over the three channels between the
partitions (the APB channel at the north, the core clock, reset and ingest
channel in the middle, the output stream at the south). The pixel bus enters
on the north edge and leaves on the south edge, both on Metal2, beside the
forwarded ``pix_clk_out``. No signal pin lies on the east edge.

Pin positions are given along their edge, in um from the die's south-west
corner (y on the west edge, x on the north and south edges).

.. include:: tables/nokomis_fbp_pins.rst

The LEF abstract blocks every routing layer from Metal1 to TopMetal2 over the
whole outline, so you must route nothing across the block. Reach each pin
from outside its edge on the pin's own layer.

Placements
----------

The four partitions are one layout, drawn with its pins on the east edge and
placed so that every pin edge faces the spine. The geometry SRAMs are turned
by 90 degrees and stand end to end on the spine's centre line, one in each
half.

.. include:: tables/nokomis_fbp_macros.rst

The partition itself is 1,390.56 x 963.90 um. Its six SRAMs form a column on
its west side, and its pins lie on the east edge on Metal3, as drawn (R0):

.. include:: tables/bp_partition_pins.rst

.. include:: tables/bp_partition_macros.rst

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and each SRAM's array supply
is on ``VDD``. Its supply pins are horizontal TopMetal2 straps for power only
that run the whole width of the die and end on its west and east edges.
Each strap is a pin over its whole length, and the abstract obstructs
TopMetal2 elsewhere over the outline, so you join the straps at the two
edges or on the pin shapes themselves.

.. include:: tables/nokomis_fbp_supply.rst

Inside, the straps are joined down to each partition's vertical TopMetal1
straps, which are the partition's own supply pins:

.. include:: tables/bp_partition_supply.rst

The static drop limit of 3% is split equally between the levels, 1.5% inside
a partition and 1.5% at the top. Sign-off measures the drop with every
TopMetal2 strap fed as a source, which is its default, so a feed of yours at
the edges alone will read more. Your grid must deliver the supply to the
straps with its own drop on top of the block's share.

The block has two functional modes that load it differently, and the
drops below are sign-off's in each (specification, section Power). Filter
mode is the top's worst, backprojection the partition's:

=============  ======  ===============  ==================  ===========  ================================
level          limit   mode             static drop         power        run record
=============  ======  ===============  ==================  ===========  ================================
bp_partition   1.5%    backprojection   0.049% (0.58 mV)    31.7 mW      Releases, Release 1.3
bp_partition   1.5%    filter           0.043% (0.52 mV)    15.7 mW      Releases, Release 1.3
nokomis_fbp    1.5%    filter           0.129% (1.54 mV)    198.7 mW     Releases, Release 1.3
nokomis_fbp    1.5%    backprojection   0.096% (1.15 mV)    173.5 mW     Releases, Release 1.3
=============  ======  ===============  ==================  ===========  ================================

The top's figures count each partition at its backprojection power in both
modes. Inside the block every Metal1 rail is fed from both ends, and the
grid meets the kit's DC current density rules (``make current-density``).

Clocks
------

``clk`` (155 MHz, 6.451 ns) enters on the west edge at the west end of the
middle channel, on Metal5. It runs to a root in the middle of the spine, from
which four mirrored branches reach the partitions' ``clk`` pins, and the top
balances its own registers and its SRAMs to the partitions' registers.
``apb_clk`` (50 MHz) enters on the west edge in the APB channel, and
``pix_clk`` (100 MHz) on the north edge beside the pixel bus. The three clocks
are asynchronous to each other.

The block's clock latency is counted from its ``clk`` pin to every register
and SRAM clock pin inside it, the SRAMs at their pin arrival plus their
internal delay (run record "Releases", section "Release 1.3"):

===================================  ==========  ==========
figure                               slow        fast
===================================  ==========  ==========
insertion delay, whole block         2.836 ns    1.345 ns
skew across the core clock domain    0.526 ns    0.356 ns
insertion delay inside a partition   1.536 ns    0.722 ns
skew inside a partition              0.245 ns    0.186 ns
===================================  ==========  ==========

The block's Liberty views carry the latency of ``clk``, ``apb_clk`` and
``pix_clk`` in their clock tree path tables, so you balance your own
registers that talk to the block against those tables rather than against
the figures above. The ``pix_clk`` tree
balances both pixel stations and ``pix_clk_out``, so your consumer of
``pix_data_out`` sees the forwarded clock at the tree's mean latency.

Port budgets
------------

The block's port budgets count from the mean clock arrival at its registers
(``against = "mean"`` in the sign-off limits). Each value is the share of
the period that the block leaves outside it. Every input is driven by a
``sg13g2_buf_4`` and every output loaded with 20 fF in the block's own
timing.

=========================  ======  =====================  ======================
ports                      mode    clock                  outside the block (ns)
=========================  ======  =====================  ======================
``s_axis_*``               func    ``clk``                2.9
``m_axis_*``               func    ``clk``                2.6
``irq`` and the others     func    ``clk``                2.9
``apb_*``                  func    ``apb_clk``            10.0
``pix_*``                  func    ``pix_clk``            4.5
every port                 shift   each clock at 40 ns    10.0
=========================  ======  =====================  ======================

Inside the block, the partition's ports are budgeted between the top's spine
and the partition. Each budget below is the share of the period that the
partition leaves outside it, taken from the top's routed paths in three
builds of both levels (specification, section Port budgets). The shares and
margins are those of the release layouts (``make port-budget``), the top's
share from its launch register to the partition pin and the partition's from
the pin to its first or last register, against the partition's mean clock
arrival.

==================  ======  ============  =================  =============  ============  ==============
group               mode    budget (ns)   top share, slow /  partition      top margin    partition
                                          fast (ns)          share (ns)     (ns)          margin (ns)
==================  ======  ============  =================  =============  ============  ==============
``fp_*``            func    4.0           2.665 / 0.183      2.092          1.335         0.359
``geo_*``           func    4.0           3.010 / 0.160      1.667          0.990         0.784
``ctl_*`` inputs    func    4.0           2.292 / 0.185      1.559          1.708         0.891
``ctl_*`` outputs   func    4.8           3.380 / 0.264      1.124          1.420         0.526
``drain_credit``    func    4.0           1.174 / 0.158      1.341          2.826         1.110
``drain_*`` out     func    4.3, 5.2      4.175 / 0.381      1.773          0.986         0.349
                            (valid)
``scan_in``         func    5.0           4.461 / 0.220      1.055          0.539         0.396
``scan_out``        func    4.7           4.261 / 0.398      1.271          0.439         0.480
``scan_in``         shift   13.0          11.561 / 0.220     1.055          1.439         large
``scan_out``        shift   13.0          11.361 / 0.398     1.271          1.639         large
``rst_n``           func    4.0 inside    3.907 / --         0.758          2.115         3.242
==================  ======  ============  =================  =============  ============  ==============

The top's flow times each partition by budget views, Liberty views in which
each pin's arcs hold its budget less a margin of 0.35 ns in setup and
0.09 ns in hold, so that placement, repair and the ECO keep the top's share
within the budget. ``make port-budget`` fails on any group over its budget
at either level. Every hold budget is 0.0 ns.

The partition bounds ``rst_n`` by a path delay of 4.0 ns from its pin
rather than by an input delay, because its release is synchronized inside
the partition. ``test_mode`` is
held constant by case analysis in both modes and has no budget.

Resets and test mode
--------------------

Each clock domain has its own active-low reset, ``rst_n``, ``apb_rst_n`` and
``pix_rst_n``. You may assert each one asynchronously. The block releases it
through a two-flop synchronizer in its own domain, and each partition
releases ``rst_n`` through its own. The block's constraints bound each
reset's path from its pin to one period of its own clock and leave its hold
check out, so you time only the wire that brings each reset to the pin. The sequencer issues no
command for 8 cycles after the top's release. The specification gives what
each reset does alone.

``test_mode`` must be held at 0 in functional use and at 1 through scan shift
and capture, where it bypasses every reset synchronizer with its reset pin.
``scan_en`` is 1 in shift and 0 otherwise. Both reach their loads through
buffer trees inside the block, so you drive each pin with one buffer.

Scan chains
-----------

The block has 24 scan chains that never mix clocks. In shift mode every
clock runs at 40 ns (25 MHz). The table is traced on the routed layouts by
the same script as ``make checks-routed``, whose shift simulation of the
routed netlists passes at these lengths.

.. include:: tables/nokomis_fbp_scan_chains.rst

Keep-outs
---------

You place and route nothing inside the block's outline, on any layer, and
nothing of yours may overlap its fill. The block's metal fill keeps 1 um from
its outline on Metal1 to Metal5 and 3 um on TopMetal1 and TopMetal2, at the
kit's filler spaces, so your own fill and wires along its edges keep the
kit's spaces to the block's edge shapes only. Inside, each partition's fill
keeps the same distances from the partition's outline, and the top keeps
its cells 10 um off both ends of each geometry SRAM.

Density after fill
------------------

The block carries its own fill on Metal1 to TopMetal2, drawn at the kit's
filler sizes and spaces, up to 1 um from each level's outline on Metal1 to
Metal5 and 3 um on the top metals. No Activ or GatPoly fill is drawn. The
densities over the die are those of the project's layer density script on
the block's GDS of the release (run record "Releases", section "Release 1.3"):

============  ==========  ===========
layer         density     kit minimum
============  ==========  ===========
Activ         36.90%      35%
GatPoly       18.06%      15%
Metal1        42.26%      35%
Metal2        37.08%      35%
Metal3        36.22%      35%
Metal4        42.23%      35%
Metal5        49.33%      35%
TopMetal1     40.62%      25%
TopMetal2     39.72%      25%
============  ==========  ===========

Every density rule of the kit passes on the block alone, the global minima
and the 800 x 800 um windows. The rules are global, so the die that
integrates the block judges them over its whole area, and your own fill
around the block counts towards them.

The partition's timing views
----------------------------

The top is timed with each partition as one Liberty cell, written from the
partition's routed and filled layout by ``make partition-abstract``. These
views are the partition's clock-latency model. Each view holds:

* on ``clk``, the minimum and maximum clock tree path, which is the insertion
  delay from the ``clk`` pin to the partition's registers and SRAM clock pins
  at that corner, as a table of the input slew,
* on every input, its setup and hold check against ``clk``, through the
  partition's tree to the first register,
* on every output, its clock-to-output arc from ``clk``, through the tree and
  the port register,
* the minimum period and pulse width of ``clk``.

The SRAMs' clock pins are tapped about one internal delay ahead of the
registers, so that an SRAM samples at its pin arrival plus its internal
delay. The project's skew figures count an SRAM that way, and the view's
clock tree path does not add the internal delay. A data pin's checks in the
view already contain whatever the SRAMs' timing adds on its path.

Each view is written in a session of its own with its corner's cells and
SRAMs alone loaded, the routed layout extracted with the platform's rules and
the technology LEF's via resistance, and the functional constraints read
without their port drivers. With several corners loaded, the fast view would
take the slow corner's clock-to-output, and a port driver would be counted
into every arc. The views pass flat timing within 150 ps of the extracted
partition at every clock and data pin at both corners (run record
"Releases", section "Release 1.3").

Hand-off views
--------------

``make handoff`` writes one folder a level, ``build/handoff/bp_partition/``
and ``build/handoff/nokomis_fbp/``, from each level's routed and filled
layout of the ECO variant. You rebuild the layouts first with ``make ci-flow``
(or ``make signoff``), because the target reads the layouts where the flow
left them and never rebuilds one.

==========================  =========================================================
file                        content
==========================  =========================================================
``LEVEL.gds``               the flow's GDS with the SRAMs merged (and at the top the
                            partition's GDS) and the metal fill
``LEVEL.lef``               LEF abstract
``LEVEL_slow.lib``          Liberty at the slow corner (1.08 V, 125 C); ``_typ`` at
                            1.20 V, 25 C; ``_fast`` at 1.32 V, -40 C
``LEVEL.v``                 routed netlist without fill, tap, antenna and decap cells
``LEVEL_physical.v``        routed netlist with every cell
``LEVEL_slow.spef``         extracted parasitics at the slow corner; ``_fast`` at the
                            fast corner
``LEVEL_func.sdc``          constraints of the functional mode; ``_shift`` of scan
                            shift
``manifest.json``           source commit and whether the tree was dirty, each view's
                            size and checksum, the layout files it came from with
                            theirs, the tool versions, the readback lines and the date
==========================  =========================================================

The partition's LEF and Liberty are copies of those of
``make partition-abstract``, and the target stops if they are older than the
routed layout or were written from the placement. The top's are written by
the target in the same way, one corner a session. The constraints are the
project's own, resolved behind the built tree with both sign-off corners
loaded, so that each port budget names its reference register, and written
as plain SDC that needs no helper.

The target then reads every view back once. LEF and Liberty go into the
placer's database and must agree pin for pin (for the top, with the
partition's beside it). The netlist without physical cells must link with
none left. Each SPEF goes onto the netlist with every cell, and every driver
with a load must be annotated in full. Each SDC goes into the timer, and any
object that the timer does not find fails the target. The GDS is read with
KLayout, and its top cell, outline and fill on every metal are checked.
``make handoff-cases`` shows the readback failing on nine bad inputs, such as
a missing Liberty view, a truncated LEF, a renamed Liberty pin, a SPEF with
half its nets and constraints on objects that the partition does not have.

Both SPEF files of a level carry the same resistances and capacitances,
because the platform's extraction rules hold one process corner. Sign-off
extracts the slow corner with maximum and the fast corner with minimum RC,
so you should extract the block again with your own corner rules where your
sign-off needs them.

Open items
----------

These stand as the README lists them, and each miss of a sign-off check is
in the project's pending list.

* The placed partition stands at 80.8% utilization, above the 70% that the
  project's floorplan check holds a placed partition to.
* Sign-off's extraction leaves the metal fill out, while the flow's counts it.
* Sign-off's mutant check still lists two survivors at the top, a window
  word's clock gate with its clock inverted and extra reads of an odd bank
  outside the footprint. Their equivalence proofs ended undecided. The
  project's bench kills both with two register window rules bound inside the
  design (``make window-rules-cases``), which sign-off's bench may not hold.
* Both SPEF files of a level carry the same wire values (see above).
* Sign-off feeds the supply over the whole TopMetal2 straps, so the drop
  along them, from your die's pads, is yours to judge.
