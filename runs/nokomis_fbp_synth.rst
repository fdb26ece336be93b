nokomis_fbp first synthesis
===========================

The top level was synthesized at the slow corner against the 6.451 ns clock,
with the four partitions as boxes of the partition's slow Liberty view and the
two geometry SRAMs as macros. You repeat it with ``make top-synth``; the
outline below comes from the first step of ``make top-floorplan``, which sizes
the die from this netlist.

Run
---

============================  ==============================================
RTL                           commit c697ed0 (``LANES`` = 2)
flow                          commit 59216cc
partition view                abstract of the placed partition, 1389.60 x 963.90 um
constraints                   func mode, clk 6.451 ns, apb_clk 20 ns, pix_clk 10 ns
============================  ==============================================

Cells and area
--------------

The counts cover the top's own cells; partitions and SRAMs are left out.

============================  ==============  ==============
item                          cells           area (um2)
============================  ==============  ==============
all standard cells            42,506          620,156
flip-flops                    5,521           270,710
buffers and inverters         6,548           41,510
scan growth, estimated        5,521 flops     80,138
============================  ==============  ==============

The design review (finding R10) sized the spine for 33,000 cells, so the
netlist is 29% larger. The locked limits plan 66,000 cells, which leaves room.
The synthesis estimate of the layout meets the clock with 0.14 ns to spare. Timed on the netlist alone,
with ideal clocks and no repair, the worst path runs from a FIR coefficient
register (``u_config_regs.fir_coef[201]``) into the FIR product register
``u_fir_filter.partial_high[12][23]`` at -1.53 ns. Placement with its repair
takes these paths to +0.35 ns (see the placement record).

Outline
-------

The floorplan step derives the die from these figures. Each west channel
carries its interface on Metal3 and Metal5 at 4.76 tracks per um, used to 60%,
and the spine holds the cells with the scan growth at 65% beside the two SRAMs
standing back to back with their halos::

    outline: apb    channel  84 signals, 4.76 tracks/um at 60% use, 30.24 um
    outline: middle channel  96 signals, 4.76 tracks/um at 60% use, 34.02 um
    outline: output channel  91 signals, 4.76 tracks/um at 60% use, 34.02 um
    outline: 42506 cells, 5521 flops, 620156 um2, 80138 um2 more with scan
    outline: spine 634.56 um wide for 1077377 um2 of rows at 65% and 207202 um2 of SRAMs with halos
    outline: partitions 1389.60 x 963.90 um, die 3423.36 x 2033.64 um, 6.962 mm2

============================  ==============================================
item                          value
============================  ==============================================
partition                     1389.60 x 963.90 um, four times
channels                      30.24 um (APB), 34.02 um (middle), 34.02 um (output)
spine                         634.56 um wide
die                           3423.36 x 2033.64 um = 6.962 mm2
============================  ==============================================

The die is over 6.9 mm2 and under the 7 mm2 limit, with 0.038 mm2 (0.5%) to
spare. Against the design review's estimate of about 6.7 mm2, the partition
came out 90 um wider and 76 um lower than its 1,300 x 1,040 um (finding R9),
and the spine 175 um wider than its 460 um for the larger top. The one lever
at the top that leaves the partitions alone is the spine's utilization. At 69%
in place of 65% the spine would shrink by 30 um and the die to 6.90 mm2. That
was not taken, because the placed spine already stands at 65% with the repair
buffers and has to route the traffic of four partitions.

With the partition built at ``LANES`` = 4 (1559.52 x 963.90 um, an earlier view
of the same make target), the same step gave 3760.32 x 2033.64 um, 7.647 mm2.
No setting of the top can absorb that: even a spine at 100% would leave the die
at 7.27 mm2, because the four partitions alone then take 6.0 mm2.

What was not checked
--------------------

* The netlist has not been proved equal to the RTL, and the rtl and equiv
  checks of sign-off have not run.
* The partition view is one that the partition's make target wrote from its
  placed layout before its clock tree, so its clock latency counts as zero.
* Shift mode was not synthesized separately. The same SDC with case analysis
  times it at sign-off.
