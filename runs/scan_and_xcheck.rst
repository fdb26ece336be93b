Scan and reset X simulations
============================

Sign-off neither traces the scan chains, nor simulates a capture, nor looks for
unknown control outputs after reset, so the project runs three simulations of
its own on both levels. All start from unknown registers in four states, with
the kit's cell models without timing and the SRAMs in their functional form.

The scan shift simulation writes each level's netlist from its layout, traces
the chains on the same database and compares the traced lengths with the
flow's own counts (the placed partition's chain trace and the top's stitching
log). The testbench then holds ``test_mode`` and ``scan_en`` at 1 with every
reset released, runs all clock ports together at 40 ns, and shifts three
patterns through every chain at once. Zeros flush the unknown start state, a
single walking one gives each chain's length, and a 32-bit pseudo-random stream
(more than twice the longest chain) must come out intact one chain length
later. The top runs whole, with its four partitions as their own netlists.

The scan capture simulation loads a pattern in which every reset synchronizer
flop holds 0, gives one capture clock with ``scan_en`` at 0, ``test_mode`` at
1 and every reset port released, and unloads. It is described under Scan
capture below.

The reset X simulation asserts every reset from the unknown start, releases
them, and then applies each reset alone while the other domains run. It samples
every control output at each falling edge of its clock and fails on any
unknown value from four cycles after the first reset onwards.

============================  ================================================
target                        runs
============================  ================================================
``make scan-check``           partition (4 chains) and top (24 chains)
``make xcheck``               RTL of both levels, then both netlists
``make scan-check-cases``     cases that the scan check must refuse
``make scan-capture``         partition and top, ``test_mode`` at 1
``make scan-capture-cases``   both levels with ``test_mode`` at 0, which must
                              fail
``make scan-trace-flow``      the flow's chain trace on the partition layout,
                              and on two altered copies
``make xcheck-cases``         cases that the reset X check must refuse
``make checks``               all of the above
============================  ================================================

The netlists come from the placed layouts (``3_place.odb``) unless you give
``CHECK_STAGE=routed``, which takes the final ``6_final.odb`` of both levels
(the flow's variant ``eco``). The targets
never rebuild a layout and fail if one is missing. Results and logs go to
``build/checks``.

Routed run on the current layouts (flow 4c4a711)
------------------------------------------------

``make checks-routed`` on both levels' layouts with the partition's input
buffers at their pins passed: the four chains of the partition (1,444,
1,444, 1,444 and 1,442 flops) and the 24 of the top shift every pattern
(``SCAN PASS: 4 chains``, ``SCAN PASS: 24 chains``), the capture cycle
passes with the synchronizer flops at 0 (``CAPTURE PASS: 4 chains, 2
synchronizer flops at 0`` and ``24 chains, 14 synchronizer flops at 0``),
no control output is unknown after reset (5 at the partition, 7 at the top,
on the RTL and on both routed netlists), and every bad case fails as it
must.

Earlier routed run on the layouts of flow e75e1d4 and partition c0316d1
-----------------------------------------------------------------------

``make checks-routed`` on both levels' current layouts, whose top has its
scan enable and ``test_mode`` trees built again after the placement with
the ports, passed: the four chains of the partition (1,444, 1,444, 1,444
and 1,442 flops) and the 24 of the top shift every pattern, the capture
cycle captures every flop alike whether the reset synchronizer flops were
loaded with 0 or with 1, with no flop unknown, no control output is unknown after reset, every bad case fails as it must,
and the via-resistance cases pass the kit's LEF and stop on the LEF without
Via1's resistance.

Routed run on the ECO layouts (flow 25b73b9, RTL aaf1da0)
--------------------------------------------------------

``make checks-routed`` on both levels' ECO layouts passed: the four chains
of the partition and the 24 of the top shift every pattern, the capture
cycle leaves every synchronizer flop at 0 in test mode, no control output
is unknown after reset (five at the partition, seven at the top), and
every bad case fails as it must. The first try stopped in the bad cases::

    scan break: chain 1 has 0 flops in build/checks/routed/bp_partition.v
    scan break: chain 1 is too short to cut

The case maker (``scripts/scan_break.py``) followed buffers and inverters
only. The routed partition holds 528 delay cells, many of them on scan
links since the two-margin hold repair, and chain 1 meets one before its
first flop. It follows delay cells too
since commit f47eb56, and then finds 1,444, 1,444, 1,444 and 1,442 flops.

Earlier run
-----------

Run
---

=========================  ===================================================
checks and RTL             commit 9c913f5
partition layout           placed database of 02:53, routed database of 02:49
top layout                 placed database of 03:00, not yet routed
time                       20 s for ``make checks`` on 4 threads, 5 s for the
                           routed partition
=========================  ===================================================

=========================  =======  ==========================================
target                     time     result
=========================  =======  ==========================================
``scan-check-partition``   3.3 s    pass
``scan-check-top``         12.4 s   pass, whole top with four partitions
``scan-check-cases``       9.5 s    five cases refused
``xcheck-rtl``             1.2 s    pass on both levels
``xcheck-partition``       2.2 s    pass
``xcheck-top``             3.8 s    pass
``xcheck-cases``           1.2 s    two cases refused
=========================  =======  ==========================================

Chain lengths
-------------

Every chain had the length that the trace and the flow gave, showed exactly one
walking one and no unknown bit after the flush, and passed its random stream
(2,948 to 4,304 bits) unchanged. No chain has an inverting link.

=========================  ==========  ==========  ==========  ============
chains                     trace       flow        simulated   random bits
=========================  ==========  ==========  ==========  ============
partition 0, 1, 2          1442        1442        1442        2948
partition 3                1440        1440        1440        2950
top 3, 7, 11, 15           1440        1440        1440        2950
top 0 to 15, the others    1442        1442        1442        2948
top 16 to 20 (``clk``)     705         705         705         3685
top 21 (``clk``)           703         703         703         3687
top 22 (``apb_clk``)       86          86          86          4304
top 23 (``pix_clk``)       290         290         290         4100
=========================  ==========  ==========  ==========  ============

The trace puts 5,766 scan flops of the partition and 4,604 of the top on their
chains, each exactly once::

    scan trace: 5766 of 5766 scan flops on chains, 0 faults
    scan trace: 4604 of 4604 scan flops on chains, 0 faults

Reset X results
---------------

============================  ======  =======  =========  ==================
output                        level   samples  RTL        placed netlist
============================  ======  =======  =========  ==================
``s_axis_tready``             top     432      known      known
``m_axis_tvalid``             top     432      known      known
``m_axis_tlast``              top     432      known      known
``irq``                       top     432      known      known
``apb_pready``                top     139      known      known
``apb_pslverr``               top     139      known      known
``pix_clk_out``               top     558      known      known
``ctl_taken``                 part.   3176     known      known
``ctl_released``              part.   3176     known      known
``ctl_busy``                  part.   3176     known      known
``drain_valid``               part.   3176     known      known
``drain_last``                part.   3176     known      known
============================  ======  =======  =========  ==================

Before any reset, six of the top's seven outputs and all five of the
partition's were unknown (``pix_clk_out`` follows ``pix_clk`` at once), which
shows that the runs do start from unknown registers. Between the resets, the
top filters a row of four beats twice and completes five APB transfers (``ID``
reads back 0x4E4B4642). The partition drains a tile of zeros, computes one
projection of a two-row footprint (one ``ctl_taken``, one ``ctl_released``,
512 busy cycles with ``LANES`` = 2), drains it and is reset in the middle of a
third drain.

Scan capture
------------

Each reset synchronizer has both of its flops in the chains. In test mode its
output mux passes the reset port, so a 0 shifted into a synchronizer must not
reach any reset pin during capture. The testbench shows this in four steps:

#. It finds the chain and position of every synchronizer flop with walking
   ones, watched at the flop's ``Q`` pin in the netlist (three passes for the
   partition, five for the top, with a binary code of the chain number).
#. It loads one pseudo-random pattern three times, with the synchronizer flops
   at 1, at 0 and at 1 again, and gives one capture clock after each load. Each
   capture is unloaded while the next pattern is loaded.
#. It takes the reset image. The pattern and then its inverse are loaded, the
   reset ports are pulsed low between two shift edges, and the chains are
   unloaded. A flop that unloads the same known value both times is reset by
   the ports.
#. It compares the unloaded captures flop by flop, with the synchronizer flops
   left out.

The check passes only if all of the following hold:

* every flop unloads the same value after the capture with the synchronizers
  at 0 as after the capture with them at 1, which is its functional next value,
* the two captures with the synchronizers at 1 agree flop by flop, so that a
  capture depends on the loaded pattern alone,
* the capture changes at least one flop, and at least one flop that the ports
  reset captures a value other than its reset value, so that a reset during
  capture would be seen.

The testbench forces the read data of every SRAM to 0. The SRAMs are clocked
in shift and capture alike, so their read data depends on earlier patterns.
Without the force, 192 flops of the partition captured unknown values from the
first load and known ones from the repeated load, and the second condition
failed.

=========================  ===================================================
checks and RTL             commit 33e20da
placed layouts             partition of 06:57, top of 04:36
routed layouts             partition of 03:57, top of 04:29
time                       7 s for the partition, 17 s for the top, 13 s for
                           both failing cases, on 4 threads
=========================  ===================================================

==========  ======  ========  ==========  ========  ==========  ======  ======
level       stage   flops     changed     reset     away        differ  result
                    compared  by capture  by ports  from reset
==========  ======  ========  ==========  ========  ==========  ======  ======
partition   placed  5,771     896         107       43          0       pass
top         placed  27,682    5,029       1,771     776         0       pass
partition   routed  5,771     896         107       43          0       pass
top         routed  27,682    5,029       1,771     776         0       pass
==========  ======  ========  ==========  ========  ==========  ======  ======

The top's counts take in its four partitions, which run as their own netlists.
The flops reset by the ports are exactly the flops whose reset pin is not tied
high in the netlist: 107 in the partition besides its two synchronizer flops,
and 1,343 of the top's own besides its six, plus four times 107. Every one of
them therefore takes its reset from the port in test mode.

With ``test_mode`` at 0 in the capture cycle (shift still runs at 1), the
synchronizers at 0 reset their domains as soon as ``scan_en`` falls, and the
check fails on both levels::

    capture: 502 flops differ from the capture with the synchronizers at 1, 43 of 43 at their reset value
    capture: 3505 flops differ from the capture with the synchronizers at 1, 776 of 776 at their reset value

Beyond the flops that are reset, about 460 flops of the partition and 2,700 of
the top differ because their inputs come from reset flops.

Failing cases
-------------

Each case is made in ``build/checks`` from the current inputs, or kept in
``tests/scan/cases``, and its target passes only if the check fails with the
expected message.

=============================================  =============================================
case                                           how the check failed
=============================================  =============================================
partition netlist, flop 721 of chain 1 has     chain 1 is -1 flops long, 1480 of 2948 random
its scan input tied to 0                       bits corrupted
partition netlist, scan inputs of flop 480 of  chain 0 is 1922 flops long, chain 3 is 960
chain 0 and flop 960 of chain 3 swapped
trace with a chain that stops short            unexpected trace line, arguments refused
top trace without chain 7                      chains [7] missing of 24
trace whose chain 3 differs from the flow      chain 3 traced with 10 flops, the flow counted 11
top RTL, ``slot_valid`` of the output store    ``m_axis_tvalid`` unknown in all 1144 samples,
without reset                                  and the filter rows do not come out
partition RTL, ``drain_valid`` without reset   ``drain_valid`` unknown in 11 of 3176 samples,
                                               during each reset
partition netlist, capture with ``test_mode``  502 flops differ from the capture with the
at 0                                           synchronizers at 1
top netlists, capture with ``test_mode`` at 0  3,505 flops differ
flow's trace, middle scan flop's scan data     chain 2 stops after 1,387 flops, 57 flops on no
pin cut                                        chain, error raised
=============================================  =============================================

Routed partition
----------------

The first run on the routed partition stopped at its trace. The flow's chain
trace passes over buffers and inverters only, and hold repair has put delay
cells (``sg13g2_dlygate4sd*``) on the shift paths, so the trace lost most
flops::

    scan trace: chain 0 stops after 683 flops short of scan_out[0]
    scan trace: 922 of 5766 scan flops on chains, 4848 faults

The checks now use a trace of their own on both levels, which passes over
delay cells too, and hold its lengths to the flow's placed counts, since
routing must not change a chain. On the routed partition it found all four
chains at their placed lengths, and both simulations passed.

=========================  =================  =================
routed partition           before             after
=========================  =================  =================
flops on chains            922 of 5766        5766 of 5766
scan shift                 not run            pass
reset X                    not run            pass
=========================  =================  =================

The flow's own chain trace now passes over every cell with one signal input
and one signal output whose Liberty function is that input or its complement,
which takes in the delay cells, and counts the inverting ones for parity.
Antenna cells have no output and are not followed. ``make scan-trace-flow``
runs it on the partition layout of the chosen stage, then on a copy with an
inverter put before the middle scan flop's scan data pin, which must show one
inverting link, and on a copy with that pin cut, which must fail. The same
trace in the placement report still finds every chain.

=========================  =================  =================
flow's chain trace         buffers and        single-input
                           inverters only     cells
=========================  =================  =================
placed partition           5773 of 5773       5773 of 5773
routed partition           2789 of 5773       5773 of 5773
added inverter             not run            one chain with 1
                                              inverting link
cut scan data pin          not run            fails, chain 2
                                              stops short
=========================  =================  =================

Not checked
-----------

* The shift and reset X simulations have been run on the placed top only. The
  capture simulation ran on both stages.
* The simulations have no delays, so shift timing, hold on the chains and
  clock skew between the domains are left to timing sign-off. All clock ports
  run in phase from one testbench clock.
* Only one capture clock and one pattern are simulated, with every clock port
  pulsed together and no delays. Capture timing, skew between the domains and
  hold on the capture paths are left to timing sign-off.
* The SRAMs are forced to read 0 in the capture simulation, so the paths from
  their read data are not captured as they are on a tester.
* The capture rule compares the netlist with itself. It finds every effect of
  the synchronizers, but it does not show that the functional next values are
  those of the RTL, which the equivalence checks cover.
* The capture simulation reaches the synchronizer flops by their instance
  names in the netlist, so it stops with an elaboration error if synthesis
  names them differently.
* The top's partitions are the partition's current netlist. The top was placed
  against the partition's abstract, which is checked only through its ports.
* Inputs are held at known values, and only one seed is run. An unknown
  input, a backprojection tile at the top, and geometry SRAM reads after
  ``rst_n`` are not exercised, so an unknown that reaches a control output only
  on such paths would be missed.
* Data outputs (``m_axis_tdata``, ``apb_prdata``, ``pix_data_out``,
  ``drain_data``) are not checked.
* The top's own trace is checked against the stitching log and by simulation,
  but no broken top layout has been fed to it.
