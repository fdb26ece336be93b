Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it. A second review of the plan found six
more cases (S1 to S6). Every finding below was checked against the plan and
the kit's views, and the plan was changed as stated. The last column names the
testbench run (``+test=NAME``) or flow run that covers the case.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With registered partition ports, ``m_axis_tready`` falls in cycle e and
       reaches the partition in e+2. Reads issued in e+1 and e+2 meet a full
       skid buffer, and a beat is sent twice when ready rises again.
     - serious
     - Credit-based drain. The output FIFO grants one credit per free,
       unpromised entry and is deeper than the round trip.
     - ``stalls``: random ``m_axis_tready`` stalls during drains and on
       ``tlast``, checked voxel by voxel
   * - R2
     - A tile at X0 = 64 with plane scale 0.875 and offset 10.0 sampled
       u = -56 in place of 66, because the shifts left out the tile origin.
     - serious
     - The header carries X0 and Y0, and the top forms
       shift = offset + scale x origin - footprint origin.
     - ``workload``: several tiles at nonzero origins, planes of different
       scales
   * - R3
     - Four adjacent voxels of one row a cycle touch 17 words of a bank in 16
       cycles at scale 1.0, so throughput was 15.06.
     - serious
     - Lane y owns tile row y and the lanes step together along x. Full rate
       holds to scale 9/8, with prefetch across plane changes. Above it the
       lanes stall by the stated rule.
     - ``workload`` prints ``FIGURE updates_per_cycle`` (goal 16.0);
       ``edges`` runs a scale above 9/8
   * - R4
     - V0 = 101 put footprint row 0 in the odd bank, so a plane with
       v = 0.25 interpolated the wrong pair of rows.
     - serious
     - Bank parity is counted from the footprint's first row.
     - ``workload`` and ``edges`` with odd and even V0
   * - R5
     - ``apb_rst_n`` cleared request, address and data after the core's first
       synchronizer stage took the request, and ``rst_n`` cleared the
       acknowledge while ``apb_clk`` sampled it.
     - serious
     - Each half is reset by either reset, released in its own domain, and
       the held address and data load only while the handshake is idle. S2
       refines the assertion.
     - ``apb_reset`` and ``core_reset``: each reset alone at many points of
       an access, and an access in the first cycle after release
   * - R6
     - A mode write after 20 of 60 beats of a footprint sent the rest through
       the FIR, and the sequencer waited for a ``tlast`` that never came.
     - serious
     - Operation-changing writes are carried out only while the engine is
       idle, and otherwise end with ``apb_pslverr``.
     - ``busy``: each such write in a footprint, in compute, in a held
       drain and in a filter row
   * - R7
     - With ``LANES`` = 2 mapped as lane = x mod 2, a lane owned 512 voxels on
       a 256-word bank and voxels wrapped onto others.
     - serious
     - Banks stay one per tile row. At ``LANES`` = 2, lane l serves rows l and
       l + 2 on alternate steps.
     - every run at both ``LANES`` values against the model
       (``tests/run_lanes.sh``)
   * - R8
     - A footprint needing 294 words of one bank wrapped row 10 over row 0,
       and a voxel left of the origin read the previous row's end.
     - serious
     - Rows are counted at ingest and an overflowing footprint is dropped up
       to ``tlast`` with an error bit and ``irq``. Samples outside the
       footprint read as zero.
     - ``edges`` (every footprint edge, the largest footprints) and
       ``errors`` (each drop rule)
   * - R9
     - The partition outline left 6 um for halos, and its east region could
       not hold the logic placed there.
     - serious
     - A wider partition (about 1,300 x 1,040 um) with 50-um bands that hold
       the read-modify-write adders and the window, recomputed from the
       first synthesis.
     - the partition's synthesis and placement runs, with the floorplan
       check's utilization and halo figures
   * - R10
     - 33,000 spine cells at 65% and two SRAMs need about 1.0 mm2 against a
       0.96 mm2 spine before halos.
     - serious
     - A spine about 460 um wide and a die of about 6.7 mm2, watched at every
       synthesis.
     - the top's synthesis and placement runs, with the floorplan check
   * - S1
     - The north-west partition got 16 credits ahead and one for each beat
       that ``m_axis`` emptied, so it ended its drain holding 16. Either the
       next partition's drain hung, or the next tile's drain sent 32 beats
       into 16 entries.
     - serious
     - Each partition gets exactly 256 credits per drain, each against a free
       and unpromised FIFO entry, so both sides end every drain with none
       outstanding.
     - ``stalls``: several tiles under heavy ``m_axis`` backpressure
   * - S2
     - An asynchronous ``apb_rst_n`` cleared the core half's write enable
       inside the setup window of the configuration registers, and ``rst_n``
       changed ``apb_pready`` at an ``apb_clk`` edge.
     - serious
     - Only a half's own reset acts asynchronously. The other domain's reset
       is synchronized in the local clock and clears synchronously.
     - ``apb_reset`` and ``core_reset``; the crossings check of sign-off
   * - S3
     - A dropped footprint either counted as a projection and made the next
       footprint add to the previous tile's sums, or did not count and
       misaligned every later tile.
     - serious
     - A dropped footprint counts as a projection that contributes nothing.
       Write in place waits for the first computed projection, and a tile
       with none drains zeros.
     - ``errors``: each drop rule, a tile of only dropped footprints, and
       the following tiles checked
   * - S4
     - At scale 1.5 the four lanes need four even rows, and the window held
       three rows per bank. The row formula was also one short at scale 1.05.
     - serious
     - Four row slots per bank, one per lane, since each lane needs exactly
       one even and one odd row. A plane spans at most
       floor(3 x scale) + 3 rows.
     - ``edges``: scales from 1.125 to 2.0 with fractional row shifts
   * - S5
     - With no room to prefetch the next plane, three plane changes cost at
       least six cycles a projection, so throughput fell to 15.6.
     - serious
     - A second set of current and next words per row slot is filled for the
       next plane while the current one runs.
     - ``workload`` and ``edges`` require exactly 512 issue cycles a
       projection (256 at ``LANES`` = 4) up to scale 9/8
   * - S6
     - A scanned reset synchronizer loaded with 0 reset the partition when
       ``scan_en`` fell for capture, so the tester captured the reset state.
     - serious
     - A ``test_mode`` input at both levels bypasses every reset
       synchronizer with its reset pin, held at 1 through shift and capture.
     - ``make scan-capture``: one capture clock on both netlist levels with
       every synchronizer flop loaded with 0 and ``test_mode`` at 1 leaves
       every other flop as with the synchronizers at 1, and the same capture
       with ``test_mode`` at 0 fails (``make scan-capture-cases``); the scan
       shift simulation and the ``shift`` timing mode hold ``test_mode`` at 1

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - failing case
     - fix
     - covered by
   * - The next tile's first projection could overwrite accumulators not yet
       drained.
     - No partition computes the next tile until every partition has drained.
     - ``stalls``: back-to-back tiles under output stalls
   * - The next projection's geometry could reach a partition while the last
       issues still need the old one.
     - A second geometry register set in the partition, and compute waits
       for both footprint and geometry.
     - ``edges``: one-beat footprints
   * - A lane clock gate could close before the last read-modify-write.
     - The gate stays enabled until the lane's last write leaves the
       pipeline.
     - ``errors``: tiles of one computed projection; gate-level simulation
   * - The throughput figure left out the window's priming.
     - Priming counts as part of the fill, and the testbench also prints the
       whole-workload rate.
     - ``workload`` prints both figures
   * - The geometry SRAM had no write path, and a write beside a fill read
       would be a write-through.
     - APB writes the geometry only while idle.
     - ``registers``: write and read-back of the whole table
   * - The FIR needs 16 more cycles after a row's last input.
     - Rows are filtered independently and the filter runs on without input.
     - ``filter``: back-to-back rows of several lengths
   * - The SRAM read budget was 0.3 to 0.5 ns optimistic.
     - Budget corrected to about 1.0 ns of wire.
     - placed and routed timing at the slow corner
   * - ``MEN`` and ``WEN`` have a positive setup time, so early SRAM clocks
       cost them.
     - Budget states about 4.4 ns remaining.
     - placed timing
   * - The ingest budget left out setup and clock derate.
     - Corrected to about 2.9 ns for 1.3 mm.
     - placed timing of the ingest ports
   * - The pixel bus's clock did not leave at the south edge.
     - Forwarded ``pix_clk_out``, balanced with the stations.
     - sign-off timing of the pixel ports; ``pix_reset`` and the pixel
       bus check in every run
   * - The IR-drop split of 1.5% per level has no spare.
     - Kept, since the two levels' drops add to the 3% limit exactly.
     - sign-off drop check at both levels

Review of the column floorplan
------------------------------

The top's floorplan changed after the release 1.0 layouts: the geometry SRAMs
stand end to end on the spine's centre line in place of side by side, the
global route keeps the platform's 5% reserve, and the top's TopMetal1 straps
stand twice as far apart (run record *nokomis_fbp: global-route overflow
beside the geometry SRAMs*). That change was reviewed in the same way, against
the requirements and the changed plan, on the first layout of the column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The geometry table's registers settle in the north half, 1,650 um from
       the south partitions' ``geo_*`` pins, through weak repeaters. The top
       took 3.967 ns of the 4.0 ns budget at ``u_partition_se/geo_scale[9]``,
       under the 0.15 ns margin asked of each side; flat slack was 0.941 ns.
     - medium
     - No change aimed at it. A band of the port registers across the
       middle of the spine gave every group at least 0.206 ns of top margin
       (``geo_*`` 1.015 ns), but its global route ended with 18 to 176
       tracks of overflow in four variants, and it was left out. The next
       layout took 4.006 ns, and the released one 3.306 ns (0.694 ns of
       margin) after the changes for C3 and the NW.b1 markers. Fixed in
       release 1.2: the top's flow times the partition by budget views, in
       which each pin's arcs hold its budget less a margin, so placement,
       repair and the ECO keep the top's share within it (``geo_*`` 3.010 ns
       on the release layout), and ``make port-budget`` fails any group over
       its budget.
     - ``make port-budget`` in ``make signoff`` and CI; run record *Port
       budgets of the partition*
   * - C2
     - ``ctl_busy`` feeds the 32-bit ``ISSUE_CYCLES`` counter, which now sits
       1,100 um from the south-west pin: 4.697 ns of the 4.8 ns budget.
     - medium
     - As C1: 4.662 ns on the next layout, 4.284 ns (0.516 ns of margin) on
       the released one; listed.
     - ``make port-budget``
   * - C3
     - Both SRAM clock taps hung on one delay chain, placed at the south
       tap, so the north SRAM's clock ran about 1,700 um from the root
       (0.331 ns of slew at its tap).
     - low
     - Each tap gets its own delay chain beside it (``cts_repair.tcl``).
     - clock balance lines of the tree step; ``make figures``
   * - C4
     - With TopMetal1 straps 75.6 um apart, Metal1 rails run up to 75 um from
       the last strap to a partition edge or an SRAM side, fed from one end.
       At a uniform input activity of 0.2 the worst drop read 7.35% (2.43%
       on the release grid), and one rail carried 0.465 mA against 0.44 mA.
       Sign-off's workload, which is mostly backprojection and leaves the FIR
       nearly idle, reads 0.16%. Measured again with the committed stress
       probe and the kit's resistances on every layer, this grid reads 1.28%
       and 0.52 mA on a one-end rail, over the rail's limit. The 7.35% was
       not reproduced: the probe reads 5.18% here and 2.48% on the release
       1.0 grid only with the flow database's routing-layer resistances,
       about ten times the kit's on Metal1. In filter mode, the worst
       functional workload, this grid reads 0.224% and 96 uA. Rated medium:
       no functional workload nears a bar, but a one-end rail exceeds its
       current limit at the stress activity.
     - medium
     - Fixed. Every stretch of rails is fed from both ends by a VDD and VSS
       pair of straps, and each rail's via stack keeps to five columns of
       cuts. Filter mode reads 0.129%, and the global route ends without
       overflow (specification, Power grid). The stress probe read 1.00%
       and 0.27 mA on release 1.2, but 1.75% and 0.57 mA on release 1.3,
       whose FIR draws more at the stress activity: a rail beside the FIR
       again exceeds its current limit there, which stays open.
     - sign-off ``ir`` in both modes, ``make current-density``,
       ``make ir-stress``; run record *Top power grid*
   * - C5
     - The plan said the gap between the SRAMs carried the crossings between
       the strips and was 60 um. On the layout 88 nets cross through it and
       816 over the SRAMs on Metal5, and the gap is 58.5 um once the SRAMs
       stand on rows.
     - low
     - Plan corrected (specification, Floorplan).
     - this review
   * - C6
     - The global route's zero has no margin: the column at the old reserve
       read 3,508 tracks, and the layout at the new reserve is 0.
     - low
     - The flow stops before the detailed route at any overflow, and CI
       builds both levels.
     - ``scripts/grt_overflow.py``; ``make grt-overflow-cases``
