nokomis-fbp specification
=========================

nokomis-fbp is the filtered-backprojection engine of a breast tomosynthesis
reconstruction controller. It is built in IHP SG13G2 and runs its core clock at
155 MHz (6.45 ns) at the slow corner (1.08 V, 125 C). This document is the plan
of the block: what it computes, how it is divided, and how it is laid out and
clocked. The ports and registers are given in the interface description.

The block has two levels. The top, ``nokomis_fbp``, holds the filter, the
geometry table, the stream and APB interfaces, the sequencer and the
acquisition pixel bus. It places one hardened partition, ``bp_partition``, four
times. Each partition backprojects four planes of a 16-plane pass with
``LANES`` lanes. The delivered top builds its partitions with ``LANES = 2``,
so the engine makes 8.0 voxel updates per cycle while it computes, and
``LANES = 4`` gives 16.0.

The RTL that this specification describes was frozen at commit ``aaf1da0``
and changed since only at commit ``cec8b4d``, in the APB bridge's reset
handshake and the geometry macros' address register. A later RTL change
needs a reason from a sign-off or run report, a review finding or a failing
test, and names it.

Operation
---------

The engine has two modes, selected by the ``MODE`` register: filter mode and
backprojection mode. A mode is changed only while the engine is idle.

Filter mode
~~~~~~~~~~~

The ingest stream carries projection rows of signed 16-bit samples, four to a
64-bit beat, with ``tlast`` on the last beat of a row. Sample 0 of a beat is in
bits 15:0 and is the earliest in the row. The filter takes one sample per
cycle, so ingest accepts at most one beat in four cycles. A row whose beats
are offered back to back, with the output stream ready and no APB write, is
accepted at that rate. A row offered right behind another has its first two
beats taken at that rate, and then ingest waits 14 to 16 cycles more while the
filter finishes the previous row.

The filter is a 33-tap symmetric FIR with 17 signed 16-bit coefficients
``c[0]`` to ``c[16]``, where ``c[16]`` is the centre tap. For a row ``x`` of
``L`` samples, output sample ``j`` is::

    acc[j] = c[16]*x[j] + sum(k = 0..15) c[k]*(x[j-16+k] + x[j+16-k])
    y[j]   = sat16((acc[j] + round) >>> FIR_SHIFT)

where ``x`` is zero outside ``0..L-1``, ``round`` is ``2**(FIR_SHIFT-1)`` for a
shift above zero and 0 otherwise, ``>>>`` is an arithmetic shift and ``sat16``
clips to -32768..32767. The accumulator is 38 bits wide, so no sum can wrap.
Rows are filtered independently: no tap reaches across a row boundary. The
filter runs on for 16 sample times after a row's last input to produce its
last outputs, and then starts the next row from a cleared delay line. Each row
leaves on the output stream with the same number of beats as it came in, the
last one with ``tlast``. Output sample ``j`` is in bits
``16*(j%4)+15:16*(j%4)`` of beat ``j/4``, as on ingest.

Backprojection mode
~~~~~~~~~~~~~~~~~~~

A tile is 64 voxels by 4 rows in each of the 16 planes of a pass. The
projection count ``PROJ_COUNT`` (1 to 32) gives the number of projections of a
tile. For each projection the DMA sends one footprint transfer: a header beat,
then the footprint's sample beats row by row, with ``tlast`` on the last one.

Header beat:

=========  =======  ==========================================================
bits       name     meaning
=========  =======  ==========================================================
4:0        PROJ     projection index, selects the geometry entries
7:5        --       zero
14:8       PITCH    row pitch in 64-bit words, 1 to 64
15         --       zero
27:16      U0       detector column of the footprint's first sample
39:28      V0       detector row of the footprint's first row
51:40      X0       tile origin, voxel column
63:52      Y0       tile origin, voxel row
=========  =======  ==========================================================

Every header field is unsigned. Footprint beat ``k`` (counted from 0 after the
header) holds row ``k / PITCH``, word ``k % PITCH``, and sample ``i`` of word
``w`` is footprint column ``4 * w + i``. Footprint rows are counted from the
footprint's first row, never from ``V0``: row ``r`` goes to the even bank if
``r`` is even and to the odd bank otherwise, at address
``(r >> 1) * PITCH + word``. The footprint has ``ROWS = beats / PITCH`` rows.

Every beat is written into the projection banks of all four partitions at
once. A footprint is dropped, and contributes nothing, when:

* its pitch is 0 or above 64, or any beat's bank address passes 255
  (overflow error, ``IRQ_STATUS.OVERFLOW``), or
* it has no sample beat, or its beat count is not a multiple of the pitch
  (length error, ``IRQ_STATUS.LENGTH``).

A footprint whose pitch is 0 or above 64 sets OVERFLOW alone. Otherwise each
rule sets its own bit, so that an overflowing footprint whose beat count is not
a multiple of its pitch sets both. A dropped footprint is still received up to
its ``tlast``. It counts as one of the tile's projections, so the DMA and the
engine always agree on where a tile ends. The largest footprint therefore holds 512 words, for example 16 rows
of 32 words or 8 rows of 64.

Geometry table
~~~~~~~~~~~~~~

The geometry table holds one 64-bit entry for each plane ``q`` (0 to 15) and
projection ``p`` (0 to 31), at entry index ``p * 16 + q``:

=========  =========  =======================================================
bits       name       format
=========  =========  =======================================================
13:0       SCALE      unsigned, 12 fraction bits (detector samples per voxel)
32:14      OFFSET_U   signed, 6 fraction bits (detector columns)
51:33      OFFSET_V   signed, 6 fraction bits (detector rows)
63:52      WEIGHT     unsigned, 11 fraction bits
=========  =========  =======================================================

During a footprint's fill the top reads the 16 entries of its projection and
forms each plane's shifts relative to the footprint, with 12 fraction bits::

    shift_u = OFFSET_U * 64 + SCALE * X0 - U0 * 4096
    shift_v = OFFSET_V * 64 + SCALE * Y0 - V0 * 4096

Each shift is clipped to a signed 24-bit value (-2048.0 to just below 2048.0
samples). The clip changes no result: any coordinate it moves lies outside
every footprint.

Backprojection
~~~~~~~~~~~~~~

Plane ``q`` is computed by partition ``q / 4`` as its local plane ``q % 4``.
Lane ``y`` owns tile row ``y``. Voxel ``(x, y)`` of plane ``q`` maps to the
footprint coordinates::

    u = shift_u + SCALE * x        (12 fraction bits)
    v = shift_v + SCALE * y

The lane reads the four neighbours ``s00 = I(r, c)``, ``s01 = I(r, c+1)``,
``s10 = I(r+1, c)`` and ``s11 = I(r+1, c+1)``, with ``c = floor(u)`` and
``r = floor(v)``. A sample outside the footprint (a column outside
``0..4*PITCH-1`` or a row outside ``0..ROWS-1``) reads as zero. With
``fu`` and ``fv`` the top 8 fraction bits of ``u`` and ``v``, the update is
computed exactly as::

    a0  = s00*256 + fu*(s01 - s00)                 8 fraction bits
    a1  = s10*256 + fu*(s11 - s10)
    t   = a0*256 + fv*(a1 - a0)                     16 fraction bits
    i   = (t + 2048) >>> 12                         4 fraction bits
    d   = (i * WEIGHT + 1024) >>> 11                4 fraction bits

The first computed projection of a tile writes ``d`` into the accumulator in
place of adding it, so no clear pass is needed. Later ones add ``d`` into the
32-bit accumulator. With at most 32 projections the sum stays below 2^25 in
magnitude and never wraps. A dropped footprint leaves the write-in-place rule
with the next computed projection.

After the tile's last projection the partitions drain their accumulators in
turn (north-west, north-east, south-west, south-east, that is planes 0 to 15).
Each voxel leaves as ``sat16((acc + 8) >>> 4)``. A beat carries the four tile
rows of one voxel column: row ``y`` in bits ``16*y+15:16*y``. Within a
partition the beats run over its four planes, and within a plane over ``x`` from
0 to 63, so a tile is 1024 beats, the last with ``tlast``. A tile whose
projections were all dropped drains zeros.

The next tile's header may be accepted while the drain runs, but no partition
starts to compute it until every partition has drained.

Throughput
~~~~~~~~~~

A partition computes a projection once its footprint and its geometry have
both arrived. The lanes of a plane step together along their rows, one voxel a
cycle, so a plane takes 64 issue cycles and a projection 256. The throughput
figure counts voxel updates over the cycles from each projection's first lane
issue to its last (the issue window). At a scale of at most 9/8 the lanes never
stall, plane changes included, and with ``LANES = 4`` the engine makes 16.0
updates per cycle.
The engine's issue window is open while any partition's is, so this rate needs
the four partitions to issue in lockstep. They start each projection on the
same cycle, and up to a scale of 9/8 every fill takes the same time, as given
under Register window.
The fill of a footprint, which ends when the window holds its first words, and
the drain lie outside the issue window. The testbench also prints the rate over
the whole workload, fills and drains included.

Above a scale of 9/8 the lanes stall while the window waits for a bank word.
The results are the same as without stalls, and a projection's issue window
lasts at most ``256 * max(1, 1.5 * SCALE) + 64`` cycles, with ``SCALE`` the
largest of the projection's planes. The largest legal scale is 2.0.

With ``LANES = 2`` each step takes two issue cycles, rows 0 and 1 and then rows
2 and 3, so a projection takes 512 issue cycles up to a scale of 9/8 and at most
``256 * max(2, 1.5 * SCALE) + 64`` above it, and the engine makes 8.0 updates
per cycle.

Units
-----

=============  =======================  ======================================
level          unit                     function
=============  =======================  ======================================
top            ``apb_bridge``           APB slave on ``apb_clk``; four-phase
                                        handshake into the core clock
top            ``config_regs``          mode, coefficients, shift, projection
                                        count, status, errors, interrupt,
                                        counters
top            ``stream_ingest``        skid buffer on ``s_axis``; header and
                                        row counting, drop decision
top            ``fir_filter``           33-tap symmetric FIR, one sample per
                                        cycle
top            ``geometry_table``       two 256x64 SRAMs and the shift
                                        computation
top            ``footprint_broadcast``  register pipeline from ingest to the
                                        four partitions
top            ``bp_sequencer``         fill, compute and drain of tiles and
                                        projections
top            ``stream_output``        output mux and FIFO on ``m_axis``;
                                        grants drain credits
top            ``pixel_stations``       two 144-bit stations on ``pix_clk``;
                                        forwarded ``pix_clk_out``
partition      ``footprint_writer``     port registers and projection bank
                                        writes
partition      ``projection_window``    bank reads, prefetch and the register
                                        window
partition      ``bp_lane``              coordinates, interpolation, weighting,
                                        read-modify-write
partition      ``drain_unit``           accumulator reads, clipping, packing,
                                        credits
partition      ``partition_control``    plane and step sequencing, geometry
                                        sets, status
=============  =======================  ======================================

SRAMs, clock gates and synchronizers sit behind wrapper modules
(``sram_1p_256x64``, ``sram_2p_256x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync``). Each lane's registers sit behind one clock gate, enabled from
the lane's first issue until its last write has left the pipeline. Registers
that load once a projection or less also load through a clock gate instead of
a hold multiplexer: in a partition these are each word of the register window,
each plane of the pending geometry set, the pending command fields and the
active set. A gated register loads at the rising edge of ``clk``, like every
other register of its domain, and holds its value while ``clk`` is low.

Memories
--------

============================  ===================================  =====  ==================================
memory                        macro                                count  use
============================  ===================================  =====  ==================================
projection bank               ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2 per  even and odd footprint rows
                                                                   part.
accumulator bank              ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4 per  one tile row, 4 planes x 64
                                                                   part.  voxels; read on A, written on B
geometry table                ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2      entries of projections 0-15 and
                                                                          16-31
============================  ===================================  =====  ==================================

An accumulator bank holds voxel ``(plane, x)`` of its row at address
``plane * 64 + x``. The BIST ports are tied inactive and ``A_DLY`` and
``B_DLY`` are tied to 1.

The projection banks are single-port. The fill of the next footprint therefore
waits until the window has read its last word of the current one, and
``s_axis_tready`` is low until then. In a read-modify-write the same voxel is
next read one projection later, at least 256 cycles after its write, far
deeper than the lane pipeline, so no forwarding is needed. A simulation
assertion in the partition checks that spacing. The geometry SRAMs are written
through the APB bridge only while the engine is idle, so an APB access never
meets a fill's read.

Register window
~~~~~~~~~~~~~~~

All four lanes sample the same two detector columns in a cycle. Lane ``y``
needs rows ``floor(v_y)`` and ``floor(v_y) + 1``: exactly one even and one odd
footprint row. The window therefore holds four row slots per bank, one for
each lane, so every legal scale fits. A plane spans at most
``floor(3 * SCALE) + 3`` footprint rows. Two lanes may share a row; a bank word
read for that row loads every slot that holds it.

Each slot holds three consecutive words (twelve samples) of its row in each
of two sets: the word of column ``c``, the next word, and a third that is
being refilled. The running plane uses one set while the first three words of
the next plane are read into the other, so plane changes cost no cycle. All
slots of a plane cross a word boundary on the same cycle, and the freed word
takes the row's word three ahead.

A bank delivers one 64-bit word per cycle. The window reads each bank word by
word, and within a word once for each distinct row of the plane in that bank
that lies inside the footprint, so a word costs at most three reads up to a
scale of 9/8. A word outside the footprint is not read, and its samples are
taken as zero. A word of the running plane is read as soon as its entry is
free, that is while fewer than three of its words lie at or ahead of the word
of column ``c``. Reads for the next plane take the cycles that the running
plane leaves free. A read decided in cycle ``t`` is in the address register in
``t + 1``, at the macro's output in ``t + 2`` and in the capture register in
``t + 3``, and an issue in cycle ``t + 4`` can use the word. The entry that
column ``c + 1`` next needs is freed when ``c`` reaches a point seven columns
earlier, at least six issue cycles ahead at a scale of 9/8, which covers three
reads and those four cycles. The lanes therefore never wait up to a scale of
9/8. Above it the same schedule runs, and every lane waits until the words of
columns ``c`` and ``c + 1`` are in the window.

With four lanes at a scale of 9/8, a plane spans at most 19 words. The first
three were read during the previous plane, so the running plane needs at most
48 reads a bank in its own 64 cycles and leaves at least 16 for the nine reads
of the next plane. With two lanes a plane lasts 128 cycles and the margin is
far larger.

The window starts to read a projection's first plane when the projection
becomes active (``ctl_taken``), and the first issue needs both banks to hold
that plane's first three words, or all its words if it has fewer. The plane's
record is ready 8 cycles after the projection becomes active, and nine reads a
bank and the four cycles of read latency follow. The first issue is therefore
held until exactly 19 cycles after ``ctl_taken``, whatever the rows of the
first plane, so that partitions that start together also issue together. A
simulation assertion checks that the words are present by then up to a scale
of 9/8. At the partition's pins ``ctl_busy`` rises exactly 20 cycles after
``ctl_taken`` for every projection up to that scale. Above it the first
issue can come later. These cycles count as fill.

Clocks, resets and modes
------------------------

===========  ===========  ===================  ==============================
clock        source port  period               domain
===========  ===========  ===================  ==============================
``clk``      west edge    6.45 ns (155 MHz)    everything else
``apb_clk``  west edge    20 ns (50 MHz)       APB slave half of the bridge
``pix_clk``  north edge   10 ns (100 MHz)      the pixel stations
===========  ===========  ===================  ==============================

The three clocks are mutually asynchronous. The only data crossing is the APB
bridge, whose request, acknowledge and held address and data are synchronized
and qualified. The pixel bus never meets the core.

Each clock may run at any frequency up to its rated one, in any ratio to the
others. Figures given in cycles of another domain, such as the three to five
``apb_clk`` cycles by which the core carries out an access ahead of
``apb_pready``, hold at the rated frequencies.

Each domain has its own active-low reset (``rst_n``, ``apb_rst_n``,
``pix_rst_n``), asserted asynchronously and released through a two-flop
synchronizer in its domain. A reset acts on a pulse of any width that the
flops' reset pins accept (their Liberty minimum pulse width), even one shorter
than a cycle of its clock. Each partition releases ``rst_n`` through
its own synchronizer, and the sequencer issues no command for 8 cycles after
the top's release.

A reset of one domain alone does the following:

* ``rst_n``: the core, the partitions and the configuration registers return
  to their reset values, and transfers in flight on both streams are lost.
  ``s_axis_tready`` and ``m_axis_tvalid`` are low until the reset has been
  released and the 8 quiet cycles have passed. The geometry SRAMs keep their
  contents. The APB half learns of the reset, and later of the end of the
  quiet cycles, through a two-flop synchronizer on ``apb_clk``, so two to three
  ``apb_clk`` cycles late. In between, every APB access completes at once with
  ``apb_pslverr`` and no effect, and so does an access that was still waiting
  for the core when the reset reached the APB half. An access that the APB half
  answered before then keeps its response.
* ``apb_rst_n``: the APB half of the bridge returns to idle and
  ``apb_pready`` is low until release. The core half sees the reset through a
  synchronizer and clears its handshake synchronously, so an access that the
  core has already carried out stays done and one that it has not yet seen is
  lost. An access that the core is carrying out when it sees the reset is
  finished and never answered. After the release the APB half starts no access
  until the core half reports, through a synchronizer of its own, that it has
  seen the reset and is idle, so an access that starts at the release waits
  for that report and can never receive the answer of the access that the
  reset cut. The core keeps running.
* ``pix_rst_n``: both stations clear, take ``pix_data_in`` from the third
  ``pix_clk`` edge after the release, and ``pix_data_out`` is 0 until that
  word arrives. ``pix_clk_out`` keeps running.

Each half of the APB bridge is reset asynchronously only by its own domain's
reset. The other domain's reset reaches it through a two-flop synchronizer in
the local clock and acts as a synchronous clear, so no flop that feeds running
logic changes at an arbitrary time. The held address and data have no reset
and load only while the handshake is idle.

Writes that change the engine's operation (``MODE``, ``FIR_COEF``,
``FIR_SHIFT``, ``PROJ_COUNT`` and the geometry table) are carried out only
while the engine is idle and otherwise complete with ``apb_pslverr`` and no
effect. Every other access, such as a status or counter read, an interrupt
clear, an ``IRQ_ENABLE`` write or a read of a register listed above, is carried
out at any time, except a geometry read, which also needs the engine to be
idle.

The timing modes are ``func`` and ``shift``. Both levels have a ``test_mode``
input, held at 1 through scan shift and capture and at 0 in functional use.
It bypasses every reset synchronizer with its reset pin, so a scanned
synchronizer stage cannot reset the loaded pattern before capture. In
``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock port runs at
40 ns (25 MHz), and the clock gates are forced on through their test
enable. Full scan covers every flop, in chains that never mix clocks and never
end on a synchronizer's first stage. A partition has four chains. The top has
eight of its own (six on ``clk``, one on ``apb_clk``, one on ``pix_clk``) and
passes the partitions' sixteen through its own ports. ``scan_en`` and
``test_mode`` reach their loads through buffer trees of fanout 8 at most,
built from the placed cells; at the top each first-level group lies within
300 um (half perimeter), since the die is too wide for groups of equal
count. Every signal port of either level meets a buffer. In a partition,
each input's buffer stands at the core edge beside its pin, so that the
partition's view gives each input pin the load of one buffer and a short
stub.

Interfaces
----------

Every partition input and output is registered at the partition edge. The
drain is therefore credit-based: the top's output FIFO grants one credit for
each free entry that no earlier credit has promised, and a partition issues an
accumulator read only against a credit. The top grants each partition exactly
256 credits for a drain, so that both sides end every drain with no credit
outstanding. It grants the next partition's first credit only once the
current partition's last beat (``drain_last``) has arrived. A partition can
receive credits while it is still writing its last updates and then answers
them late, so without this wait the next partition's first beats could
overtake its last ones. The FIFO holds 16 entries, more than the
whole round trip, so backpressure on ``m_axis`` never loses or repeats a beat
and a drain runs at one beat per cycle while ``m_axis_tready`` is high, apart
from one round trip at each change of partition.

The instances are ``u_partition_nw`` (planes 0 to 3), ``u_partition_ne`` (4 to
7), ``u_partition_sw`` (8 to 11) and ``u_partition_se`` (12 to 15). A
footprint beat accepted in cycle 0 is registered in the spine in cycle 1 and
at the partition edge in cycle 2, and is written into the banks at the end of
cycle 3, inside the five cycles allowed.

The pixel bus is registered exactly twice inside the outline, by station 1 in
the north half of the spine and station 2 in the south half, so a word on
``pix_data_in`` appears on ``pix_data_out`` two ``pix_clk`` cycles later. The
``pix_clk`` tree balances both stations and the forwarded ``pix_clk_out``,
which leaves the south edge beside the bus.

Port budgets
~~~~~~~~~~~~

Each partition port has a budget, the share of the clock period that lies
outside the partition. It is counted from the mean clock arrival at the
partition's registers, so that the partition's own tree is inside it. For an
input, the budget is the latest time after the reference edge at which data
may reach the pin. For an output, it is the time that the top needs from the
pin to its own register, setup and uncertainty included. The partition is
closed against its budgets in its own constraints.

The top's flow times the partition by its budget views, which
``scripts/budget_views.py`` writes from the partition's own views at build
time. In them each budgeted input's setup and hold arcs, and each output's
clock-to-output arcs, hold the budget counted from the reference register's
clock in the partition's own timing, in place of the partition's share. The
budgets are read from the partition's constraints by its own timing session,
and the top's uncertainty and derates from the top's constraints. The views
keep the clock pin's latency arcs, which the top's clock balance reads. The
floorplan, placement, clock tree repair and routed ECO read the budget
views, so that every repair works on the top's share of each path against
its budget. Synthesis, the reports of the finished layout, flat timing and
sign-off read the partition's own views. The views give hold budgets as well
as setup budgets, because with the partition's own hold arcs the top's hold
repair would let a top share fall below the 0.0 ns budget by as much as the
partition's hold margin.

The flow holds the top's share of each group 0.35 ns inside its budget in
setup and 0.09 ns in hold. These margins are the largest gaps between the
flow's extraction and sign-off's at the 100 worst partition input pins
(``scripts/extraction_gap.py`` with the budget views, on the layouts of
release 1.1): 0.340 ns in setup at the slow corner and 0.087 ns in hold at
the fast one. The ECO's own margins of 0.30 and 0.09 ns apply to these
paths too, so the views take in only the remaining 0.05 ns of setup. Note
that the flow counts each budget from the clock at the partition's pin, late
at launch and early at capture. A top share can therefore read worse in the
flow than in flat timing by the top tree's spread between early and late
clocks, and a path between two partitions counts both budgets in place of
the other partition's share.

You measure both shares with ``make port-budget``. It times the partition
alone on its own constraints and the top flat with both levels' extracted
wires, in each mode at both corners. The flat session reads the top's
constraints as a session with the partition's view resolves them, so that
the top's own ports count from the same registers as in sign-off. The top's
share is measured at the partition pin against that instance's reference
register, with maximum delays at the slow corner and minimum delays at the
fast one. The partition's share is the rest of the period that its own
timing uses, setup and uncertainty included, so that top share, budget and
partition share give the margin on each side. The step fails when a group
has a negative margin on either side, in setup at the slow corner or in hold
at the fast one, unless ``signoff/pending`` lists it as
``port_budget_<group>`` (for example ``port_budget_geo_in``). It is part of
``make signoff`` and of CI.

The partition's side needs at least 0.15 ns of setup margin, for the 150 ps
within which its views must match the flat timing. Before the flow read the
budget views, the top's share moved whenever the partition was built again,
because the top's tree and repair settled on each new view. Over three
builds of both levels the top's share of a group moved by 0.2 to 1.0 ns, and
the budgets were set from those builds. A group keeps 4.0 ns where every
build left at least 0.15 ns on each side. Otherwise its
budget lies in the range that both earlier builds leave for every pin of the
group, near its middle, and the third build checks it. In shift that range
is wide, and the scan budget is set about 1 ns above the largest top share.

Every minimum budget is 0.0 ns. At the fast corner the earliest data reach
the functional inputs only 0.062 to 0.137 ns after the reference, and the
partition meets hold at that budget with 0.036 ns or more, so the hold
budget has no room to move. Hold across the boundary is met in context with
at least 0.212 ns of flat slack.

The figures are those of the third build (layouts of commit ``1267ed7``, run
record *Port budgets of the partition*). Times are in ns, and each margin is
given for setup and then hold.

=================  =====  ==============  ==========  =========  =============  ================
group              mode   top share       budget      partition  top margin     partition margin
                          slow / fast     max / min   share      setup / hold   setup / hold
=================  =====  ==============  ==========  =========  =============  ================
``fp_*``           func   2.510 / 0.077   4.0 / 0.0   1.947      1.490 / 0.077  0.504 / 0.036
``geo_*``          func   3.507 / 0.062   4.0 / 0.0   1.645      0.493 / 0.062  0.806 / 0.085
``ctl_*`` inputs   func   2.303 / 0.137   4.0 / 0.0   1.690      1.697 / 0.137  0.761 / 0.155
``drain_credit``   func   1.720 / 0.113   4.0 / 0.0   1.835      2.280 / 0.113  0.617 / 0.354
``ctl_*`` outputs  func   3.795 / 0.372   4.8 / 0.0   1.046      1.005 / 0.372  0.605 / 0.150
``drain_valid``    func   4.817 / 0.425   5.2 / 0.0   0.842      0.383 / 0.425  0.409 / 0.123
``drain_data``     func   4.001 / 0.355   4.3 / 0.0   1.745      0.299 / 0.355  0.406 / 0.203
``scan_in``        func   4.851 / 0.351   5.0 / 0.0   0.986      0.149 / 0.351  0.465 / 0.055
``scan_out``       func   4.318 / 0.334   4.7 / 0.0   1.278      0.382 / 0.334  0.472 / 0.234
``scan_in``        shift  11.951 / 0.351  13.0 / 0.0  0.986      1.049 / 0.351  26.014 / 0.055
``scan_out``       shift  11.418 / 0.334  13.0 / 0.0  1.279      1.582 / 0.334  25.721 / 0.234
``rst_n``          func   2.599 / --      4.0 inside  0.813      3.150 / --     3.187 / --
=================  =====  ==============  ==========  =========  =============  ================

The inputs keep 4.0 ns. The status outputs ``ctl_taken``, ``ctl_released``
and ``ctl_busy`` get 4.8 ns, since ``ctl_busy`` feeds the adder of the top's
``ISSUE_CYCLES`` counter (4.42 and 4.54 ns of the top in the first two
builds). ``drain_valid`` gets 5.2 ns, since it feeds the output FIFO's write
and credit logic (4.57 and 5.15 ns). ``drain_data`` and ``drain_last`` get
4.3 ns (3.65 and 4.02 ns). The scan chains cross the die from the top's
west-edge scan ports, so ``scan_in`` gets 5.0 ns and ``scan_out`` 4.7 ns in
functional use. In shift both get 13.0 ns, since the top's own scan port
budget of 10.0 ns comes first.

Note that ``drain_valid`` leaves the whole path from the partition's register
to the top's only 0.33 to 0.81 ns of slack, less than its drift between
builds, so no budget keeps 0.15 ns on both sides of every build. The
``scan_in`` budget in functional use keeps 0.149 ns at the top.

``rst_n`` has no input delay. The partition bounds its own delay from the
pin to the synchronizer at 4.0 ns in functional use (10.0 ns in shift,
where ``test_mode`` passes it to every register), and the top bounds its
path from its own port by one period with the capture clock's latency
counted. The top's margin is the slack of that bound through the pin.
``scan_en`` and ``test_mode`` are held by case analysis in both modes at
both levels, so they have no timed path and no budget.

Floorplan
---------

The partitions sit 2x2 around a north-south spine that holds the top's logic,
the two geometry SRAMs and the pixel stations. A partition is drawn once, with
its pins on the east edge, and is placed R0 (north-west), MY (north-east), MX
(south-west) and R180 (south-east), so every pin edge faces the spine. The
geometry SRAMs are turned by 90 degrees and stand end to end on the spine's
centre line, one in each half.

Inside a partition the six SRAMs form a column on the west side, in
face-to-face pairs whose pin edges share a logic band: 46 um for each
accumulator pair and 58 um for the projection banks, whose band carries the
window's read traffic to the lanes. Because lane ``l`` serves tile rows ``l``
and ``l + 2`` at ``LANES`` = 2, the accumulators of rows ``r`` and ``r + 2``
share a band, and the projection banks share the middle one. Back-to-back
edges carry no pins and are kept apart by the kit's spacing; where the two
macros of such a pair end at different x, one row beside the narrower one is
kept free of cells, since cells there leave less than the kit's minimum PWell
width between NWells (NW.b1). The region between the column and the east edge
holds the lanes, the control, the drain and the port registers. The capture
flops of every SRAM output sit in short strips beside its pins, and a soft
placement blockage keeps other logic out of the projection band between the
strips, so that the band's wires have room.

The sizes follow from the first synthesis (``LANES`` = 2). Since the RTL
freeze the partition's core width is held at 1,370.40 um and the spine's
width at 596.16 um, so a change of constraints or synthesis moves the
utilization and never the outline that the outline goals take as given:

==========================  ==================================================
item                        size
==========================  ==================================================
partition cells             441,128 um2, so 711,500 um2 of free rows at 62%
partition SRAMs             571,428 um2
partition outline           1,389.6 x 963.9 um (1.34 mm2), the height set by
                            the column of six SRAMs and three bands
top cells                   620,156 um2 before scan, placed in a spine
                            634.6 um wide at 65% with both geometry SRAMs
channels                    30.2 um (APB), 34.0 um (clock, reset, ingest and
                            ``irq``), 34.0 um (output stream)
die                         3,386.88 x 2,033.64 um = 6.888 mm2, frozen
                            with the RTL, against the 7 mm2 limit
==========================  ==================================================

Between 1,000 and 1,250 nets cross any east-west line of the spine, since the
four partitions' pin rows, the pixel bus and the FIR run along its whole
height. The geometry SRAMs therefore stand in a single column, 119 um of the
spine's 596 um, rather than side by side, which took 240 um over the
784 um beside the middle channel and left the global route 23,510 tracks over
capacity there. The north SRAM faces the west strip and the south SRAM the
east strip, so their capture flops and the table's logic load both strips.
The gap between them, 60 um asked and 58.5 um once both SRAMs stand on
rows, lies level with the middle channel and holds the clock's north and
south halves, with the root just west of the column. The SRAMs block only
Metal1 to Metal4, so most wires between the strips cross over them on
Metal5: 816 nets against 88 through the gap on the first layout of this
floorplan, among them the write data and address that reach both SRAMs.

The global route keeps the platform's 5% of every layer and must end without
overflow, or the flow stops before the detailed route. A larger share of
Metal2 for pin access only shortens the detailed router's run, which takes
seconds at the top. The top's timing repair after the tree is followed by
the ECO on the routed layout alone, since the repair of the global route
step left a few tracks of overflow in its incremental routes. The top's
TopMetal1 straps stand in pairs no more than 75.6 um apart, and each rail's
via stack keeps to five columns of cuts, because every stack takes Metal2 to
Metal5 tracks in every row (section Power grid).

The west-edge interfaces need about 225 signals between the west edge and the
spine, and no layer above Metal5 may carry them across a partition. They are
therefore split over the three channels, each sized for about 60% use of its
horizontal Metal3 and Metal5 tracks. The east partitions keep the same rows,
so the four partitions are symmetric about the middle channel and the spine.
The die has 1.6% of margin to its limit, so any growth of the top's logic must
come from the spine's utilization, never from the partitions' 62%.

The project's floorplan check holds the placed partition to 70% utilization:
the starting 62% plus 8 points for the scan flops, the tie cells of the
registers without reset, the clock tree and timing repair, which add 7 to 10
points on blocks of this kind. The placed partition stands at about 81%,
because scan alone takes each flop from 49 to 64 um2 and a sixth of the
partition's cells are flops. The bar is not moved to meet the layout, so the
miss stays listed.

Power
~~~~~

The supply is one VDD and one VSS, with each SRAM's array supply on VDD. A
partition has Metal1 rails, horizontal Metal5 straps that cross every SRAM's
Metal4 supply pins, and vertical TopMetal1 straps that are its supply pins.
The top has Metal1 rails in the spine and channels, TopMetal1 straps shared
with signals, and horizontal TopMetal2 straps for power only across the whole
die, joined down to each partition's TopMetal1 pins. The static drop limit of
3% is split equally, 1.5% in a partition and 1.5% at the top.

The two modes load the levels differently. In backprojection mode the four
partitions compute and the FIR is nearly idle. In filter mode the FIR, which
holds about 378,000 of the spine's 700,000 um2 of cells, takes one sample
per cycle while the partitions wait with their clocks running. Sign-off
takes power and drop from one testbench run, so each level's whole sign-off
run judges the mode with the higher drop at that level, and a second
configuration with the same limits judges power and drop alone in the other
mode:

=========  ==================  ==============  ==============================
level      whole sign-off run  other mode      make target of the other mode
=========  ==================  ==============  ==============================
top        filter mode         backprojection  ``make top-other-mode``
partition  backprojection      filter mode     ``make partition-other-mode``
=========  ==================  ==============  ==============================

Backprojection power is averaged over the whole workload run, configuration
included. Filter-mode power is averaged over the last 992 beats of a row of
1,024 beats in the filter run, with full-range samples under the Shepp-Logan
kernel sent back to back and the output stream ready. The testbench prints
the window's start and end and fails unless the ingest takes a beat exactly
every four cycles within it.

Filter mode gives the top the higher drop because the FIR at full rate
raises the power of the top's own cells from 46.8 to 72.0 mW, while the
partitions count the same in both modes. The worst node of each net lies in
the spine, in both modes. In a partition backprojection is worse, because in filter
mode the partition draws about half the power, nearly all of it in its clock
tree and registers.

At the top, sign-off counts each partition instance with the power of the
partition's own whole run, 31.69 mW of backprojection, whatever the mode,
and draws that current at the partition's pins in the drop analysis. The
top's filter-mode figures therefore bound a case that never occurs, the FIR
at full rate beside four computing partitions. With the partitions at their
own filter-mode 15.67 mW, the top in filter mode draws about 134.6 mW.

The figures below are those of release 1.3's layouts (run record
*Releases*, section *Release 1.3*): the top's whole sign-off run and ``make
top-other-mode`` for the top, and ``--only power,ir`` runs of both
configurations on the partition, whose layout is that of release 1.1. Power
is at the typical corner. The top's own cells are its total less the four
partitions. The Metal1 current is that of the worst rail segment of either
net, from ``make current-density``.

=========  ==============  =========  =========  =================  =================  ============
level      mode            power      top's own  VDD drop           VSS drop           Metal1
                                      cells                                            rail
=========  ==============  =========  =========  =================  =================  ============
top        filter          198.7 mW   72.0 mW    0.129% (1.54 mV)   0.120% (1.44 mV)   76.9 uA
top        backprojection  173.5 mW   46.8 mW    0.096% (1.15 mV)   0.082% (0.98 mV)   56.6 uA
partition  backprojection  31.69 mW   --         0.049% (0.58 mV)   0.039% (0.47 mV)   76.4 uA
partition  filter          15.67 mW   --         0.039% (0.47 mV)   0.043% (0.52 mV)   73.5 uA
=========  ==============  =========  =========  =================  =================  ============

The top uses 0.129% of its 1.5% and the partition 0.049% of its own, so a
cell in a partition sees at most 0.18% of the 3% for the whole rail. The
worst Metal1 rail carries 76.9 uA, against the 0.44 mA that a rail may
carry. On release 1.1's grid the top read 0.224% in filter mode (run record
*Top power grid*).

Power grid
~~~~~~~~~~

The top's Metal1 rails run east-west in the spine and in the channels. They
end at the partitions' pin edges, 2 um beside each geometry SRAM and at the
core's edges, and these ends cut each row into stretches: the west and east
channels, the spine's west and east strips beside the SRAM column, and the
column itself north and south of the SRAMs and between them. Every stretch
is fed from both ends. A pair of TopMetal1 straps, VDD and VSS, 3 um wide
and 2 um apart, stands 7 um inside each end of a stretch, and further pairs
are spread evenly between at no more than 75.6 um. The spine's strips get
four pairs each (71.5 um apart), the column three (50.5 um) and each channel
20 (72.0 um). The straps are cut over the partitions and over the SRAMs'
own grids, so no rail runs more than 15 um beyond the last strap of its net.
In release 1.1 the straps stood at one pitch across the die, and rails ran
up to 77 um from the last strap to a partition edge or an SRAM side, fed
from that end alone. The TopMetal2 straps, 6 um wide and 30.24 um apart,
carry the supply across the die and are the top's supply pins.

The current that a region draws sets what a strap must carry. In filter
mode the top's own cells draw 59.4 mA (71.3 mW, release 1.1 layouts): the
FIR 26.9 mA, the broadcast, drain and output stream 7.6 mA, the clock tree
9.4 mA, the APB and configuration 5.7 mA, the pixel stations 4.0 mA, the
geometry SRAMs with their capture flops 3.5 mA and the ingest 2.4 mA (``make
region-currents``). The densest band of the FIR draws 33.4 uA per um of
spine height, so a VDD rail, which feeds two rows (7.56 um), takes about
250 uA over the 470 um of rail in the two strips, and several times the
mean where the FIR's adders stand close. A rail segment of length L fed
from both ends carries at most half of its cells' current, and the via
stack at each strap carries the current of one length L. Metal1 has
0.307 ohm per um of a 0.44 um rail, and each of Via1 to Via4 20 ohm a cut,
so a stack of five cuts on each of them and three TopVia1 cuts has about
17 ohm. The stack, not the rail, sets the drop: the worst stack of the
release layouts carries 80 uA in filter mode, 1.4 mV of the worst node's
1.5 mV.

The drop alone would allow a wider pitch, but routing sets the stack's
size. Each stack takes Metal2 to Metal5 tracks in every row beside its
strap. With seven columns of cuts, as wide as the strap, the global route
ended with 3 tracks of overflow, and with three columns the stress drop
below rose from 1.00% to 1.37% on release 1.2's netlist. Five columns route
without overflow. A stack of five
cuts may carry 2.0 mA by the kit's 0.4 mA a cut, and a rail 0.44 mA by its
1 mA per um, against 80 uA and 77 uA measured.

The SRAMs' own grids cross their Metal4 supply bars with TopMetal1 straps
3 um wide and 30 um apart, joined up to TopMetal2. Each partition's
TopMetal1 supply pins join the TopMetal2 straps directly. Sign-off feeds
each net over its whole TopMetal2 straps, so the drop along them is not
judged: chip integration must feed them from both die edges at the
current that the four partitions and the spine draw.

Each grid is also held to the kit's DC current density rules by ``make
current-density``, which reads the current of every VDD and VSS resistor
that sign-off's static IR analysis writes, in each level's run of each
functional mode. It takes each wire's width and each via's cuts from the
signed-off layout and compares each density with the layer's AVERAGE
DCCURRENTDENSITY, in mA per um of width or mA per cut, read from the kit's
technology LEF each time it runs. A via's current is taken as shared
evenly over its cuts. The check fails on any segment or via over its limit,
on a layer of the grid without a rule, and on a current that it cannot
place on a shape. Its densities are those of the sign-off workloads.

As a stress figure, ``make ir-stress`` sets a uniform input activity of 0.2
on every level and solves both nets with sign-off's feed and the kit's
resistances. It is not a bar, since no mode reaches that activity. On the
release 1.3 layouts (*Releases*, Release 1.3) it draws 849 mW at the top
and reads 1.75%, with 0.57 mA on a Metal1 rail beside the FIR's registers in
the spine's south-east corner, over the rail's 0.44 mA limit. The FIR's
registers draw 89.8 mW of it. Release 1.2's netlist, whose FIR registers
draw 60.5 mW at the same activity, reads 1.00% and 0.27 mA on the same
grid. The activity that the probe propagates follows the netlist's
structure, so its figures move with each synthesis, while the functional
workloads keep every rail within 77 uA.

Metal fill
~~~~~~~~~~

Each level carries its own metal fill on Metal1 to TopMetal1, and the top
also on TopMetal2, at the kit's filler sizes and spaces. The fill is drawn
in the database after the timing ECO, so that the DEF, the flow's
extraction and the GDS agree. Fill reaches to 1 um (3 um on TopMetal1 and
TopMetal2) from each level's outline, so that a partition's fill keeps its
distance from the top's wires along its edge. Metal2 takes shapes from 1 to
5 um across, to fit the gaps that its vertical wiring leaves. No Activ or
GatPoly fill is drawn: both levels meet those density rules with their
cells. The die's density rules are judged on the whole top, where global
Metal2 reads 37.1% against the kit's minimum of 35%.

Clocking
~~~~~~~~

``clk`` enters at the west end of the middle channel and runs to a root at
the middle of the spine, from which four mirrored branches reach the
partitions' ``clk`` pins. Each partition presents the same latency at its pin
in all four placements, because the four copies are one layout. The top
balances its own flops and its two SRAMs to the partitions' flops.

An SRAM's clock pin carries an internal delay of about 0.9 ns that a flop does
not have, and its clock-to-output is up to 5.33 ns at the slow corner. Every
SRAM clock pin is therefore tapped about one internal delay ahead of the
flops, which leaves about 1.0 ns of wire for the read path, and every SRAM
output is captured by flops at its pins with no logic between. The SRAM's
Liberty gives each output a load limit of 6.4e-14 pF, which is the timing
tables' largest load of 0.064 pF written in farads, so the flow's repair
would buffer every output. At the top the output nets are therefore kept
from repair, and on the release layouts each drives 4.3 to 18.0 fF (8.6 fF
on average), its capture flop and the wire to it. In a
partition, the SRAM clock pins leave the register tree and hang on a tap of
their own: a root beside the ``clk`` pin, a trunk buffer east of the macro
column level with the middle band, and one leaf buffer in each band, so that
no tap wire crosses the macros. Buffers go ahead of the register tree until
the SRAM pins lead the registers by the SRAMs' internal delay at the slow
corner, and ahead of the trunk where they lead by more than 0.1 ns beyond it. Skew is counted
with an SRAM at its pin arrival plus its internal delay. Insertion delay must
stay within 5.1 ns to any flop or SRAM clock pin, skew within 0.5 ns inside a
partition and 0.8 ns across the domain. Hold is repaired at the fast corner,
and hold buffers must stay under 2% of cell area. After the tree, functional
paths are repaired with 0.2 ns of hold in hand and the scan links, which join
neighbouring flops and only shift patterns, with 0.05 ns. Each level's routed
layout then passes a timing ECO on extracted wires, which repairs setup and
hold with margins that cover the difference between the flow's extraction
and sign-off's corner extraction, pads only the ends that miss the hold
margin, and routes only what it changed. Every extraction of a routed
layout in the flow counts the technology's via resistance of 20 ohm a cut
on Via1 to Via4, as sign-off does; the placement estimates' 2 ohm read
long wires with many vias up to three times too fast.

The ``pix_clk`` tree balances both stations and ``pix_clk_out``, so the
downstream consumer's clock arrives at the tree's mean latency.

Timing margins
~~~~~~~~~~~~~~

The timing ECO of each level repairs on the flow's extraction, which reads
the wires with the platform's single set of nominal rules and counts the
metal fill. Sign-off extracts the slow corner with the maximum and the fast
corner with the minimum wire values and leaves the fill out. Each ECO margin
is therefore the largest amount by which the flow reads an endpoint better
than sign-off does, taken over the 100 endpoints that sign-off finds worst,
and rounded up to 10 ps. ``scripts/extraction_gap.py`` gives these figures
from the endpoint slacks that ``scripts/extraction_slack.tcl`` writes under
each extraction of one layout. On the layouts of flow commit ``1b8aa1b``:

=============  ======  ====================  ====================  ======
level          check   flow better, mean     flow better, largest  margin
=============  ======  ====================  ====================  ======
partition      setup   0.034 ns              0.125 ns              0.13 ns
partition      hold    0.004 ns              0.074 ns              0.08 ns
top            setup   0.106 ns              0.291 ns              0.30 ns
top            hold    0.007 ns              0.085 ns              0.09 ns
=============  ======  ====================  ====================  ======

Setup is compared at the slow corner and hold at the fast one, in the
functional mode. The scan links keep a hold margin of 0.05 ns of their own,
which this comparison does not cover, since their ends are timed only in
shift.
