nokomis_fbp: whole sign-off
===========================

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
