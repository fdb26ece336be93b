APB reset in the bridge and the geometry address reset
======================================================

Two faults of the frozen RTL (``aaf1da0``) were mended at commit
``cec8b4d``, and both levels were laid out again on it.

APB reset during an access
--------------------------

The bench's ``apb_reset`` run gained a sweep of ``apb_rst_n`` pulses under
an access that the core half is carrying out: pulses of 0.15 to 18.45 ns at
73 points 3.3 ns apart at the rated clocks, and of 22.15 to 34.25 ns with
``clk`` at 8 and 10 ns. Each pulse is followed by a read of ``ID`` or
``IRQ_ENABLE`` started at the first ``apb_clk`` edge after the release. On
the RTL of the freeze the run failed with 21 error lines, the first of
them::

  ERROR at 107154.9 ns, cycle 16608: ID read after an APB reset pulse of 0.15 ns at 55.1 ns into a geometry high-word read (done 0): a7d42b33 with pslverr 0, expected 4e4b4642
  ERROR at 108454.9 ns, cycle 16809: IRQ_ENABLE read after an APB reset pulse of 0.15 ns at 61.7 ns into a geometry high-word read (done 0): a7d42b33 with pslverr 0, expected 00000005

With the bench's 20-error stop lifted, 40 reads came back wrong: 17 with
the short pulses, 7 at ``clk`` 8 ns and 16 at 10 ns. A cut register read
never failed, since a register answers in one cycle.

The core half acknowledged an access in ``WAIT`` whatever the APB half's
reset had done meanwhile. The APB half's acknowledge synchronizer is
cleared by its own reset, so it started the next access at once and took
the stray acknowledge, with the old response, as that access's answer.

The core half now finishes an access during which it sees ``apb_up`` low
without acknowledging it. After its reset the APB half keeps ``apb_up``
low and starts no access until the core half reports, through a new
synchronized signal (``apb_down_seen``), that it has seen ``apb_up`` low
while idle. The APB half needs that report in two samples in a row,
because the first sample can resolve to the level that the core half left
as it started an access. The core half cannot leave idle without seeing
``apb_up`` high, so a core clock too slow to see a short pulse is covered
too. The metastable case is argued here, and no simulation shows it.

===============================================  =================  ==============
``apb_reset`` run                                RTL of the freeze  ``cec8b4d``
===============================================  =================  ==============
result                                           BENCH FAIL         BENCH PASS
wrong reads after a release (stop lifted)        40                 0
===============================================  =================  ==============

Geometry address under the core reset
-------------------------------------

The geometry macros' enable, write and address registers shared one
asynchronous reset on ``rst_n`` and drove both macros directly. A core
reset just before the ``clk`` edge of a geometry write could clear them at
different times, so that a macro sampled enable and write still high with
its address partly cleared, and the entry's data went to another entry. A
zero-delay simulation clears the three together and cannot show it.

The address register now has no reset. Enable and write keep theirs, so a
reset can at most cancel or spoil the write in progress, which completes
with ``apb_pslverr`` and is written again. ``make address-reset-check``
traces every ``A_ADDR`` bit of both macros to its launching registers in
the synthesized and the routed netlists.

====================  ==================================  ====================================
address reset check   RTL of the freeze                   ``cec8b4d``
====================  ==================================  ====================================
synthesized netlist   FAIL, 16 of 16 bits on ``rst_n``    PASS, 8 registers, ``RESET_B`` tied
routed netlist        FAIL, 16 of 16 bits                 PASS
====================  ==================================  ====================================

Layout
------

The partition's RTL is untouched, and its rebuild gave release 1.2's DEF.
The top was laid out again from synthesis on the same flow and settings. Its
global route ended without overflow, and its whole sign-off run with
``--record`` passed (SIGNOFF PASS, 30 passed) and renewed the top's record.

================================  ===================  =================
top                               release 1.2          ``cec8b4d``
================================  ===================  =================
synthesized cells                 41,487               41,417
timed endpoints                   23,619               23,635
setup slack, slow corner          +0.198 ns            +0.179 ns
hold slack, fast corner           +0.046 ns            +0.054 ns
cell area                         723,991 um2          726,990 um2
wire length                       3.739 m              3.757 m
power and drop, filter mode       197.6 mW, 0.141%     198.7 mW, 0.129%
global route overflow             0                    0
================================  ===================  =================

The stray-acknowledge case rests on the reasoning above for a metastable
sample of ``apb_down_seen``, and the geometry address case on the structural
check; neither is shown by a simulation with delays.
