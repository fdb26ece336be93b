Project figures of the routed layouts
=====================================

The specification sets several targets that sign-off does not measure: the
core clock's insertion delay and skew, the hold cells' share of the cell
area, the two pixel stations and the footprint latency. The project measures
them on the routed layouts of both levels with its own scripts. You run them
all, with a PASS or FAIL line for each and a summary, with::

    make figures

``make figures-cases`` runs each check on generated good and bad inputs. Every
check passes its good input and fails each bad one: a clock with an extra
delay, a tree too long for the insertion limit, a SPEF without one clock wire,
a SPEF older than its layout, a missing SPEF or netlist, a late flop inside a
block, a third pixel station, a station on the core clock, an unparsed
netlist line, hold cells over 2%, three extra footprint stages and a bank
input tied to a constant.

How the figures are measured
----------------------------

Each level's netlist is written from its routed database. The clock figures
(``scripts/clock_figures.tcl``) load one corner a session, read that corner's
SPEF and remove the derates, so that every arrival is the nominal one. Every
flop clock pin and every SRAM clock pin on ``clk`` is a sink. A flop counts at
its pin arrival. An SRAM counts at its pin arrival plus its internal delay,
taken by the rule of the partition's clock tap and the top's clock balance:
the library hold time of the port's first address pin for a rising input.
Here it is taken for each port at the corner of the session, where the flow
averages it at the slow corner. Insertion delay is the latest pin arrival.
At the top, the partition's netlist and SPEF are read under each of the four
instances, so the partition's flops are timed flat and not through its view.
A SPEF older than its layout, or a driver with a load that no SPEF covers,
stops the figure as a FAIL.

The netlist figures (``scripts/netlist_figures.py``) read the same netlists
with the kit's Liberty:

* Hold cells are the instances that the flow's hold repair names ``hold*``.
  Their area is divided by that of every standard cell of the level that has
  a signal pin, so fill cells are left out.
* Register stages are counted through every input of a logic cell and the
  functional data input of a register, never its scan input. A register that
  holds its own value counts once.
* The pixel stations are the registers at each depth between ``pix_data_in``
  and ``pix_data_out``. Each station register's clock is traced through the
  tree to its port.
* The footprint stages run from ``s_axis_tdata`` to the ``A_DIN`` pins of the
  projection banks in all four partitions. A bank writes a word at the edge
  after its last register, so N stages give N + 1 cycles, as the
  specification's Interfaces section counts them.

Results on the release layouts (commit d0b4195)
-----------------------------------------------

``make figures`` within ``make signoff`` on the layouts of release 1.0 (run
record "Release 1.0") met all 22 figures::

    figures: 22 figures met, 0 missed or not measured

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    1.536 ns             0.722 ns             PASS
partition skew                      0.5 ns at most    0.245 ns             0.186 ns             PASS
top insertion delay, flat           5.1 ns at most    2.859 ns             1.377 ns             PASS
domain skew, flat                   0.8 ns at most    0.624 ns             0.418 ns             PASS
skew in each partition, flat        0.5 ns at most    0.245 ns             0.187 ns             PASS
hold cells, partition               under 2%          1.52% (811 cells)    --                   PASS
hold cells, top                     under 2%          0.32% (167 cells)    --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

Some of the report's lines::

    PASS nokomis_fbp slow: skew across nokomis_fbp 0.624 ns (2.344 to 2.969 ns), limit 0.8 ns
    PASS nokomis_fbp slow: skew inside u_partition_ne 0.245 ns (2.723 to 2.968 ns, 5784 sinks), limit 0.5 ns
    PASS hold cells bp_partition: 811 cells, 9105 um2 of 599586 um2 standard-cell area (1.52%), limit under 2%
    PASS hold cells nokomis_fbp: 167 cells, 2380 um2 of 735147 um2 standard-cell area (0.32%), limit under 2%

The domain skew rose from 0.527 to 0.624 ns at the slow corner, still under
its limit of 0.8 ns, while the partition's own tree is shorter.

Results on the layouts with metal fill (flow 1b8aa1b)
-----------------------------------------------------

``make figures`` on the layouts with metal fill at both levels
(``runs/metal_fill.rst``), the top placed and routed again on the views of
the filled partition, met all 22 figures::

    figures: 22 figures met, 0 missed or not measured

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    1.825 ns             0.881 ns             PASS
partition skew                      0.5 ns at most    0.328 ns             0.168 ns             PASS
top insertion delay, flat           5.1 ns at most    3.092 ns             1.509 ns             PASS
domain skew, flat                   0.8 ns at most    0.527 ns             0.347 ns             PASS
skew in each partition, flat        0.5 ns at most    0.328 ns             0.168 ns             PASS
hold cells, partition               under 2%          1.69% (830 cells)    --                   PASS
hold cells, top                     under 2%          0.39% (225 cells)    --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

Some of the report's lines::

    PASS nokomis_fbp slow: skew across nokomis_fbp 0.527 ns (2.615 to 3.143 ns), limit 0.8 ns
    PASS nokomis_fbp slow: skew inside u_partition_ne 0.328 ns (2.801 to 3.129 ns, 5784 sinks), limit 0.5 ns
    PASS hold cells bp_partition: 830 cells, 10260 um2 of 607271 um2 standard-cell area (1.69%), limit under 2%
    PASS hold cells nokomis_fbp: 225 cells, 2859 um2 of 726001 um2 standard-cell area (0.39%), limit under 2%

The partition's cells and wires are those of the run below; its insertion
delay reads 0.064 ns more at the slow corner (1.825 against 1.761 ns) and
0.033 ns more at the fast one (0.881 against 0.848 ns), since the flow's
extraction, which these figures read, counts the fill's coupling.

Results on the layouts of flow 4c4a711
--------------------------------------

``make figures`` on the layouts with the partition's input buffers at their
pins (``runs/bp_partition_route.rst``), the top routed again on the views of
that partition, met all 22 figures::

    figures: 22 figures met, 0 missed or not measured

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    1.761 ns             0.848 ns             PASS
partition skew                      0.5 ns at most    0.334 ns             0.165 ns             PASS
top insertion delay, flat           5.1 ns at most    3.026 ns             1.466 ns             PASS
domain skew, flat                   0.8 ns at most    0.527 ns             0.391 ns             PASS
skew in each partition, flat        0.5 ns at most    0.333 ns             0.165 ns             PASS
hold cells, partition               under 2%          1.69% (830 cells)    --                   PASS
hold cells, top                     under 2%          0.38% (268 cells)    --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

Some of the report's lines::

    PASS nokomis_fbp slow: skew across nokomis_fbp 0.527 ns (2.565 to 3.092 ns), limit 0.8 ns
    PASS nokomis_fbp slow: skew inside u_partition_ne 0.333 ns (2.758 to 3.092 ns, 5784 sinks), limit 0.5 ns
    PASS hold cells bp_partition: 830 cells, 10260 um2 of 607271 um2 standard-cell area (1.69%), limit under 2%
    PASS hold cells nokomis_fbp: 268 cells, 2849 um2 of 741765 um2 standard-cell area (0.38%), limit under 2%

Earlier results on the layouts of flow e75e1d4 and partition c0316d1
--------------------------------------------------------------------

``make figures`` on the layouts whose ECO and reports extract with the
technology LEF's via resistance, with the top's port buffers and scan
enable tree built anew (see both route records), met all 22 figures::

    figures: 22 figures met, 0 missed or not measured

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    1.776 ns             0.897 ns             PASS
partition skew                      0.5 ns at most    0.385 ns             0.260 ns             PASS
top insertion delay, flat           5.1 ns at most    3.070 ns             1.538 ns             PASS
domain skew, flat                   0.8 ns at most    0.555 ns             0.420 ns             PASS
skew in each partition, flat        0.5 ns at most    0.385 ns             0.260 ns             PASS
hold cells, partition               under 2%          1.77% (867 cells)    --                   PASS
hold cells, top                     under 2%          0.32% (207 cells)    --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

Some of the report's lines::

    PASS nokomis_fbp slow: skew across nokomis_fbp 0.555 ns (2.539 to 3.095 ns), limit 0.8 ns
    PASS nokomis_fbp slow: skew inside u_partition_ne 0.385 ns (2.710 to 3.095 ns, 5784 sinks), limit 0.5 ns
    PASS hold cells bp_partition: 867 cells, 10631 um2 of 602255 um2 standard-cell area (1.77%), limit under 2%
    PASS hold cells nokomis_fbp: 207 cells, 2346 um2 of 739594 um2 standard-cell area (0.32%), limit under 2%

Insertion delay grew by 0.10 to 0.15 ns and skew by up to 0.11 ns against
the layouts below. The figures' SPEFs now carry 20 ohm a via where they
carried 2, and both trees were built again, so the two causes are not
separated here.

Results on the layouts of commit b100f9a
---------------------------------------

After the gap between the top's geometry SRAMs was widened, ``make figures``
met all 22 figures again. The partition's figures are unchanged; the top's
are:

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
top insertion delay, flat           5.1 ns at most    2.918 ns             1.359 ns             PASS
domain skew, flat                   0.8 ns at most    0.547 ns             0.312 ns             PASS
skew in each partition, flat        0.5 ns at most    0.378 ns             0.201 ns             PASS
hold cells, top                     under 2%          0.31% (234 cells)    --                   PASS
==================================  ================  ===================  ===================  ==========

Results on the ECO layouts (flow 25b73b9, RTL aaf1da0)
------------------------------------------------------

``make figures`` on the layouts that ``make ci-flow`` builds, both through
their timing ECO, met all 22 figures::

    figures: 22 figures met, 0 missed or not measured

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    1.679 ns             0.783 ns             PASS
partition skew                      0.5 ns at most    0.377 ns             0.201 ns             PASS
top insertion delay, flat           5.1 ns at most    2.891 ns             1.335 ns             PASS
domain skew, flat                   0.8 ns at most    0.481 ns             0.294 ns             PASS
skew in each partition, flat        0.5 ns at most    0.378 ns             0.201 ns             PASS
hold cells, partition               under 2%          1.93%                --                   PASS
hold cells, top                     under 2%          0.34%                --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

Some of the report's lines::

    PASS nokomis_fbp slow: skew across nokomis_fbp 0.481 ns (2.475 to 2.956 ns), limit 0.8 ns
    PASS nokomis_fbp slow: skew inside u_partition_ne 0.378 ns (2.577 to 2.955 ns, 5784 sinks), limit 0.5 ns
    PASS hold cells bp_partition: 1002 cells, 11634 um2 of 603116 um2 standard-cell area (1.93%), limit under 2%
    PASS hold cells nokomis_fbp: 197 cells, 2517 um2 of 735968 um2 standard-cell area (0.34%), limit under 2%

Besides the hold cells, the partition holds 5 and the top 144 delay cells
that synthesis or repair placed under other names (0.01% and 0.32% of the
area), which the hold figure does not count.

Earlier run, RTL 8dcc02f
------------------------

Layouts
-------

==================  ==============================================================
level               layout
==================  ==============================================================
``bp_partition``    routed database of RTL 8dcc02f that the partition's route
                    record describes, with the router's 1,958 violations
``nokomis_fbp``     routed database of RTL 8dcc02f and flow 630d4f7 that the
                    top's route record describes, on the views of that partition
scripts             commit 92f7e13
==================  ==============================================================

Results
-------

==================================  ================  ===================  ===================  ==========
figure                              target            slow                 fast                 result
==================================  ================  ===================  ===================  ==========
partition insertion delay           5.1 ns at most    not measured         not measured         FAIL
partition skew                      0.5 ns at most    not measured         not measured         FAIL
top insertion delay, flat           5.1 ns at most    not measured         not measured         FAIL
domain skew, flat                   0.8 ns at most    not measured         not measured         FAIL
skew in each partition, flat        0.5 ns at most    not measured         not measured         FAIL
hold cells, partition               under 2%          0.56%                --                   PASS
hold cells, top                     under 2%          0.35%                --                   PASS
pixel register stages               exactly 2         2                    --                   PASS
pixel stations                      2 of 144 bits     2 of 144 bits        --                   PASS
pixel station clock                 ``pix_clk``       ``pix_clk`` (288)    --                   PASS
footprint latency                   5 cycles at most  3 (2 stages)         --                   PASS
==================================  ================  ===================  ===================  ==========

The netlist figures read::

    PASS hold cells bp_partition: 251 cells, 3322 um2 of 594516 um2 standard-cell area (0.56%), limit under 2%
    PASS hold cells nokomis_fbp: 194 cells, 2449 um2 of 708249 um2 standard-cell area (0.35%), limit under 2%
    PASS pixel stations nokomis_fbp: 2 stations of 144, 144 bits, exactly 2 of 144 required
    PASS footprint stages nokomis_fbp: 2 to 2 register stages from s_axis_tdata[*] to the A_DIN[*] pins of 8 banks, written 3 cycles after acceptance, limit 5

The spine register in ingest is the only top stage and the bank data
register the only partition stage. Besides the 288 station registers,
``pix_clk`` clocks only the two stages of its reset synchronizer.

The partition's wires
~~~~~~~~~~~~~~~~~~~~~

None of the clock figures could be measured, because no SPEF belongs to the
routed partition. Extraction refuses that layout for its 486 faults, so the
partition's route report fell back to global route estimates and wrote no
SPEF. The files it left are those of an earlier route::

    FAIL bp_partition slow: build/bp_partition/routed/bp_partition_slow.spef is older than
      .../bp_partition/base/6_final.odb, so it belongs to an earlier route

Read under one of the top's instances anyway, that SPEF leaves 23,906
drivers partly unannotated, so it was also extracted from another netlist. The top's
own SPEF was written after its layout and covers every driver with a load.
The clock figures will be measured once the partition routes clean and its
report writes the SPEF of both corners.

Figures from an extraction that keeps the faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For information, the partition was also extracted with its faults kept, into
a SPEF outside the flow's folders, and the clock figures were run on it with
``FIGURES_PARTITION_SPEF_DIR`` set. None of the 100 nets that the extraction
names at the faults is a clock net. These values are not figures of the
project, since the layout is not clean.

==================================  ================  ================
figure                              slow              fast
==================================  ================  ================
partition insertion delay           1.581 ns          0.681 ns
partition skew                      0.364 ns          0.155 ns
top insertion delay, flat           2.803 ns          1.240 ns
domain skew, flat                   0.467 ns          0.287 ns
skew in each partition, flat        0.364 ns          0.155 ns
top registers and SRAMs             2.337 to 2.575    0.957 to 1.097
==================================  ================  ================

The top's route record gave 1.030 ns of skew across the domain at the slow
corner. It took each partition at its pin arrival plus the view's clock tree
paths, 0.515 to 1.515 ns. In flat timing the partitions' sinks, each SRAM at
its sampling time, lie 2.408 to 2.803 ns after the top's clock port and the
top's own sinks 2.337 to 2.575 ns, so the domain's skew is 0.47 ns. The view's
shortest path lies close to the projection banks' pin arrival (0.557 ns in
the partition's own report), so the view appears to count an SRAM at its pin
and not at its sampling time.

What failed or went unchecked
-----------------------------

* Every clock figure fails as not measured, at both levels and both corners,
  until the partition has a SPEF of its current routed layout.
* The freshness rule compares file times. Coverage catches a SPEF of another
  netlist, but not one of the same netlist from another route that was
  written later.
* The 144 output buffers of ``pix_data_out`` at the top are delay cells
  (2,351 um2) that do not carry the flow's hold name. The share counts only
  the named hold cells. With them it would be 0.68%.
* The stage counts are structural. A register loop through two or more
  registers on a counted path makes the figure fail as not countable rather
  than be counted. The pixel figure does not check that each output bit comes
  from its own input bit, nor that station 1 lies in the north half of the
  spine and station 2 in the south.
* The footprint figure follows the data into ``A_DIN`` only, not the bank's
  address, enable or write pins.
* The SRAM internal delay is the hold time of the worst hold path into the
  first address pin, which depends on that path's slew. It is the flow's
  rule, not a datasheet figure.
* The fast corner pairs the cells' 1.32 V, -40 C view with the SRAMs'
  1.32 V, -55 C view, as the flow's reports do.
* The clock figures were taken with the layout tool's timer alone. No second
  timer has read the same netlists and SPEF.
