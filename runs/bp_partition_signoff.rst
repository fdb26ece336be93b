bp_partition: whole sign-off
============================

Release 1.0 (commit d0b4195)
----------------------------

The partition of release 1.0 (run record "Release 1.0") was built by
``make THREADS=8 signoff`` on a clean checkout, with the derived port
budgets, the derived ECO margins (0.13 ns setup, 0.08 ns hold), the core
width frozen at 1,370.40 um and fill up to the outline. Its whole run inside
``make signoff`` passed every check but the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.25479, recorded as 0.55002 (within 0.129)
    SIGNOFF FAIL bp_partition (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of the layouts before the new
port budgets, which took 0.3 ns of setup slack from the partition's inner
paths (the drain and status outputs now leave the top 4.3 to 5.2 ns). A run
with ``--record`` on the same layout wrote the new figures and passed
(1,047 s at four threads)::

    PASS  drc          3 of 3 items passed, 1029 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A third run into the folder that the top's configuration names, since the
top's ``levels`` check reads the partition's verdict there, ended::

    SIGNOFF PASS bp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================  ==============================================
figure                     value
=========================  ==============================================
setup, hold                +0.255 ns (slow), +0.054 ns (fast), both modes
clock latency, skew        1.457 ns, 0.146 ns
power, static IR drop      31.7 mW, 0.049% (0.58 mV)
cell area, die             599,345 um2, 1,390.56 x 963.90 um
coverage, mutants          100% of lines and branches; 96.7% of mutants,
                           100% of control mutants (survivor 4, proved by
                           ``make mutant-proofs``)
DRC, LVS                   main and extra rules clean; LVS passes
=========================  ==============================================

Layout of flow 1b8aa1b: metal fill (flow commit 1b8aa1b)
-----------------------------------------------------

The partition of flow commit ``1b8aa1b`` is the layout below, cell for cell
and wire for wire, with metal fill on Metal1 to TopMetal1 drawn by the
finishing step (``runs/metal_fill.rst``). The whole run, ``signoff run
signoff/bp_partition.toml -j 4 --record`` into its own folder, took
29 minutes while other jobs shared the machine, and passed::

    PASS  slack        39 of 39 items passed, 472 s
    PASS  lvs          11 of 11 items passed, 606 s
    PASS  drc          3 of 3 items passed, 1699 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1726 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

DRC ran the kit's main and extra rules, which include the filler rules
(widths, and spaces to fill and to drawn metal), and found nothing. The
density rules run at the top, whose GDS holds this one. Every figure that
sign-off recorded equals that of the run below (setup +0.550 ns, hold
+0.059 ns, clock latency 1.642 ns, skew 0.290 ns, power 32.0 mW, drop
0.056%), so ``runs/signoff.csv`` did not change: sign-off's extraction does
not count the fill, which the flow's own extraction does (setup +0.543 ns
there, against +0.575 ns without fill).

Layout of flow commit 4c4a711
-----------------------------

The routed partition of flow commit ``4c4a711`` (RTL ``aaf1da0``, the RTL
freeze) was run through every check in both modes (func at 6.451 ns and
shift at 40 ns) and passed. Its layout differs from the earlier run's below
in the input buffers, which now stand at the core edge beside their pins
(``runs/bp_partition_route.rst``). You repeat the run with::

    make partition-signoff

which runs ``signoff run signoff/bp_partition.toml`` with its report in
``build/bp_partition/signoff``. This run was made with ``-j 4 --record``
into its own folder and took 32 minutes; it wrote the partition's rows of
``runs/signoff.csv``.

Verdict
-------

The run ends::

    PASS  slack        39 of 39 items passed, 624 s
    PASS  lvs          11 of 11 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1862 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1895 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every other check (lock, design, size, structure, placement, grid,
crossings, antenna, equiv, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc, rtl, routing, power, macros, bench, coverage, ir,
gatesim) passed. DRC ran the kit's main and extra rules.

=========================  ================================================
figure                     value
=========================  ================================================
setup slack                +0.550 ns (func, slow corner), ``fp_valid`` to
                           ``u_footprint_writer.bank_address[12]``
hold slack                 +0.059 ns (func and shift, fast corner),
                           ``scan_in[1]`` to a scan data pin
clock latency, skew        1.642 ns mean, 0.290 ns (sign-off's figures)
port register skew         0.185 ns at the slow corner (at most 0.5)
power                      32.0 mW on the workload (typical corner)
static drop                0.056% (0.68 mV)
DRC                        no violation; SRAM insides not checked (the
                           kit's black boxes); density not checked
cells                      22,362 synthesized; 606,639 um2 of cells
die                        1390.56 x 963.90 um
wire                       1.77 m of signal wire
bench                      8 updates per cycle; 4.15 on the workload
coverage, mutants          100% of lines and branches; 96.7% of mutants,
                           100% of control mutants
=========================  ================================================

Setup slack rose from +0.319 ns to +0.550 ns and hold slack from +0.036 ns
to +0.059 ns. The worst setup path now starts at the ``fp_valid`` input,
whose buffer stands at the pin and drives the wire to the footprint writer.
The worst hold end is ``scan_in[1]`` to a scan data pin, whose wire from the
pin to its first buffer is now short. The flow's extracted report read that
end at +0.026 ns; why sign-off reads it 33 ps better was not looked into.

Mutant survivor 4 survives as before (see the earlier run below for the
reasoning). An equivalence run of the partition synthesized with that
mutation against the RTL (the equivalence checker, registers free, from
reset, ``scan_en`` at 0, the settings of ``make partition-equivalence``) had
not decided after 30 minutes and was stopped, so it neither proves nor
refutes that the mutant cannot change the ports; that probe is not part of
the repository.

Earlier run, flow c0316d1
-------------------------
The routed partition of flow commit ``c0316d1`` (RTL ``aaf1da0``, the RTL
freeze) was run through every check in both modes (func at 6.451 ns and
shift at 40 ns) and passed. Its layout differs from the earlier run's below
only in the timing ECO, which now extracts with the technology LEF's via
resistance and pads only the hold ends that miss the margin (see
``runs/bp_partition_route.rst``). You repeat the run with::

    make partition-signoff

which runs ``signoff run signoff/bp_partition.toml`` with its report in
``build/bp_partition/signoff``. This run was made with ``-j 3 --record``
into its own folder, beside the top's flow, and took 46 minutes; it wrote
the partition's rows of ``runs/signoff.csv``.

Verdict, flow c0316d1
---------------------

The run ends::

    PASS  slack        39 of 39 items passed, 380 s
    PASS  lvs          11 of 11 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 2657 s
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 2683 s
    PASS  mutants      2 of 2 items passed, 2779 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every other check (lock, design, size, structure, placement, grid,
crossings, antenna, equiv, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc, rtl, routing, power, macros, bench, coverage, ir)
passed. The record check is not applicable in a run that writes the
record.

=========================  ================================================
figure                     value
=========================  ================================================
setup slack                +0.319 ns (func, slow corner)
hold slack                 +0.036 ns (func and shift, fast corner)
clock latency, skew        1.557 ns mean, 0.380 ns (sign-off's figures)
power                      31.8 mW on the workload (typical corner)
static drop                0.084% (1.0 mV)
DRC                        no violation; SRAM insides not checked (the
                           kit's black boxes); density not checked
cells                      22,362 synthesized; 601,855 um2 of cells
die                        1390.56 x 963.90 um
wire                       1.79 m of signal wire
bench                      8 updates per cycle; 4.15 on the workload
coverage, mutants          100% of lines and branches; 96.7% of mutants,
                           100% of control mutants
=========================  ================================================

Hold slack fell from +0.076 ns to +0.036 ns: the ECO now brings each end
that misses to its 0.05 ns margin on the flow's extraction and leaves the
others as they are, where it padded every end before, and sign-off's fast
corner reads wire capacitance 12% lower than the flow does. The bench,
coverage and mutant checks ran on the bench whose resets act 0.1 ns after
start, and the gate-level runs from random and all-ones starts passed.

Mutant survivor 4 sets a window record's valid bit to 1 where
``step_ready`` reads it. A set's word counts are cleared in every cycle in
which its record is not valid, so ``bank_ready`` already implies a valid
record, except in the cycle in which the record is released. No test kills
the mutant. That it cannot change the ports is reasoned from the RTL here,
not proved.

Earlier run, flow 25b73b9
-------------------------
The routed partition of flow commit 25b73b9 (RTL ``aaf1da0``, the RTL
freeze), after its timing ECO, was run through every check in both modes
(func at 6.451 ns and shift at 40 ns) and passed. You repeat the run with::

    make partition-signoff

which runs ``signoff run signoff/bp_partition.toml`` with its report in
``build/bp_partition/signoff``. The layout was built by ``make ci-flow`` at
four threads. The run took 32 minutes on four threads, beside other jobs.

Verdict, flow 25b73b9
~~~~~~~~~~~~~~~~~~~~~

The run ends::

    PASS  slack        39 of 39 items passed, 640 s
    PASS  lvs          11 of 11 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1850 s
    PASS  mutants      2 of 2 items passed, 1926 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bp_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=========================  ================================================
figure                     value
=========================  ================================================
setup slack                +0.319 ns (func, slow corner)
hold slack                 +0.076 ns (func and shift, fast corner)
clock latency, skew        1.557 ns mean, 0.386 ns (sign-off's figures)
power                      31.8 mW on the workload (typical corner)
static drop                0.084% (1.0 mV)
DRC                        no violation; SRAM insides not checked (the
                           kit's black boxes); density not checked
cells                      22,362 synthesized; 602,716 um2 of cells
die                        1390.56 x 963.90 um
wire                       1.79 m of signal wire
bench                      8 updates per cycle; 4.15 on the workload
coverage, mutants          100% of lines and branches; 96.7% of mutants,
                           100% of control mutants
=========================  ================================================

The run before it, on the same layout with the pending rows of the earlier
layout still listed, passed every check as well, and failed only on those
rows, since nothing failed under them. It wrote the figures of
``runs/signoff.csv`` with ``--record``.

Mutant survivor 4 sets a window record's valid bit to 1 where
``step_ready`` reads it. A set's word counts are cleared in every cycle in
which its record is not valid, so ``bank_ready`` already implies a valid
record, except in the cycle in which the record is released. No test kills
the mutant. That it cannot change the ports is reasoned from the RTL here,
not proved.

Earlier run, RTL 8dcc02f
------------------------

The routed partition was signed off with every check, in both modes (func
at 6.451 ns and shift at 40 ns), on the layout from the RTL of commit
``8dcc02f``. You repeat the run with::

    make partition-signoff

which runs ``signoff run signoff/bp_partition.toml`` with its report in
``build/bp_partition/signoff``. The layout is the one that the detailed
router left with 1,958 violations at the east end of the projection band
(see the routing record), so the layout checks were expected to fail. The
run took 26 minutes on four threads.

Verdict
-------

The run ends::

    SIGNOFF FAIL bp_partition (not signed off): 18 passed; failed: mutants,
    gatesim, routing, antenna, power, ir, drc, lvs, slack, electrical,
    record; not applicable: frozen, rebuilt, levels, goals, faults

Its figures include a worst setup slack of -0.148 ns and a worst hold slack
of +0.045 ns over both modes and all corners, 594,190 um2 of cells and
1.89 m of signal wire.

=============  =======  ===============================================
check          result   figure or cause
=============  =======  ===============================================
lock           pass
design         pass     14 items
size           pass     21,991 of the 52,000 planned cells
bench          pass     13 items, the top's testbench with the
                        partition at ``u_partition_nw``
coverage       pass
mutants        error    bench does not build with a mutant inside
gatesim        error    bench does not build on the netlists
equiv          pass     scan_en held at 0, scan outputs not compared
rtl            pass
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        fail     1,199 shorts, 12 failing rule items
antenna        fail     1 net, ratio 357.66 against 200
power          error    workload does not build on the final netlist
ir             error    no power without the workload
drc            fail     7 rules, 625 markers, at the router's faults
lvs            fail     10 shorts
corners        pass
parasitics     pass
slack          fail     setup -0.148 ns, func at the slow corner
clocks         pass
electrical     fail     slew and capacitance at 7 and 5 pins
sdc            pass
constrained    pass
exceptions     pass
record         error    no row for the partition in runs/signoff.csv
levels         n/a      no hardened block inside the partition
goals          n/a      no goal with a bound
faults         n/a      no planted fault listed
=============  =======  ===============================================

The testbench and its assertions
--------------------------------

Every check that runs the top's testbench with the partition as a netlist
or with a mutant built in stops at the same line of the top's RTL, an
assertion that reads the partition's write registers by hierarchy::

    %Error: rtl/top/nokomis_fbp.sv:504:74: Can't find definition of
    'u_footprint_writer' in dotted scope/variable:
    'u_partition_nw.u_footprint_writer'

The same testbench passes all ten runs on the RTL (``bench``), and the
routed netlist is proved equal to the RTL (``equiv`` and ``rtl``, and the
project's own equivalence check on the routed netlist). The assertion has
to observe the partition at its ports, or be left out of the builds that
replace the partition, before ``mutants``, ``gatesim``, ``power`` and
``ir`` can run. That file belongs to the top's RTL.

Routing, LVS and antennas
-------------------------

The router's checker finds the faults that the detailed router left::

    fail shorts: 1199 shorts: net9323 to
      u_projection_window.g_bank[0].u_window.capture[53] on Metal2 at
      4.320 507.570 um, fp_data[6] to net7530 on Metal2 at 4.800 510.090 um
    fail rules/Short/Metal4: 532 ... _00443_ and clknet_3_2_0_clk at
      712.205 473.760 um

Most lie at the projection band's east end (x 600 to 850 um). A second
group lies in the 10 um between the die's west edge and the macro column
(x 4 to 10 um, y 395 to 510 um), where wires between the bands pass the
projection banks on the west. LVS sees ten of them as shorts, one between
VDD and VSS through a signal wire. The antenna check finds one net that
the flow's own check passed, the read address input of an accumulator
port::

    Net: _01485_
      Pin:   g_port\[2\].u_port.read_address\[0\]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    fail nets: 1 nets break an antenna rule: _01485_ on Metal3 ...
      (ratio 357.66, at most 200.00)

The kit's DRC deck marks the same places. Spacing on Metal2 to Metal5
(M2.b to M5.b) accounts for 619 of its 625 markers. One NW.b1 marker, at
(402.64, 456.21) um on the edge of the odd projection bank, is the only one
away from a router fault, and was not looked into::

    fail rule/M4.b: 372 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.'
      at (712.21, 459.25) in bp_partition, (803.50, 496.21) in bp_partition

Timing
------

Timing is clean but for one group of paths at the slow corner in func
mode::

    fail setup/func/slow_1p08V_125C: -0.14845 ns (at least 0),
      u_drain_unit.zero$_DFFE_PN0P_/Q to u_drain_unit.drain_data[1]$_DFF_P_/D;
      5 of 11961 endpoints miss, by 0.3316 ns in all

The path runs through a string of four inverters that repair added, two of
which drive 217 and 335 fF with slews of 1.2 to 1.4 ns. The same nets
break the electrical limits (``rebuffer8163`` to ``rebuffer8166``, slew up
to 2.76 ns against 2.51 ns, and 417 fF against 300 fF), and so does the
capture flop ``u_projection_window.g_bank[0].u_window.capture[53]``, whose
output reaches the window registers east of the column through the
congested band end. The projection banks' ``A_DIN[63]`` pins see 0.626 ns
of slew against the macro's 0.595 ns. All of these follow the detours
around the congested band end, so they are expected to move with the
floorplan fix rather than with repair settings.

Open items
----------

Every failing item stands in ``signoff/pending`` with its figure and cause.
Nothing of the run is signed off. The layout checks need a clean detailed
route first, and the four simulation checks need the top's assertion
changed. The ``record`` check needs a row in ``runs/signoff.csv``, which is
written by a run with ``--record``. It is left for the first run whose layout
checks pass, so that the row does not fix the figures of a broken layout.
Shift mode was timed (its setup, hold and electrical items pass where func
passes), but the scan chains were not flushed in simulation here.
