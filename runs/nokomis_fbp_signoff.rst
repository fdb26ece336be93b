nokomis_fbp: whole sign-off
===========================

Release 1.0 (commit d0b4195)
----------------------------

The top of release 1.0 (run record "Release 1.0"), with the spine frozen at
596.16 um, the derived ECO margins (0.30 ns setup, 0.09 ns hold) and fill up
to the outline, built on the views of the release partition. Its step in
``make signoff`` was stopped a minute in, and the whole run was made again
with ``--record`` (2,213 s at eight threads). Every check passed but
``levels``, which read the partition's verdict from the run inside
``make signoff``, the one that failed on its stale record::

    PASS  drc          3 of 3 items passed, 2205 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bp_partition: build/bp_partition/signoff/report.json says FAIL
    SIGNOFF FAIL nokomis_fbp (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

Once the partition's run in that folder had passed, the top's whole run was
made once more on the same layout (2,221 s)::

    SIGNOFF PASS nokomis_fbp: 31 passed; not applicable: frozen, rebuilt, faults

The kit's density rules pass on the die, Metal2 among them (37.05%).

=========================  ==============================================
figure                     value
=========================  ==============================================
setup, hold                +0.365 ns (slow), +0.122 ns (fast), both modes
clock latency, skew        2.576 ns, 0.101 ns (the top's own registers)
power, static IR drop      172.9 mW, 0.074% (0.89 mV)
cell area, die             731,363 um2, 3,386.88 x 2,033.64 um
coverage, mutants          100% of lines and branches; 96.7% of mutants,
                           95% of control mutants (survivors 20 and 97)
DRC, LVS                   main, extra and density rules clean; LVS passes
=========================  ==============================================

Layout of flow commit 1b8aa1b: metal fill and the density rules
---------------------------------------------------------------

The top of flow commit ``1b8aa1b``, routed again on the views of the filled
partition and with its own metal fill (``runs/metal_fill.rst``), was run
through every check in both modes, now with the kit's density rules
(``[decks] density = true``). The partition's macro entry now names the
partition's own passed run (``report = "build/bp_partition/signoff/report.json"``):
a first run of this layout, before that line, stopped LVS with the error
``inside/bp_partition: nothing shows that this macro is clean``, since that
report was not where sign-off looks by default, and was stopped.

The whole run, ``signoff run signoff/nokomis_fbp.toml -j 8 --record`` into
its own folder, took 80 minutes, of which the density deck alone took 59
(3,530 s; its 800 x 800 um window rules take about 12 minutes a layer on
Metal1 and Metal2). It ends::

    PASS  lvs          11 of 11 items passed, 1636 s
    OPEN  drc          3 of 4 items passed, 4786 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1693.44, 1016.82) in nokomis_fbp [open: global Metal2 density 33.37% against the kit's minimum of 35% ...]
            note: black boxes, not checked inside: bp_partition (passed in build/bp_partition/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_updates_per_cycle: 8 (at least 16) [open: 8.0 against 16.0: ...]
    SIGNOFF OPEN nokomis_fbp (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, faults, record

Every other check (lock, design, size, structure, bench, placement,
antenna, grid, crossings, equiv, parasitics, electrical, slack, corners,
macros, coverage, constrained, clocks, exceptions, sdc, gatesim, power,
routing, ir, rtl, mutants, lvs) passed. The main and extra rules found
nothing; the density deck reports its densities as Activ 37.02%, GatPoly
18.03%, Metal1 40.65%, Metal2 33.37%, Metal3 35.07%, Metal4 40.75%, Metal5
48.49%, TopMetal1 39.59% and TopMetal2 39.72%, and every 800 x 800 um
window rule passed.

=========================  ================================================
figure                     value
=========================  ================================================
setup slack                +0.245 ns (func, slow corner),
                           ``u_apb_bridge.u_apb_core_half.reg_addr[5]`` to
                           ``u_config_regs.read_coef_value[2]``
hold slack                 +0.099 ns (fast corner)
power                      174.5 mW on the workload (typical corner)
static drop                0.083% (1.00 mV)
cells                      41,309 synthesized; 723,526 um2 of cells
die                        3,386.88 x 2,033.64 um (6.888 mm2)
wire                       3.59 m of signal wire
mutants                    93.3%, 95% of control mutants
=========================  ================================================

Sign-off's extraction leaves the fill out (see ``runs/metal_fill.rst``);
the flow's extracted report, which counts it, reads setup +0.390 ns and
hold +0.110 ns.

Layout of flow commit 4c4a711
-----------------------------

Current layout (flow commit 4c4a711, RTL aaf1da0)
-------------------------------------------------

The routed top of flow commit ``4c4a711``, on the views and GDS of the
partition's layout of the same commit (SIGNOFF PASS, see
``runs/bp_partition_signoff.rst``), was run through every check in both
modes (func at 6.451 ns and shift at 40 ns). You repeat the run with::

    make top-signoff

This run was ``signoff run signoff/nokomis_fbp.toml -j 8 --record`` into
its own folder, with nothing else heavy on the machine; it took 53 minutes,
most of it the kit's DRC deck with its main and extra rules, and wrote the
top's rows of ``runs/signoff.csv``. It ends::

    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  power        5 of 5 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  lvs          11 of 11 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 3167 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_updates_per_cycle: 8 (at least 16) [open: 8.0 against 16.0: ...]
    SIGNOFF OPEN nokomis_fbp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every other check (lock, design, size, structure, placement, grid, antenna,
parasitics, electrical, slack, corners, crossings, equiv, macros, coverage,
clocks, constrained, exceptions, sdc, bench, routing, ir, rtl) passed. The
only open item is the throughput goal, which the locked limit states for
``LANES`` = 4 (see the README).

=========================  ================================================
figure                     value
=========================  ================================================
setup slack                +0.278 ns (func, slow corner), ``port_select``
                           to ``m_axis_tdata[17]``; +0.357 ns register to
                           register
hold slack                 +0.094 ns (func, fast corner), ``scan_in[1]``
                           to ``u_partition_nw/scan_in[1]``
clock latency, port skew   2.728 ns mean on ``clk`` (slow); port register
                           skew 0.088 ns (at most 0.5)
power                      174.4 mW on the workload (typical corner), each
                           partition at the 32.05 mW of its own run
static drop                0.057% (0.69 mV)
DRC                        no marker from the kit's main and extra rules;
                           density not checked
LVS                        passes; the partitions and geometry SRAMs are
                           black boxes, the partition's own run passed
routing                    no marker, open or short; 3.82 m of signal wire
die                        3,386.88 x 2,033.64 um (6.888 mm2)
bench                      17 items; 8 updates per cycle, 4.15 on the
                           workload
coverage, mutants          100% of lines and branches; 93.3% of mutants,
                           95% of control mutants (survivors 18, 20, 97)
=========================  ================================================

Two earlier runs on this layout went into their own folders. A whole run
with the kit's main rules only (``[decks] extra_rules = false``, as the
release bars do for a design of over 10,000 cells) took 25 minutes and gave
the same verdict and figures. A DRC run alone with the extra rules
(``--only drc -j 8``, from a copy of the configuration without that
setting) then passed in 48 minutes. The extra rules' parts had looked far
slower before: in the stopped run on the layout of ``e75e1d4`` below, which
ran beside the clean-checkout CI run, two of their six parts took 1 hour
48 minutes and 2 hours 8 minutes, where the same parts took 11 and 12
minutes here with nothing else heavy on the machine. The setting was taken
out again, and this run is the whole run with every rule.

A whole run with the main rules alone on the layout of ``e75e1d4``
(``-j 8 --record`` into its own folder, 26 minutes, before the partition's
input buffers moved) passed them with no marker, so the six-site
gap between the geometry SRAMs clears the 260 NW.b1 markers of the layout
of ``25b73b9``. It failed only on the pending DRC row, which nothing failed
under any more, and its record was not kept::

    FAIL  drc          3 of 4 items passed, 1578 s
            fail pending/*: nothing fails under the pending row nokomis_fbp:drc:*: remove the row
    SIGNOFF FAIL nokomis_fbp (not signed off): 28 passed; failed: drc; open: goals; not applicable: frozen, rebuilt, faults, record

Layout of flow commit e75e1d4 (RTL aaf1da0)
-------------------------------------------

The routed top of flow commit ``e75e1d4``, with the partition's views and
GDS from the partition's layout of ``c0316d1`` (SIGNOFF PASS, see
``runs/bp_partition_signoff.rst``), was given a whole sign-off run in both
modes with ``make top-signoff``'s command, here ``signoff run
signoff/nokomis_fbp.toml -j 4 --record`` into its own folder. The run was
stopped after 2 hours 57 minutes, before its end, to leave the machine to
the clean-checkout CI run: the kit's DRC deck, split by sign-off into six
parts and a tiled part, had finished two parts with no marker and was still
in the other four (the largest at 17 GB of memory) after 2 hours 40 minutes.
LVS, gate-level simulation and mutants were queued behind them and had not
started, and the run wrote no verdict and no report. These were its
results::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  placement    3 of 3 items passed, 281 s
    PASS  crossings    7 of 7 items passed, 334 s
    PASS  antenna      1 of 1 items passed, 465 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   19 of 19 items passed, 531 s
    PASS  slack        45 of 45 items passed, 532 s
    PASS  corners      12 of 12 items passed, 533 s
    PASS  grid         7 of 7 items passed, 580 s
    PASS  bench        17 of 17 items passed, 821 s
    PASS  coverage     3 of 3 items passed, 939 s
    PASS  clocks       22 of 22 items passed, 950 s
    PASS  constrained  19 of 19 items passed, 950 s
    PASS  exceptions   3 of 3 items passed, 950 s
    PASS  sdc          22 of 22 items passed, 951 s
    PASS  routing      6 of 6 items passed, 1081 s
    PASS  power        5 of 5 items passed, 1433 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  rtl          7 of 7 items passed, 1594 s
    PASS  macros       11 of 11 items passed, 8845 s

Its figures, from the check logs: setup +0.236 ns and hold +0.095 ns (the
earlier ``--only electrical,slack`` run on the same layout), static drop
0.06% (0.78 mV) on VDD and 0.05% on VSS. The electrical check, which failed
on the layout of ``b100f9a`` at one SRAM data input and at
``s_axis_tvalid``'s missing port buffer, passes.

The checks that the stopped run had not reached, and those whose figures
``runs/signoff.csv`` records, then ran on the same layout in a run of their
own (``signoff run signoff/nokomis_fbp.toml --only
placement,routing,slack,power,ir,lvs,gatesim --record -j 3``, 22 minutes,
beside the CI run), which wrote the top's rows of ``runs/signoff.csv``::

    PASS  placement    3 of 3 items passed, 34 s
    PASS  slack        45 of 45 items passed, 710 s
    PASS  routing      6 of 6 items passed, 1020 s
    PASS  lvs          11 of 11 items passed, 1120 s
    PASS  power        5 of 5 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1344 s
    figures: die_area_um2=6.8877e+06 core_area_um2=6.8426e+06 cell_area_um2=7.3561e+05 wire_length_um=3.8194e+06 power_mw=174.77 period_ns=6.451 setup_slack_ns=0.23551 hold_slack_ns=0.094897

The die is 3,386.88 x 2,033.64 um (6.888 mm2), 0.96 um wider than the
layout of ``b100f9a``, since the outline follows the top's synthesized area.
The mutant check is not repeated here: it runs on the RTL, which is the
same, and passes in CI (``make ci-function``).

Whether the six-site gap between the geometry SRAMs clears the NW.b1
markers of the run below is not known, since the part of the deck that
holds the NWell rules had not finished; the DRC item stays open in
``signoff/pending``.

Layout of flow commit 25b73b9
-----------------------------
The routed top of flow commit 25b73b9 (RTL ``aaf1da0``), after its timing
ECO and with the partition's views and GDS from the partition's signed-off
layout, was run through every check in both modes. You repeat the run
with::

    make top-signoff

The run took 53 minutes on four threads, beside other jobs, and ended::

    SIGNOFF FAIL nokomis_fbp (not signed off): 26 passed; failed: gatesim, rtl, drc; open: goals; not applicable: frozen, rebuilt, faults, record

=============  ========  ======================================================
check          verdict   figure or cause
=============  ========  ======================================================
slack          pass      setup +0.118 ns, hold +0.087 ns, both modes
electrical     pass      transitions within the library's 2.5 ns
clocks         pass      22 items; latency 2.603 ns, skew 0.103 ns of the
                         top's own registers
routing        pass      no marker, open or short; 3.98 m of signal wire
lvs            pass      11 items; the geometry SRAMs are the kit's black boxes
power, ir      pass      175.3 mW with each partition at its own 31.8 mW;
                         drop 0.074% (0.89 mV)
levels         pass      the partition's own whole run says PASS on the same
                         GDS and RTL
bench          pass      17 items; coverage 100% of lines and branches
mutants        pass      93.3% of mutants, 95% of control mutants; survivors
                         18, 20 and 97 as before
goals          open      8 updates per cycle against 16, listed
drc            fail      260 NW.b1 markers between the geometry SRAMs
rtl            fail      368 register bits of the FIR's carry-save tree
gatesim        fail      every run from a random start and from all ones
=============  ========  ======================================================

The three failures and their fixes:

* ``drc``: ``5.1.NW.b1 : Min. PWell width between NWell regions (different
  net) is 1.8 um``, 260 markers at x = 1693.18 um from y = 627 to 1412 um,
  the middle of the 0.96 um gap between the two geometry SRAMs, whose
  N-wells reach the macro edges. The floorplan now leaves six sites
  (2.88 um) between them (commit b100f9a).
* ``rtl``: 368 of 4,665 registers' next states differ from the RTL, all in
  ``u_fir_filter.group_carry``, ``tree_carry`` and ``tree_sum``, the sum and
  carry words of the FIR's carry-save tree, which synthesis rebuilds. The
  routed top's own equivalence check proves it equal to the RTL at its
  outputs, so these registers are listed under ``[[retimed]]`` (commit
  33c6fca).
* ``gatesim``: from a random start and from all ones, every run stopped on
  the first clock edge at the partition RTL's assertion::

      [5000] %Error: accumulator_port.sv:56: Assertion failed in nokomis_fbp_tb.dut.u_u_partition_nw.g_port[1].u_port.rmw_spacing_now: 'assert' failed.

  At the top, sign-off simulates the partition as its RTL, assertions and
  all. The bench held its resets at 0 from the start, so the asynchronous
  resets acted only at the first clock edge, and until then the
  partition's reset synchronizer held its random start value, which left
  the assertion enabled. The bench now asserts its resets with a falling
  edge 0.1 ns after the start (commit f61dfc3).

Checks of the final layout (commit b100f9a)
-------------------------------------------

With the three fixes in, ``make ci`` rebuilt both levels from a clean
checkout (the partition's layout came out the same), and the checks that
had failed, with slack, electrical and LVS, were run again on the top::

    FAIL  electrical   16 of 19 items passed, 352 s
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_geometry_table.g_bank[1].u_sram.u_macro/A_DIN[39] 0.3962 ns (at most 0.38)
            fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_geometry_table.g_bank[1].u_sram.u_macro/A_DIN[39] 0.3962 ns (at most 0.38)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    PASS  slack        45 of 45 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 782 s

Setup is +0.093 ns and hold +0.105 ns. The bench, coverage and mutant checks
passed on the new bench in ``make ci``, and the partition's bench and
gate-level runs passed on it as well; the partition's coverage and mutant
checks were last run on the bench before the change.

The wider gap moved the top's placement, and two electrical items that had
passed now fail. One SRAM data input sees a 0.396 ns transition at the fast
corner against the SRAM's 0.38 ns limit; the flow's extraction reads it
faster, so no repair step saw it. And ``s_axis_tvalid`` drives a gate
directly: in the flow's base route its only load is ``remap16009``, a gate
that repair rebuilt, so the port buffer was taken out before the ECO. Both
stand in ``signoff/pending``. The next steps are a dont-touch on the port
buffers once they are placed, and a transition margin at the SRAM inputs.

DRC on the final layout, which would show whether the six-site gap clears
the NW.b1 markers, had not finished when this record was written, and
stands in ``signoff/pending`` until it has.

``runs/signoff.csv`` holds the top's figures of the whole run, with the
placement, routing and slack figures renewed on the final layout
(``--record`` with those checks alone); its power figure is that of the
layout before the gap change.


Earlier run, RTL 8dcc02f
------------------------

Sign-off's placement, macro, grid, routing, antenna and slack checks were run
on the routed top of RTL 8dcc02f (flow 630d4f7), with the partition views that
``make partition-abstract`` wrote from the routed partition. You repeat the run
with::

    signoff run signoff/nokomis_fbp.toml --only placement,macros,grid,routing,antenna,slack

The other checks of a whole run (function, logic, power, drop, DRC, LVS,
clocks, electrical and the project checks) were not run on this layout.

Results
-------

=============  ========  ======================================================
check          verdict   figure
=============  ========  ======================================================
placement      pass      die 6.872 mm2, cell area 707,090 um2
macros         pass      the partition and both geometry SRAMs
grid           pass      7 of 7 items
routing        pass      no router marker, open or short; wire 4.04 m
antenna        pass      no net over its ratio
slack          fail      setup -0.536 ns at 36 of 10,036 endpoints (4.66 ns in
                         all) at the slow corner in func; hold +0.088 ns
=============  ========  ======================================================

The report's lines::

    PASS  routing      6 of 6 items passed, 348 s
    FAIL  slack        44 of 45 items passed, 416 s
            fail setup/func/slow_1p08V_125C: -0.53619 ns (at least 0), u_apb_bridge.u_apb_core_half.reg_addr[9]$_DFFE_PP_/Q to u_config_regs.reg_rdata[3]$_DFFE_PN0P_/D; 36 of 10036 endpoints miss, by 4.661 ns in all
            note: timed by the project's Liberty views as given, not flat: bp_partition

Cause and fix
-------------

The failing paths run from the APB bridge's held address through the read
multiplexer of ``config_regs``, which selects among about 300 configuration
registers spread over the spine, in one core cycle. The flow's own extracted
report of the same layout put the worst setup at -0.146 ns on the same path,
because sign-off times with its own extraction and the partition's views as
given. The fix belongs in the RTL: a register ahead of the multiplexer, which
the four-phase handshake allows, since the bridge waits for the acknowledge.
The miss stands in ``signoff/pending`` until then.
