nokomis-fbp interface
=====================

This is what you see at the ports and registers of both levels. Formats of
the header beat and geometry entry, and the arithmetic, are in the
specification.

Top level ports
---------------

=====================  ====  =====  =========  ==================================
port                   dir   width  clock      function
=====================  ====  =====  =========  ==================================
``clk``                in    1                 core clock, 155 MHz
``rst_n``              in    1                 core reset, active low, asynchronous
``s_axis_tdata``       in    64     clk        ingest data
``s_axis_tvalid``      in    1      clk
``s_axis_tlast``       in    1      clk        last beat of a row or footprint
``s_axis_tready``      out   1      clk
``m_axis_tdata``       out   64     clk        filtered rows or drained voxels
``m_axis_tvalid``      out   1      clk
``m_axis_tlast``       out   1      clk        last beat of a row or tile
``m_axis_tready``      in    1      clk
``irq``                out   1      clk        level, ``IRQ_STATUS & IRQ_ENABLE``
``apb_clk``            in    1                 APB clock, 50 MHz
``apb_rst_n``          in    1                 APB reset, active low
``apb_psel``           in    1      apb_clk
``apb_penable``        in    1      apb_clk
``apb_pwrite``         in    1      apb_clk
``apb_paddr``          in    13     apb_clk    byte address; bits 1:0 ignored
``apb_pwdata``         in    32     apb_clk
``apb_prdata``         out   32     apb_clk
``apb_pready``         out   1      apb_clk
``apb_pslverr``        out   1      apb_clk
``pix_clk``            in    1                 acquisition clock, 100 MHz
``pix_rst_n``          in    1                 acquisition reset, active low
``pix_data_in``        in    144    pix_clk    north edge
``pix_data_out``       out   144    pix_clk    south edge, two cycles later
``pix_clk_out``        out   1                 forwarded ``pix_clk``, south edge
``scan_en``            in    1                 scan shift enable
``test_mode``          in    1                 1 through scan shift and capture
``scan_in``            in    24     shift      chains 0-15: partitions; 16-23: top
``scan_out``           out   24     shift
=====================  ====  =====  =========  ==================================

Scan chains 0 to 3 pass through ``u_partition_nw``, 4 to 7 through
``u_partition_ne``, 8 to 11 through ``u_partition_sw`` and 12 to 15 through
``u_partition_se``. Chains 16 to 21 hold the top's ``clk`` flops, 22 its
``apb_clk`` flops and 23 its ``pix_clk`` flops.

Streams
~~~~~~~

Both streams follow the AXI4-Stream handshake: a beat moves on a rising
``clk`` edge where ``tvalid`` and ``tready`` are both 1. ``s_axis_tready`` may
fall at any time; ``m_axis_tvalid`` and ``m_axis_tdata`` stay stable until
accepted. In filter mode ingest accepts at most one beat in four cycles. In
backprojection mode the header beat is accepted once the previous footprint
has been handed to the partitions, and sample beats at one a cycle once the
projection banks are free, apart from one cycle for each APB write.

Partition ports
---------------

=================  ====  =====  ===================================================
port               dir   width  function
=================  ====  =====  ===================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, released by the partition's own synchronizer
``fp_valid``       in    1      write a footprint word
``fp_bank``        in    1      0 even bank, 1 odd bank
``fp_addr``        in    8      bank address
``fp_data``        in    64     four samples
``geo_valid``      in    1      write one plane's geometry into the pending set
``geo_plane``      in    2      local plane
``geo_scale``      in    14     SCALE
``geo_shift_u``    in    24     shift_u, signed, 12 fraction bits
``geo_shift_v``    in    24     shift_v, signed, 12 fraction bits
``geo_weight``     in    12     WEIGHT
``ctl_start``      in    1      the footprint and pending geometry are complete
``ctl_first``      in    1      with ``ctl_start``: write in place; with ``ctl_drain``: drain zeros
``ctl_pitch``      in    7      with ``ctl_start``: PITCH
``ctl_rows``       in    10     with ``ctl_start``: ROWS
``ctl_drain``      in    1      drain the tile once the last update is written
``ctl_taken``      out   1      one-cycle pulse: the pending set became active
``ctl_released``   out   1      one-cycle pulse: the window read the projection's last bank word
``ctl_busy``       out   1      the issue window of a projection is open
``drain_credit``   in    1      one credit for one drain beat
``drain_valid``    out   1      a drain beat
``drain_last``     out   1      the partition's 256th beat
``drain_data``     out   64     four tile rows of one voxel column
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      reset synchronizer bypass
``scan_in``        in    4      chains
``scan_out``       out   4
=================  ====  =====  ===================================================

Every input and output is registered at the partition edge. After ``rst_n``
rises at its pin, the partition ignores its inputs at the first two rising
``clk`` edges and takes them from the third. Each ``ctl_start`` produces
exactly one ``ctl_taken`` and, later, one ``ctl_released``. The top writes
each plane's pending geometry once for each footprint, after the reset or
between a ``ctl_taken`` and the next ``ctl_start``. A dropped footprint's
geometry is written too, so the next footprint writes the planes again and the
last write counts. The top writes footprint words only while no started
footprint is waiting for its ``ctl_released``. Credits for a drain arrive only after its ``ctl_drain``, 256
in all, and the partition issues one beat for each.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses, and writes
to read-only registers, complete with ``apb_pslverr``; such a read returns 0.
Bits outside a register's fields read as 0 and are ignored on write, and every
read that completes with ``apb_pslverr`` returns 0.

========  ================  ====  =======  =========================================
address   name              type  reset    fields
========  ================  ====  =======  =========================================
0x000     ``ID``            RO    see      0x4E4B4642
0x004     ``MODE``          RW    0        bit 0: 0 filter, 1 backprojection
0x008     ``STATUS``        RO    0        bit 0 busy; bit 1 footprint open;
                                           bit 2 draining; bit 3 filter row open
0x00C     ``IRQ_STATUS``    W1C   0        bit 0 OVERFLOW; bit 1 LENGTH; bit 2 TILE_DONE
0x010     ``IRQ_ENABLE``    RW    0        bits 2:0, as ``IRQ_STATUS``
0x014     ``PROJ_COUNT``    RW    1        bits 5:0, 1 to 32; other values pslverr
0x018     ``FIR_SHIFT``     RW    0        bits 4:0
0x01C     ``ISSUE_CYCLES``  RO    0        cycles with an open issue window
0x020     ``TILES``         RO    0        tiles whose last beat has left
0x040     ``FIR_COEF[k]``   RW    0        0x040 + 4k, k = 0..16, bits 15:0 signed
0x1000    ``GEOMETRY``      RW    --       entry e at 0x1000 + 8e (bits 31:0) and
                                           0x1004 + 8e (bits 63:32), e = 0..511
========  ================  ====  =======  =========================================

``STATUS.busy`` is 1 while a filter row or a tile is open. A row is open from
the acceptance of its first beat until its last output beat has left on
``m_axis``, and a tile from the acceptance of its first header until its last
drain beat has left. The footprint-open bit is 1 from a header's acceptance to
that of its ``tlast`` beat, the filter-row-open bit from a row's first beat to
its ``tlast`` beat, and the draining bit from the sequencer's drain command,
which comes after the tile's last ``tlast`` beat and before its first drain
beat, until its last beat has left.

The core carries out an access three to five ``apb_clk`` cycles before the
APB half completes it with ``apb_pready``, so a write can take effect, and
change ``irq``, that much before its transfer ends.

The counters wrap at 2^32 and clear with the core reset. ``ISSUE_CYCLES``
counts the cycles in which any partition's issue window is open, so a
workload of ``n`` computed projections makes ``4096 * n / ISSUE_CYCLES``
updates per cycle.

A geometry entry is written low word first. The low word is held in the
bridge's core half, and the high-word write commits both to the SRAM. A read
of either word reads the SRAM. The held low word clears to 0 with the core
reset.

Interrupt: ``irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. It
is registered, so it follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``clk``
cycle later. An event sets its ``IRQ_STATUS`` bit at the first rising ``clk``
edge after the edge of the handshake that causes it, and ``irq`` rises at the
second. The handshake is the footprint's ``tlast`` beat on ``s_axis`` for
``OVERFLOW`` and ``LENGTH``, and the tile's last beat on ``m_axis`` for
``TILE_DONE``. ``TILES`` steps in the same cycle as ``TILE_DONE`` is set.

Where requests meet
-------------------

=====================================  =====================================================
requests                               outcome
=====================================  =====================================================
APB write to ``MODE``, ``FIR_*``,      carried out only while ``STATUS.busy`` is 0; else
``PROJ_COUNT`` or the geometry, and    pslverr. In the cycle the core half takes any APB
a beat on ``s_axis``                   write, whatever its address and whether it is carried
                                       out or refused, ingest holds ``tready`` low, so the
                                       beat waits and sees the new setting.
APB geometry read                      carried out only while ``STATUS.busy`` is 0; else
                                       pslverr
APB geometry access and a fill's       cannot meet: geometry is accessed only while idle
geometry read
projection bank fill and window reads  cannot meet: the fill waits for ``ctl_released``
accumulator read-modify-write and      cannot meet: a partition drains only once its last
drain                                  update is written, and computes the next tile only
                                       after every partition has drained
``IRQ_STATUS`` clear and a new event   the event wins: the bit stays set
in the same cycle
two APB accesses                       cannot overlap: the bridge answers one at a time
``rst_n`` during an APB access         the access completes with pslverr, unless the APB half
                                       answered it before the reset reached ``apb_clk`` (two
                                       to three cycles). A geometry write that the core had
                                       already carried out stays in the SRAM, and the reset
                                       undoes any other effect. A geometry write that the reset
                                       meets can spoil only its own entry, since the macros'
                                       address register has no reset.
``apb_rst_n`` during an access         the access is lost or done, never half done, and the
                                       next access is never answered with its response
=====================================  =====================================================
