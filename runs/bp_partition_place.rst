bp_partition: placement
=======================

The partition was placed at full size from the RTL of commit ``4736dde``
with the flow of commit ``8e758af``, at the RTL's own ``LANES = 4``. One
command rebuilds it and everything below::

    make partition

That runs synthesis, the floorplan, placement, the abstract for the top, the
equivalence check and the early sign-off in turn, each stage saving its
database under ``build/bp_partition``. The whole run takes about two and a
half minutes on four threads.

.. image:: bp_partition_place.png

Floorplan
---------

The six SRAMs stand in a column against the west edge of the core, in
face-to-face pairs whose pin edges share a logic band. Every pin of these
macros lies on one edge, so the lower macro of each pair is mirrored.

=======================  ==================================  ======  ============
instance                 macro                               orient  origin (um)
=======================  ==================================  ======  ============
``u_acc_0.u_macro``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  R0      10.08, 816.48
``u_acc_1.u_macro``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  MX      10.08, 627.48
``u_bank_even.u_macro``  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  R0      10.08, 506.52
``u_bank_odd.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  MX      10.08, 336.42
``u_acc_2.u_macro``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  R0      10.08, 196.56
``u_acc_3.u_macro``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  MX      10.08, 7.56
=======================  ==================================  ======  ============

The bands are 51.3 to 52.0 um once each macro's lower edge is snapped to a
row, and back-to-back edges stand 2.2 and 2.9 um apart (the kit's 0.6 um
Metal4 spacing, snapped up to the next row). The die is
1569.12 x 963.90 um. All 253 pins are on the east edge, which faces the spine
in all four placements:

==========  ====  ===================  ===========================
group       pins  span (um from south)  next to
==========  ====  ===================  ===========================
geometry    77    665.7 to 850.5       the lanes
footprint   74    485.7 to 663.3       the projection band
clock       2     478.5 to 483.3       ``clk``, ``rst_n``
control     23    420.9 to 476.1
drain       67    257.7 to 418.5
test        10    231.3 to 255.3       scan ports and ``test_mode``
==========  ====  ===================  ===========================

Scan flops replace all 6,325 flops after the floorplan. After the first global
placement they are stitched into four chains of 1,579 to 1,582 flops, one per
horizontal stripe, and ``scan_en`` gets a tree of five levels and fanout 8
(1,171 buffers). The chain trace in the placement report follows every chain
from ``scan_in`` to ``scan_out`` through repair buffers. On a database with one
scan data pin cut it reported chain 3 stopping short and failed.

Results
-------

All figures are at the slow corner with ideal clocks, 5% derates and 0.2 ns
of setup uncertainty, after detailed placement.

==============================  ===============
figure                          value
==============================  ===============
WNS on clk                      +0.322 ns
TNS on clk                      0.000 ns
worst hold (ideal clocks)       -0.671 ns
placed instances                37,023
standard-cell area              684,196 um2
utilization (core less macros   77.2%
and halos)
global placement overflow       0.087
equivalence to the RTL          proved
early sign-off                  PARTIAL, no failing item
==============================  ===============

The worst setup paths are the accumulator reads, from the SRAM's output pin
straight into its capture flop::

    5.578    5.578 ^ u_acc_2.u_macro/A_DOUT[10] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.004    5.582 ^ g_port[2].u_port.read_data[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.347    5.904   library setup time
             0.322   slack (MET)

The deepest logic paths all meet with about 0.4 ns to spare. Note them for
the RTL, since the clock tree will take part of that margin:

=======  ===========================================  =============================================  ======
slack    from                                         to                                             levels
=======  ===========================================  =============================================  ======
+0.413   ``g_lane[0].u_lane.sample[6]``               ``g_lane[0].u_lane.weighted_high[25]``          23
+0.445   ``g_lane[3].u_lane.delta0[3]``               ``g_lane[3].u_lane.a0[23]``                     25
+0.460   ``g_lane[3].u_lane.fv3[2]``                  ``g_lane[3].u_lane.sample[19]``                 27
+0.475   ``u_partition_control.stage_first[6]``       ``g_port[0].u_port.write_data[31]``             28
+0.486   ``u_partition_control.weights[37]``          ``g_lane[0].u_lane.weighted_low[25]``           30
=======  ===========================================  =============================================  ======

Levels count the cells between the two flops other than buffers and
inverters. The weighting multiply (``sample`` or ``weights`` into
``weighted_*``) and the read-modify-write add into ``write_data`` are the
longest.

SRAM capture flops
------------------

On an interim RTL the reads from the projection banks missed by 0.21 ns,
because their capture flops had moved up to 800 um east towards their
readers. The first fix kept each SRAM's capture flops in a strip along its
pin edge. On the committed RTL of ``3f94fc6`` that strip did not help: the
flops slid along it, and those of accumulator 1 ended up to 592 um from their
pins. Cutting each strip into segments over eight output pins fixed it:

=========================  ==========  =====================================
capture flop placement     WNS         worst distance from its pin
=========================  ==========  =====================================
free                       +0.152 ns   772 um (projection bank)
one strip per SRAM         +0.129 ns   592 um (accumulator 1)
segments of eight pins     +0.327 ns   131 um (accumulator 1)
=========================  ==========  =====================================

The segments are kept. The clock tree is to tap the SRAM clocks about
0.9 ns ahead of the flops, which will add that much to these paths.

LANES = 2
---------

The same flow at ``LANES = 2`` (``make partition-place LANES=2
PARTITION_BUILD=build/bp_partition/lanes2``) placed 27,759 instances in a
1389.60 x 963.90 um die at 79.5% utilization, with WNS +0.314 ns and TNS 0.
On the earlier RTL of ``3f94fc6`` it missed by 0.585 ns: each lane wrote two
accumulators in different pairs of the column, and the path from
``g_lane[1].u_lane.update[21]`` to ``g_port[3].u_port.write_data[31]`` crossed
the column through six logic cells, one of them an XOR with 1.9 ns of slew.
The current RTL meets there too.

What failed or went unchecked
-----------------------------

* Hold fails by up to 0.671 ns into the SRAMs' data and address pins, whose
  hold time is 0.92 ns, because clocks are still ideal. The early SRAM clock
  taps and hold repair of the clock tree stage are meant to close it.
* Utilization is 77.2%, against 62% at the floorplan. Scan flops add about
  100,000 um2 and the scan enable tree, port buffers and repair the rest.
  The clock tree and its repair will add more, so routing congestion is the
  next risk.
* The equivalence check runs with its control rule off, since
  ``u_projection_window.head[0]`` resets to 1 and is stored inverted. With
  one clock no crossing goes unchecked, but glitches on clocks and resets are
  not looked for.
* The flow times func mode only. The chain links and the shift mode get no
  hold repair at placement, and shift was timed only by the early sign-off.
* The abstract in ``build/bp_partition/abstract`` (LEF and slow, typical and
  fast Liberty) comes from this placement with ideal clocks, so its timing is
  an estimate with no clock insertion delay.
* No scan shift simulation was run, and the power grid was neither analysed
  for drop nor checked beyond its construction.
