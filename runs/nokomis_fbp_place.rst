nokomis_fbp placement
=====================

The top was placed at full size with its four partitions and two geometry
SRAMs, at the slow corner with ideal clocks, 5% derates, 0.2 ns of setup and
0.05 ns of hold uncertainty, and every flop swapped for a scan flop and
stitched into the top's eight chains. The top has no clock gate of its own;
the lane gates lie inside the partitions. You repeat the run with
``make top-place``, which also writes the DEF, the timing report and the
picture, and ``make top-floorplan-check`` and ``make top-early`` judge the DEF.

.. image:: nokomis_fbp_place.png

Run
---

============================  ==============================================
RTL                           commit c697ed0 (``LANES`` = 2)
flow                          commit 59216cc
partition view                abstract of the placed partition, 1389.60 x 963.90 um
die                           3423.36 x 2033.64 um, 6.962 mm2
time                          about 1.5 minutes on 4 threads, netlist to DEF
============================  ==============================================

Results
-------

============================  ===============  ===============
figure                        before repair    placed
============================  ===============  ===============
clk worst setup               -2.973 ns        +0.300 ns
clk total negative slack      -86.6 ns         0.0 ns
clk failing ends              151              0
apb_clk worst setup           --               +4.983 ns
pix_clk worst setup           --               +4.013 ns
worst hold (fast corner)      --               -0.542 ns
standard cells                --               49,059
cell area                     --               753,399 um2
spine utilization             --               65.2%
core utilization              --               63.0%
wire length (HPWL)            --               3.87 m
============================  ===============  ===============

"Before repair" is the legal placement as the detailed placer leaves it. The
setup repair that follows resizes and rebuffers in place and legalizes again.
The floorplan check reads the channels off the DEF: 30.24 um (APB), 34.02 um
(middle) and 34.02 um (output), all plain channels under the 40 um limit, and
the spine between the partitions holds the two SRAMs::

    floorplan_check: core 753399 um2 of cells in 1196176 um2 of free rows, utilization 63.0%
    floorplan_check: spine from x 1394.40 to 2028.96 um, 704361 um2 of cells in 1080617 um2 of free rows, utilization 65.2%
    floorplan_check: PASS

The early sign-off run on the DEF gives SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed and nothing failed.

Worst paths
-----------

The report script lists the worst clk ends with their logic depth::

    report: clk      worst setup   0.300 ns,     0 failing ends, total     0.000 ns
    report:   0.300 ns    1 levels +  1 buffers  u_geometry_table.g_bank[0].u_sram.u_macro/A_DOUT[61] -> u_geometry_table.capture[0][61]$_DFF_P_/D
    report:   0.348 ns   24 levels +  5 buffers  u_fir_filter.folded[6][4]$_DFF_P_/Q -> u_fir_filter.partial_high[6][23]$_DFF_P_/D
    report:   0.361 ns   28 levels +  1 buffers  u_config_regs.fir_coef[170]$_DFFE_PN0P_/Q -> u_fir_filter.partial_high[10][23]$_DFF_P_/D
    report:   0.396 ns   29 levels +  4 buffers  u_config_regs.fir_coef[73]$_DFFE_PN0P_/Q -> u_fir_filter.partial_high[4][23]$_DFF_P_/D

The SRAM reads hold the worst ends from 0.30 ns, and the first other end is at
0.35 ns. A read leaves the SRAM 5.43 ns after its clock and gains its margin
once the clock tree taps the SRAM clocks early, as the design review's SRAM
read budget assumes. Behind them, the FIR product stage is the deepest logic
of the top and needs an RTL change rather than placement:

=================================  ======================================  ======  =========
start                              end                                     levels  slack
=================================  ======================================  ======  =========
``u_fir_filter.folded[6][4]``      ``u_fir_filter.partial_high[6][23]``    24      +0.348 ns
``u_config_regs.fir_coef[170]``    ``u_fir_filter.partial_high[10][23]``   28      +0.361 ns
``u_fir_filter.folded[4][1]``      ``u_fir_filter.partial_low[4][24]``     25      +0.380 ns
``u_config_regs.fir_coef[73]``     ``u_fir_filter.partial_high[4][23]``    29      +0.396 ns
=================================  ======================================  ======  =========

Each product of a coefficient and a folded sample is formed in one cycle, 20
to 31 cells deep. Before repair in step 2 below such an end stood at
-1.12 ns, and synthesis alone timed one at -1.53 ns. Splitting the product
into partial products registered ahead of the final sum would give the stage
margin for the clock tree and the routed wires.

Earlier RTL showed two more paths that are worth a register in the RTL,
although repair closed them at placement: ``m_axis_tready`` into
``u_stream_output.m_axis_tdata`` through 5 levels and 11 buffers (-0.89 ns
before repair), and ``u_partition_se/drain_valid`` into
``u_stream_output.store_data`` through 5 levels and 9 buffers (-0.62 ns). With
the FIFO written straight from the partitions' edge registers, the drain wire
across the spine and the write decode share one cycle.

How the placement was reached
-----------------------------

Each idea was judged on a whole placement. The first four rows used RTL
8198996 with an early partition view 1111.68 um wide, the next two RTL 1e71ff8
with the partition at ``LANES`` = 4 (1559.52 um), the last two the runs above.

=====  =======================================================  ==========  ==========
step   change                                                   clk WNS     clk TNS
=====  =======================================================  ==========  ==========
1      first placement, no repair                               -0.976 ns   -22.8 ns
2      capture flops of each SRAM in a strip at its pins        -1.118 ns   -27.3 ns
3      setup repair after detailed placement                    +0.040 ns   0.0 ns
4      east channels closed to cells                            -0.005 ns   -0.006 ns
5      next RTL and partition view, as step 4                   -0.044 ns   -0.044 ns
6      port buffers sg13g2_buf_4 in place of the smallest       -0.016 ns   -0.016 ns
7      ``LANES`` = 2 partition view, as step 6                  -0.084 ns   -0.346 ns
8      capture strips cut into segments of eight bits           +0.300 ns   0.0 ns
=====  =======================================================  ==========  ==========

In step 1 the worst ends were the SRAM reads at -0.79 ns, with their capture
flops pulled away from the pins towards their readers, and ``rst_n`` into the
partitions' ``rst_n`` pins at -0.98 ns, where that early view asked 4.7 ns of
setup; later views ask 0.9 ns. Step 2 closed the reads and uncovered the FIR
and output-stream paths. Step 3 showed that most of the remaining miss was
sizing: weak cells drove long wires on the FIR and stream paths. Step 4 kept
the 4,374 cells that had spilled into the east channels, which carry no
interface, inside the spine; timing was the same within noise (+0.032 ns with
the channels open) and the wire length fell from 3.91 m to 3.64 m. In step 5
the worst end was a partition's ``scan_out`` into a top ``scan_out`` port in
func mode, behind an output buffer of the smallest size, which step 6 raised.
In step 7 the reads of one SRAM stood at -0.075 ns behind max-capacitance
buffers, because their flops had drifted along the one strip. Step 8 gave each eight output pins a segment of
the strip beside them.

Carry-save FIR products and output slots
----------------------------------------

In RTL e494283 the FIR forms each product as eight Booth radix-4 rows and
never propagates a carry inside the multiplier. Each pair of taps, and the
centre tap alone, is compressed to a registered sum and carry row. A second
carry-save tree takes the nine pairs, the rounding term and the bias
correction to two rows, and one 38-bit add follows. The filter is two stages
shorter, seven registers from issue to ``result`` instead of nine, and no
latency of the filter is stated anywhere, so the ports behave as before.
RTL b3abaac also folds the mirrored taps with a carry-select on the upper
byte.

The output stream registers each drain or filter beat once before the store.
Two output slots, filled only while empty and presented in turn, replace the
single output register, so ``m_axis_tready`` steps the slot flags and the
credit count but enables no data flop. The store holds 14 entries and the two
slots the other two of the 16 that the credits count.

Both runs used the same flow commit, partition view and die as the run
above. The report of the last one reads::

    report: clk      worst setup   0.344 ns,     0 failing ends, total     0.000 ns
    report: apb_clk  worst setup   5.041 ns,     0 failing ends, total     0.000 ns
    report: pix_clk  worst setup   3.675 ns,     0 failing ends, total     0.000 ns
    floorplan_check: core 684205 um2 of cells in 1110594 um2 of free rows, utilization 61.6%
    floorplan_check: spine from x 1394.40 to 1986.72 um, 625587 um2 of cells in 995035 um2 of free rows, utilization 62.9%

=================================  ===============  ===============  ===============
figure                             RTL c697ed0      RTL e494283      RTL b3abaac
=================================  ===============  ===============  ===============
clk worst setup before repair      -2.973 ns        -1.625 ns        -1.093 ns
clk total negative slack, same     -86.6 ns         -23.1 ns         -65.3 ns
clk failing ends, same             151              63               99
clk worst setup, placed            +0.300 ns        +0.279 ns        +0.344 ns
worst FIR end, placed              +0.348 ns        +0.385 ns        +0.570 ns
worst hold (fast corner)           -0.542 ns        -0.548 ns        -0.523 ns
FIR flops after synthesis          2,671            1,685            1,685
standard cells                     49,059           45,917           46,271
cell area                          753,399 um2      681,305 um2      684,205 um2
spine utilization                  65.2%            62.6%            62.9%
wire length (HPWL)                 3.87 m           3.64 m           3.81 m
=================================  ===============  ===============  ===============

The SRAM reads still hold the worst ends. The worst end of each FIR stage at
placement of RTL b3abaac is:

=====================  ===============================================  ======  =========
stage                  worst end                                        levels  slack
=====================  ===============================================  ======  =========
fold                   ``delay[12][0]`` to ``folded[12][16]``           24      +0.576 ns
products               ``fir_coef[5]`` to ``group_sum[0][7]``           18      +0.570 ns
total tree             ``group_carry[6][29]`` to ``tree_sum[30]``       19      +0.668 ns
final add              ``tree_sum[2]`` to ``rounded[32]``               24      +0.773 ns
=====================  ===============================================  ======  =========

The products stage, which held 24 to 29 levels, now holds 18 to 19, and its
worst end starts at the coefficient registers in ``u_config_regs``. The fold
and the final add are plain adders, which synthesis and the repair build as
chains of small cells while they have slack, so their depth says little about
their delay. The carry-select fold moved that stage from +0.385 ns at 20
levels to +0.576 ns at 24. ``m_axis_tready`` now ends only in the credit count
(10 levels and 4 buffers, +0.803 ns), the partitions' ``drain_valid`` in the
new beat register (5 levels and 7 buffers, +0.611 ns), and that register in
the store at +0.803 ns.

The figures before repair move by more than the RTL explains. In the last run
the worst end before repair is ``u_stream_ingest.row_base[5]``, and in the
run of e494283 it was ``u_fir_filter.delay[6][9]``, where the credit count
decides the FIR's issue and that loads all 528 delay-line flops. Repair
closes both, the delay line at +0.697 ns.

A shallower products stage was tried as well, with the coefficients held as
Booth digits in 408 flops beside the multipliers. It cut that stage to 17 or
18 levels at +0.437 ns and cost 35,000 um2, so it was left out.

The testbench passes all ten of its tests on RTL b3abaac with the partition
RTL of 20a458e. The issue window still makes 8.000 updates per cycle, and the
workload takes 15,790 cycles against 15,789 before, the extra cycle being the
new beat register. With the partition RTL before 20a458e the edges test failed
on ``ISSUE_CYCLES`` (16,447 against 16,384 for 32 projections) with the old
and the new top RTL alike. ``make top-equivalence`` proves the placed
netlist equal to the RTL in about 20 seconds. ``make top-equivalence-fault``
turns one nand2 of the netlist into a nor2 and must see the proof end in a
difference, which it does.

The clock tree, routing and hold repair were not run on this RTL, so the
margins above are still those of ideal clocks and estimated wires. The
equivalence check covers the placed netlist, not a routed one, and it takes
the partitions' contents from their own check.

What failed or was not checked
------------------------------

* The die of 6.962 mm2 is over 6.9 mm2, with 0.5% left to the 7 mm2 limit.
* Hold is not repaired at placement. The worst hold end is an SRAM data input
  at -0.542 ns with ideal clocks, which the early SRAM clocks are meant to
  remove.
* No global route was run, so the channels' track use and the overflow are not
  known.
* The chains were stitched but not shifted in simulation; each ends on a flop
  that is no synchronizer's first stage.
* The partition view was written before the partition's clock tree, so its
  clock latency counts as zero and its arcs start at its clock pin.
* The place-and-route tool's own pulse-width report asks 82.93 ns of low pulse
  on the APB bridge's core flops, while OpenROAD's report on the same DEF and
  SDC finds no miss. It is left to the slack check of a whole sign-off run.
* ``make partition-floorplan-check`` fails on the partition's placed DEF:
  81.2% utilization over the 70% limit that the target sets for a placed
  partition.
* Crossings, equivalence, electrical and the full timing of sign-off were not
  run.
