Scan shift and reset X simulations
==================================

Sign-off neither traces the scan chains nor looks for unknown control outputs
after reset, so the project runs two simulations of its own on both levels.
Both start from unknown registers in four states, with the kit's cell models
without timing and the SRAMs in their functional form.

The scan shift simulation writes each level's netlist from its layout, traces
the chains on the same database and compares the traced lengths with the
flow's own counts (the placed partition's chain trace and the top's stitching
log). The testbench then holds ``test_mode`` and ``scan_en`` at 1 with every
reset released, runs all clock ports together at 40 ns, and shifts three
patterns through every chain at once. Zeros flush the unknown start state, a
single walking one gives each chain's length, and a 32-bit pseudo-random stream
(more than twice the longest chain) must come out intact one chain length
later. The top runs whole, with its four partitions as their own netlists.

The reset X simulation asserts every reset from the unknown start, releases
them, and then applies each reset alone while the other domains run. It samples
every control output at each falling edge of its clock and fails on any
unknown value from four cycles after the first reset onwards.

==========================  ==================================================
target                      runs
==========================  ==================================================
``make scan-check``         partition (4 chains) and top (24 chains)
``make xcheck``             RTL of both levels, then both netlists
``make scan-check-cases``   cases that the scan check must refuse
``make xcheck-cases``       cases that the reset X check must refuse
``make checks``             all four
==========================  ==================================================

The netlists come from the placed layouts (``3_place.odb``) unless you give
``CHECK_STAGE=routed``, which takes ``6_final.odb`` of both levels. The targets
never rebuild a layout and fail if one is missing. Results and logs go to
``build/checks``.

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

Note that the flow's own chain trace will stop in the same way on every routed
layout until it also passes over delay cells.

Not checked
-----------

* The top has not been routed yet, so ``CHECK_STAGE=routed`` fails for the top
  targets.
* The simulations have no delays, so shift timing, hold on the chains and
  clock skew between the domains are left to timing sign-off. All clock ports
  run in phase from one testbench clock.
* Capture is not simulated. The scan check never drops ``scan_en`` with
  ``test_mode`` at 1, so it does not show that the reset bypass and the forced
  clock gates hold a loaded pattern through capture.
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
