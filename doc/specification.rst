==========================
Lavalier-HCL specification
==========================

Lavalier-HCL is the hit clusterer at the periphery of a 512 x 512 monolithic
pixel sensor. It takes the hit stream of the end-of-column strip on eight
region ports, groups the hits of each frame into 8-connected clusters, and
sends the clusters off chip as records on a 16-bit link. It is one flat block
in sky130hd (level ``lavalier_hcl``) with eight SRAM macros, clocked at
83.3 MHz (``clk_core``) and 100 MHz (``clk_link``).

This document is the specification. The ports and registers are specified in
:doc:`interface`, the units in :doc:`builder`, :doc:`boundary` and
:doc:`output`, clocks, resets and test modes in :doc:`clocking`, and the
floorplan and budgets in :doc:`floorplan`. The review findings are in
:doc:`design_review`, and the block's hand-off to the chip is described in
:doc:`integration`.

.. toctree::
   :maxdepth: 1

   interface
   builder
   boundary
   output
   clocking
   floorplan
   verification
   design_review
   integration

Data flow
=========

Each region port covers 64 columns of the sensor. Region ``k`` holds the
global columns ``64k`` to ``64k+63``. The strip delivers a region's hits
column by column from local column 0 to 63, and within a column in increasing
row order. A transfer with ``frame_end`` set carries no hit and ends that
region's frame. Every region delivers every frame, empty or not.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``hcl_builder``
     - 8 (``g_region[k].u_builder``)
     - clk_core
     - Input skid buffer, open-cluster table, ghost list, record and run output
   * - ``hcl_queue``
     - 7 (``g_boundary[k].u_queue``)
     - clk_core
     - One 256x32 SRAM holding two run sides, write arbiter, walk state
   * - ``hcl_stitch``
     - 1 (``u_stitch``)
     - clk_core
     - Steps the walk of every boundary that can move and emits link records
       for runs that touch
   * - ``hcl_packer``
     - 1 (``u_packer``)
     - clk_core
     - Merges nine record sources into the output buffer, end-of-frame records,
       FIFO write side
   * - ``hcl_framer``
     - 1 (``u_framer``)
     - clk_link
     - FIFO read side, link frames with header, trailer and CRC-16
   * - ``hcl_frame_control``
     - 1 (``u_frame_control``)
     - clk_core
     - Start and stop at a strobe
   * - ``hcl_apb_regs``
     - 1 (``u_apb``)
     - pclk
     - APB3 slave, APB copies of the control registers, APB side of the
       control and snapshot handshakes, end of the read chain
   * - ``hcl_core_control``
     - 1 (``u_core_control``)
     - clk_core
     - Core copies of the control registers, core side of the control and
       snapshot handshakes
   * - ``hcl_region_counters``
     - 8 (``g_region[k].u_counters``)
     - clk_core
     - The five counters of region ``k`` with their snapshots, the region's
       SPLIT bit, one stage of the read chain
   * - ``hcl_link_counters``
     - 1 (``u_link_counters``)
     - clk_link
     - The three link counters with their snapshots, link side of the
       snapshot handshake, the link word of the read chain
   * - ``hcl_occ``
     - 2 (``u_occ_core``, ``u_occ_link``)
     - clk_core, clk_link
     - On-chip clock controllers at the clock roots

Every cell-level or macro instance sits behind a wrapper: ``hcl_sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8), ``hcl_sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8), ``hcl_clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``hcl_clock_mux``, ``hcl_sync`` (two flip-flops)
and ``hcl_reset_sync``.

Counters and the read chain
===========================

The counters sit with the logic whose events they count. The counters of
region ``k`` and their snapshot registers are in ``g_region[k].u_counters``,
beside that region's builder, and the link counters in ``u_link_counters``,
beside the framer. ``u_apb`` holds only ``pclk`` logic.

The core side of the snapshot handshake is in ``u_core_control``, beside the
core copies of the control registers, and sends one copy pulse to the
counters of all eight regions. The link side is in ``u_link_counters``.

The register that ``paddr`` selects reaches ``prdata`` along a 32-bit read
chain. ``u_apb`` decodes ``paddr`` and sends the counter address to every
counter block. Each region's block puts its selected snapshot word, or 0, on
the chain, ORed with the chain from the region to its right, and passes it
left, from region 7 to region 0 and on to ``u_apb``. The link block sends its
selected word, or 0, to ``u_apb`` directly. The chain is combinational
``pclk`` logic, so the ``prdata`` register takes the word in the setup phase
and a counter read outside a snapshot completes in its first access cycle,
like a read of any other register. A counter read during a snapshot waits for
it. The snapshot registers are held while the chain reads them, which
:doc:`clocking` describes as a crossing, and :doc:`floorplan` gives the route
and the timing budget.

Every region's snapshot enable is the one copy pulse of ``u_core_control``.
An assertion in ``lavalier_hcl`` (``a_snapshot_together``) checks that the
eight enables are equal in every cycle.

A handshake that fetched one counter word per read was rejected. Such a read
would wait without end while the counter's domain is in reset or its clock is
stopped, and the counters of a domain would no longer show one instant.

Frames and tags
===============

Start and stop
--------------

``frame_strobe`` marks the start of a frame's readout for every region. The
strip may leave ``valid`` low for at most ``IDLE_CYCLES`` = 32 consecutive
core cycles while it still owes transfers of a strobed frame, before its first
transfer or within the readout, counted from the cycle after the strobe or
after its last transfer. It delivers a frame's first transfer in the cycle
after that frame's strobe at the earliest. A region port is idle at a strobe
in cycle ``s`` when its last accepted transfer since the end of the core
reset was a frame end, ``valid`` was low in each of the 33 cycles ``s - 33``
to ``s - 1``, and no strobe came in those cycles. A strobe makes every port
owe a frame, so the 33 cycles must follow the last strobe, and they are one
more than the strip's longest gap. A port that has accepted no transfer since
the core reset is not idle, because the reset may have come in the middle of
a frame.

The block is stopped after a core reset and while ``CTRL.ENABLE`` is 0. While
stopped, every unmasked and masked port accepts and discards its transfers and
counts them in its ``DISCARDS`` counter. A port's ``ready`` follows its
builder's skid buffer and the frame lead limit whether the block runs or not,
so in the first cycle of a run a port takes nothing that the skid buffer has
no room for or that the lead limit holds, and while stopped it stalls only
until the last run's transfers have left its skid buffer and the lead limit
lets the next frame in. With ``ENABLE`` set, the block starts
at the first ``frame_strobe`` at which every port is idle. From that strobe
on, the ``n``-th frame that region ``k`` delivers (``n`` from 0) carries the
tag ``(FRAME_TAG + n) mod 16``, where ``FRAME_TAG`` is the register value at
the start.

Clearing ``ENABLE`` stops the block at the first ``frame_strobe`` at which
every port is idle. The frames that every region has completed by then leave
in full, with their end-of-frame records, and later transfers are discarded.

Frame lead limit
----------------

A frame is retired when its end-of-frame record is in the output buffer
(see :doc:`output`). ``R`` is the number of frames retired since the core
reset, and ``n`` the number of frames that a region has delivered while
running since the core reset, so both counts carry on across a stop and a
restart. A region may accept the first transfer of a frame only while
``n < R + 8``; otherwise its port stalls at the frame boundary. The builders
compare the two counts modulo 16. Every frame
that still has a hit in a builder, a run in a queue, an unfinished boundary or
a record outside the output buffer therefore lies in ``R`` to ``R + 7``, so
the 4-bit tag never aliases anywhere in the block. The limit counts from the
oldest unretired frame, not from the slowest region, so a stalled stitch
engine or a full output buffer also holds the leading regions.

Masked regions
--------------

A masked region's port accepts and discards hits, but its frame ends still
count as frames, advance its tag and complete its boundary sides with empty
frames. Frame ends are never counted as discards. ``REGION_MASK`` is sampled
by each region at the start and when it accepts a frame end, for the frame
that follows. Each region takes the value one core cycle after the core's
control registers, and frame control takes ``ENABLE`` in the same cycle. A
change that reaches a region after its frame end therefore applies from that
region's second frame after it.

Records
=======

A cluster leaves the block as one or more 64-bit records. A cluster is the
union of the pattern records joined, directly or through other records, by
link records. Link records may repeat a join that is already known. Records of
one frame leave in any order, but every record of frame ``f`` is in the
output buffer before the end-of-frame record of ``f``, and that record before
any record of frame ``f + 1``.

A record is two 32-bit buffer words (bits 63 to 32 at the even address) and
four 16-bit link words (bits 63 to 48 first). The kind field is the top two
bits of the first link word.

.. list-table:: Kind codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 00
     - Pattern record
   * - 01
     - Link record
   * - 10
     - End-of-frame record
   * - 11
     - Reserved for the link frame's header and trailer words

Pattern record
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 00
   * - 61:58
     - tag
     - Frame tag
   * - 57:49
     - anchor_column
     - Global column of the anchor, 0 to 511
   * - 48:40
     - anchor_row
     - Row of the anchor, 0 to 511
   * - 39:38
     - width
     - Number of columns minus 1 (1 to 4 columns)
   * - 37:35
     - row_offset
     - ``anchor_row - base_row``, 0 to 7
   * - 34:32
     - spare
     - 0
   * - 31:24
     - bitmap 0
     - Column ``anchor_column``
   * - 23:16
     - bitmap 1
     - Column ``anchor_column + 1``
   * - 15:8
     - bitmap 2
     - Column ``anchor_column + 2``
   * - 7:0
     - bitmap 3
     - Column ``anchor_column + 3``

The anchor is the record's first pixel in scan order (lowest column, then
lowest row). Bit ``i`` of a bitmap is the pixel at row ``base_row + i``, where
``base_row = anchor_row - row_offset`` is the lowest row of the record. A
record therefore covers at most four columns and eight rows, and its rows may
lie above and below the anchor row. Bitmaps beyond ``width`` are 0, and the
bitmap of the last column is never 0.

Link record
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 01
   * - 61:58
     - tag
     - Frame tag
   * - 57:49
     - first_column
     - Anchor column of one record
   * - 48:40
     - first_row
     - Anchor row of that record
   * - 39:31
     - second_column
     - Anchor column of the other record
   * - 30:22
     - second_row
     - Anchor row of the other record
   * - 21:0
     - spare
     - 0

An anchor names a record uniquely within a frame, because every pixel belongs
to one record.

End-of-frame record
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 10
   * - 61:58
     - tag
     - Frame tag of the frame that ends; 0 in a restart record
   * - 57
     - restart
     - 1 in the restart record, 0 otherwise
   * - 56:0
     - spare
     - 0

Exactly one end-of-frame record is written for every frame between the start
and the stop, empty frames included. A reader assigns every record to the
frame that the next end-of-frame record names, so frames with equal tags are
told apart even when many empty frames lie between them.

A core reset cuts the frames in flight, whose records already in the output
buffer have no end-of-frame record. The packer therefore writes a restart
record (kind 10 with ``restart`` set) as its first record after every core
reset. A reader discards every record that it has not assigned to a frame
when it reads a restart record.

Link frames
-----------

The framer sends records in link frames: a header word, the records as four
words each, a trailer word and a CRC word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - Header
     - 15:13 = 111, 12:8 = 0, 7:0
     - Link frame sequence number, counting from 0 after a link reset,
       modulo 256
   * - Record words
     - 15:0
     - Four words a record
   * - Trailer
     - 15:13 = 110, 12:7 = 0, 6:0
     - Number of records in the frame, 1 to 64
   * - CRC
     - 15:0
     - CRC-16 of the header, the record words and the trailer

The CRC uses the polynomial 0x1021, initial value 0xFFFF, words fed most
significant bit first, no reflection and no final inversion (CRC-16/CCITT-FALSE,
check value 0x29B1 over the ASCII string ``123456789``).

A frame opens when the output FIFO holds a record and no frame is open. It
closes after its 64th record, or after 32 consecutive link cycles in which the
FIFO was empty, and the trailer follows within two link cycles. ``link_valid`` is high for every word sent and low otherwise.
Words of one frame may be separated by idle cycles, and the next frame's header
may follow the CRC word directly.

Hit rate and throughput
=======================

Each port takes one transfer per core cycle while its builder, its boundary
queues and the output buffer have room. The link carries 16 bits per link
cycle: 1,000 core cycles are 1,200 link words, and a full 64-record frame is
259 words, so the link carries at most 296 records per 1,000 core cycles. The
sustained workload reaches 250 clusters per 1,000 core cycles when at most 46
of those records are link or end-of-frame records.

The latency from the cycle in which a cluster's record closes in a builder to
the write of its second buffer word is at most 7 core cycles when no other
record competes for the builder's output or the packer. The budget, cycle by
cycle with the register stages across the die, is in :doc:`output`.

RTL freeze
==========

The RTL is frozen at commit d52c141. Any later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and that reason is given
with the change. The outline follows from the frozen RTL with 45% of the core
taken by cells and macros, in a strip 2.5 times as wide as tall. The figures
come from the floorplan stage of run full-4.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at synthesis
     - 80,941, with the 8 SRAMs
   * - Standard-cell area with the scan flip-flops
     - 1,005,583 um2
   * - Macro area (seven ``sky130_sram_1kbyte_1rw1r_32x256_8``, one
       ``sky130_sram_2kbyte_1rw1r_32x512_8``)
     - 1,619,526 um2
   * - Core at 45%
     - 3,821.68 x 1,528.64 um (5,841,973 um2, 562 rows)
   * - Die
     - 3,841.92 x 1,550.40 um, with 10.12 um left and right and 10.88 um at
       the top and bottom

The core is rounded up to whole rows and sites. After the scan stage, whose
fan-out trees add 12,064 um2, and with the taps, cells and macros take 46.3%
of the core.

Changes after the freeze
------------------------

The RTL changed after the freeze for four reasons from reviews of the
landed tree and of run full-5, and is frozen again at commit 8e591cf. The
outline stays as above. At 45% the new netlist would need a core of
3,835.48 x 1,534.08 um and a die of 5,998,932 um2, more than the outline
frozen with the first freeze (5,956,513 um2), which is the specification's
limit, so the new netlist fills 45.2% of the frozen core.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``OPEN_ENTRIES`` reviewed and kept at 8
     - A review set it to 6, nearest the planned 36,000 cells. At 6 the
       ``slow`` run leaves a cluster in two pieces and ``dense`` counts splits
       with twelve clusters open, and at 7 ``dense`` still does, while the
       workload reaches 283.7 and 285.6; 8 is the smallest size at which the
       table is not the limit (:doc:`builder`, Table size). The new ``table``
       run measures where the port stalls and clusters split.
   * - ``ENABLE`` and the status bit ``RUNNING`` registered inside frame
       control
     - In run full-5 the start decision was placed at the left edge beside
       the APB synchronizer of ``running``, and in run full-3 the loop from
       the enable through the decision back to ``running`` missed setup by
       0.246 ns. The loop is now local to frame control. The start acts one
       core cycle after a new ``ENABLE`` reaches the core, and ``RUNNING``
       reaches the synchronizer one core cycle later (:doc:`interface`).
   * - Register stages across the die
     - In run full-5 the worst setup path at ss_100C_1v60 (-0.687 ns) ran
       from builder 6's ``link_count`` to the packer's ``buffer_write_data``
       in one core cycle. Each builder and the stitch engine now drive their
       records from an output register, the packer registers every offer and
       ``source_ready`` is registered where it is used; ``retired_frames``,
       ``FRAME_TAG`` and ``REGION_MASK`` are registered in each builder. The
       latency from a close to the buffer write stays at most 7 cycles
       (:doc:`output`, Latency budget).
   * - Counters beside their own domain's logic
     - In run full-5 the core counters, placed with ``u_apb`` at the left
       edge, were the latest ``clk_core`` sinks (4.446 ns of insertion delay
       against 3.5 ns), and a ``clk_link`` leaf ran about 950 um to the link
       counters there. Each region's counters now sit beside its builder and
       the link counters beside the framer, and a read chain brings the word
       that ``paddr`` selects to the APB column. The register map, the
       snapshot protocol and the access timing stay as they were
       (:doc:`interface`).
   * - Packer: the frame-tag slot of each source decoded from the registers,
       and the taken record selected by the pick (commit 30f697f, after the
       second freeze)
     - In run full-14 the packer's longest paths at ss_100C_1v60 ran from
       ``pending`` through the arbitration to the enables of ``frame_tag``
       (-1.06 ns after detailed placement with ideal clocks, 40 of 102
       failing endpoints): the taken source's ``pending`` was selected after
       the take, added to ``retired_frames`` and decoded. Each source's slot
       is now decoded beside the arbitration, and a token's take only
       selects it; the record's data are selected by the one-hot pick, which
       equals the take whenever the data are used. Function, latency and
       registers are unchanged; ``make mutants`` gives bench 18 of 18,
       coverage 100% of lines (926) and branches (386), mutants 29 of 30
       and 19 of 20, the same survivors.
   * - Region ports: ``ready`` from the skid buffer and the lead limit
       alone, 33 quiet cycles after the last strobe for a start or stop, and
       boundary run queues of three words whose take counts as room
       (commits ed234bd and 7ca88ac)
     - ``ready`` was high in the first cycle of every run, so a start could
       overfill a skid buffer or pass the lead limit. The low cycles before
       a strobe counted toward the idle rule, so the block could start or
       stop while every port owed the strobed frame. A boundary column lost
       a cycle at the first hit of every new run and at the exit from
       column 0 after a run of two or more hits. The rules as built are in
       Start and stop above, :doc:`interface` and :doc:`builder`.

.. list-table:: Synthesis and floorplan of the RTL of commit 8e591cf (run full-6)
   :header-rows: 1

   * - Item
     - Value
   * - Cells at synthesis (the planned size)
     - 80,448 with the 8 SRAMs, 80,353 after dead logic is removed
   * - Flip-flops
     - 17,327
   * - Standard-cell area
     - 915,706 um2 as mapped, 1,022,722 um2 with every flip-flop taken as
       its scan twin
   * - Macro area
     - 1,619,526 um2, unchanged
   * - Utilization of the frozen core
     - 45.2%
