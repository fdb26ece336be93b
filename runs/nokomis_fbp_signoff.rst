nokomis_fbp: sign-off layout and slack checks
=============================================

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
