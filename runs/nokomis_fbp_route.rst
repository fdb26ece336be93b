nokomis_fbp: clock tree, routing and GDS
=========================================

The top was taken from its placement through the clock tree, timing repair,
global and detailed routing, antenna repair, fill and GDS at full size, with
the four partitions and the two geometry SRAMs. The GDS holds the routed
partition's own GDS in each of the four instances. You rebuild every stage in
order with::

    make top-routed

``make top-cts``, ``top-grt``, ``top-route`` and ``top-final`` stop after
their stage, and each target runs again only the stages whose hooks changed.
``build/nokomis_fbp/routed`` holds the DEF, the SPEF and the timing reports of
both corners, and the picture.

.. image:: nokomis_fbp_route.png

Run
---

============================  ==============================================
top RTL                       commit 8dcc02f
flow                          commit 60c823a (commit 4be9558 gave the same figures)
partition views               routed partition of RTL c697ed0 (flow 2554180),
                              1389.12 x 963.90 um
die                           3380.16 x 2033.64 um, 6.874 mm2
threads                       4
============================  ==============================================

Partition views
~~~~~~~~~~~~~~~

The views in ``build/bp_partition/abstract`` were still those of the placed
partition, 1389.60 um wide, with no clock latency (its clock tree path tables
read zero). ``make partition-abstract`` on the routed partition stopped in
extraction at both routed databases that existed, because the router had left
527 shorts that the extractor refuses. The views of this run were therefore
written in ``build/nokomis_fbp/partition_views`` with the partition's own
abstract script, from the routed database of RTL c697ed0 and the SPEF of its
final report, one corner a session. They carry the partition's clock latency:
its registers lie 0.520 to 1.852 ns behind its ``clk`` pin at the slow corner,
for the pin slew of 0.043 ns. 3,022 of the partition's nets had no parasitics
in that SPEF. The routed partition is 0.48 um narrower and its pins lie up to
2.5 um apart from the placed one, so the top was synthesized and placed again
with these views before the clock tree. You repeat that with
``TOP_PARTITION_DIR=build/nokomis_fbp/partition_views`` and
``TOP_PARTITION_GDS`` naming the matching GDS. The balance reads a clock tree
path of 0 ns from the placed views (tried on the view alone, not in a whole
run), and then stops the clock tree stage with::

    clock balance: the partition view gives no clock latency, so it was written before the partition's tree

Stage times
~~~~~~~~~~~

Times are wall clock on four threads.

=========================================  ==========
stage                                      time
=========================================  ==========
synthesis, floorplan, placement, DEF       1.6 min
clock tree, balance, setup and hold        55 s
global route, edge diodes, repair          51 s
detailed route, antenna repair             2.0 min
fill cells                                 under 1 s
final report and GDS merge                 26 s
extracted reports at two corners, picture  22 s
=========================================  ==========

Results
-------

Slack is from the routed layout with extracted wires, each corner in a
session of its own. The clock tree stage and global route give the flow's
estimates.

==============================  ==============  ==============  ==============
figure                          clock tree      global route    routed
==============================  ==============  ==============  ==============
setup WNS, slow                 +0.330 ns       +0.061 ns       +0.111 ns
setup WNS, fast                 --              --              +2.154 ns
setup TNS                       0.0 ns          0.0 ns          0.0 ns
hold WNS, fast                  +0.102 ns       +0.100 ns       +0.102 ns
hold WNS, slow                  --              --              +0.259 ns
global route overflow           --              0 tracks        --
router violations               --              --              0
antenna faults (flow's check)   --              0               0
standard cells                  --              --              48,464
cell area                       --              --              710,071 um2
hold cells                      163             189             193
hold cell area share            0.30%           --              0.34%
==============================  ==============  ==============  ==============

The standard cells include 1,053 antenna diodes. At the clock tree stage
the figures of both corners come from one session, so "setup WNS, slow"
there is the worst of both.

Clock tree
~~~~~~~~~~

The core clock enters at the west end of the middle channel and runs through
a trunk of six buffers to a root 15 um west of the SRAM pair, at the middle of
the spine. The root drives a north and a south half at the ends of the SRAM
pair, on the spine's centre line, and each half drives the branch buffers of
its two partitions, so the four branches are mirror images. The root also
drives the tap of the top's registers, which the tree builder expands, and
one tap beside each SRAM clock pin. After the tree the register tap is
delayed until the top's registers meet the partitions' mean register time
(pin arrival plus the mean of the view's two clock tree paths), and the SRAM
taps until they lead the registers by the SRAMs' internal delay::

    clock balance: partitions 2.401 ns, registers 1.884 ns, gap 0.517 ns
    clock balance: partitions 2.401 ns, registers 2.365 ns, gap 0.036 ns
    clock balance: SRAM internal delay 0.752 ns, lead 0.738 ns
    clock balance: pix_clk stations 0.969 ns, pix_clk_out 0.978 ns, gap -0.009 ns

On the routed layout, with extracted wires:

==============================  ==================  ==================
core clock                      slow                fast
==============================  ==================  ==================
partition ``clk`` pins          1.227 to 1.245 ns   0.546 to 0.566 ns
partition registers             1.722 to 3.070 ns   0.770 to 1.294 ns
top registers (4,228)           2.330 to 2.573 ns   0.997 to 1.086 ns
SRAMs, pin plus internal delay  2.462 to 2.468 ns   1.042 to 1.050 ns
insertion delay, largest        3.070 ns            1.294 ns
skew, whole domain              1.348 ns            0.524 ns
skew, top registers and SRAMs   0.243 ns            0.090 ns
==============================  ==================  ==================

The insertion delay stays well inside 5.1 ns. The skew across the domain is
the partition's own spread of 1.33 ns behind its pin, which the top can't
narrow. The top's registers, SRAMs and the four partitions' means lie within
0.25 ns of each other.

``pix_clk`` is split at its port into the stations' tree and a chain of five
repeaters to ``pix_clk_out``. In the first run the forwarded clock hung on
the stations' tree, since the tree builder counted its buffer as a sink, and
left 1.78 ns after the port against 0.88 ns at the stations. The split brought
it to within 0.01 ns of the stations' mean. ``apb_clk`` has its own tree of
29 buffers, 0.98 ns deep.

Global route
------------

The first global route failed. The placer had spread ingest logic into the
APB channel and APB logic into the middle channel, so nets joined the
channels across the north-west partition, where no layer is free. The
congestion report named ``u_stream_ingest.main_data`` and ``skid_data``, the
config read data and the scan enable tree in the APB channel. Soft blockages
over the three west channels now keep the placer's logic in the spine, while
port and repair buffers are still placed along the wires. The channels then
held 30 to 43 cells each, all but two of them buffers.

======================================  ================  ================
figure                                  channels open     channels blocked
======================================  ================  ================
cells in the APB channel                933               30
gcell edges short of tracks, first      36,421            14,715
gcell edges short of tracks, last       23,148            0
share of the die over capacity          8.9%              3.6% (adjusted)
tightest area                           326%, APB mouth   141%, NW pin edge
result                                  failed            routed
======================================  ================  ================

The last route left no gcell edge over its real capacity. 3.6% of the die
stands over the adjusted capacity, most of it at the north-west partition's
pin edge beside the spine. Layer use:

==========  ==========  ==========
layer       direction   use
==========  ==========  ==========
Metal2      vertical    58.7%
Metal3      horizontal  42.9%
Metal4      vertical    62.6%
Metal5      horizontal  42.6%
TopMetal1   vertical    58.3%
==========  ==========  ==========

Detailed routing cleared its violations in 17 passes, from 10,713 to 0.
Antenna repair after it added 233 jumpers and 36 diodes, and the router then
found no violation. No signal wire lies on TopMetal2.

Worst paths
-----------

=================================================  ============================================  =========  =======
start                                              end                                           slack      corner
=================================================  ============================================  =========  =======
``u_apb_bridge.u_apb_core_half.reg_addr[9]``       ``u_config_regs.reg_rdata[5]``                +0.111 ns  slow
``u_config_regs.fir_coef[39]``                     ``u_fir_filter.group_sum[1][25]``             +0.127 ns  slow
``u_config_regs.fir_coef[40]``                     ``u_fir_filter.group_carry[1][26]``           +0.138 ns  slow
``pix_data_in[33]``                                ``u_pixel_stations.station1[33]``             +0.102 ns  fast
``u_geometry_table.sram_wdata[16]``                geometry SRAM 0 data input                    +0.111 ns  fast
=================================================  ============================================  =========  =======

The worst setup path is the configuration read mux, whose address decode
drives long wires through small repair buffers::

     4    0.102    0.661    0.713    4.439 ^ _37379_/Y (sg13g2_nor2b_2)
     1    0.170    0.873    0.829    6.530 v rebuffer12589/X (sg13g2_buf_1)
     1    0.080    0.419    0.734    7.264 v _37646_/X (sg13g2_and4_1)
                                     8.274   data arrival time
                                     0.111   slack (MET)

A register on the read data ahead of the mux, or sizing those buffers, would
give it room. The FIR products follow, as at placement.

What failed or was not checked
------------------------------

* The partition views are not those of the committed flow. They come from an
  older routed partition (RTL c697ed0) through the flow's SPEF, because
  ``make partition-abstract`` can't extract either routed partition. Once the
  partition's views are rebuilt from a clean routed database, the top must be
  run again from synthesis.
* The skew across the core clock domain is 1.35 ns at the slow corner, over
  the specification's 0.8 ns, because of the partition's internal spread.
* The 128 SRAM read data pins break their Liberty capacitance limit at both
  corners, as at placement. They need a macro pin entry in the sign-off
  configuration or a stronger capture.
* The placement with the channel blockages has not been put through
  ``make top-floorplan-check``, the equivalence check or the scan and reset
  simulations.
* Sign-off's slack, clock, electrical, antenna, DRC and LVS checks were not
  run on the routed layout, since the sign-off configuration still names the
  placed DEF. The early run on the routed DEF, with these views, passed its
  lock, exceptions, constrained and sdc checks.
* The kit's DRC and LVS decks were not run on the merged GDS. The stricter
  antenna deck for the partitions' edges was started on it and had not ended
  when this record was written.
