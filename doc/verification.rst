============
Verification
============

The block is verified at its top level by one self-checking testbench,
``tb/lavalier_hcl_tb.sv``, against a reference model of the clustering,
``model/hcl_reference.py``. Both were written from this specification and the
requirements, not from the RTL. The testbench drives the region ports, the
frame strobe, the APB and the three resets, reads the link word by word,
rebuilds every frame's clusters from the pattern and link records, and
compares them with the clusters that the model gives for the hits that were
delivered.

Reference model and cases
=========================

The model takes the hits of each region and frame, drops the hits of masked
regions, and returns the 8-connected clusters of the frame. A cluster is named
by its smallest pixel in scan order (global column, then row). The model also
marks the clusters that must leave as a single pattern record: a cluster in
one region within four columns and eight rows, in which every hit after the
first touches an earlier hit of the cluster among its four earlier
neighbours, while no forced close can occur around it.

``model/gen_cases.py`` draws the hit streams from fixed seeds and writes each
case into ``tests/cases/`` as two files that the testbench reads with
``$readmemh``. The files are committed and carry a header line naming the
script. ``python3 model/hcl_reference.py tests/cases/NAME.hits`` recomputes
a case and fails if its expected file differs.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.hits``
     - 32 bits
     - Words 0 to 8: start of each region's stream and its end. Word 9: the
       number of frames. Then one word per transfer: bit 31 frame end, bits
       30:20 idle cycles before the transfer is offered, bits 14:6 row, bits
       5:0 column.
   * - ``NAME.expect``
     - 64 bits
     - Word 0: the number of frames. Then one descriptor per frame: bits
       63:60 = 0xF, bit 48 split allowed, bits 47:40 region mask, bits 39:20
       offset, bits 19:0 pixel count. Then one word per pixel: bit 56 single
       record, bits 35:18 pixel, bits 17:0 cluster name. Pixels and names
       are ``column * 512 + row``.

Testbench
=========

The testbench drives its inputs and samples the outputs at the falling edge
of each clock, so no result depends on the order of events at a rising edge.

Region ports
   A strip model per region delivers the case's frames in scan order with
   the idle cycles that the case gives, or a frame of random hits that the
   block must discard. It holds a transfer while ``ready`` is low, whether
   the block runs or not, and starts a frame only after that frame's strobe.
   A run fails if the model leaves ``valid`` low for more than 32 cycles
   while it owes a strobed frame, counted from the cycle after the strobe or
   after its last transfer. A strobe is issued when the fastest region asks
   for its next frame, so regions drift apart as their frames differ in
   length. The model logs the cycle of every first offer, first transfer and
   frame end, and the stall cycles of every frame. When a region accepts the
   first transfer of its ``n``-th frame since the core reset, ``n`` must be
   below 8 plus the number of frames that every region has ended, which
   bounds ``R`` from above.

Lead limit
   The packer writes a record only while fewer than 256 records wait in the
   buffer, so the link shows how far the writes can have come. Whenever a
   region that has begun ``n`` frames since the core reset, ``n`` at least
   8, accepts the first transfer of another frame, discarded or not, the
   testbench notes how many records the link has sent. The end-of-frame
   record of frame ``n - 8`` must then be among the next 258 records, two
   more than the buffer holds, for the record on the link and the crossing
   of the read pointer. In the second restart of the ``frames`` run a port
   that passes the limit still leaves every frame exact, so this check is
   the only one that sees it there.

Start and epochs
   A port is idle at a strobe when its last transfer was a frame end and
   ``valid`` was low in each of the 33 cycles before the strobe, with no
   strobe among them. The testbench marks every strobe at which every port
   is idle, and each start and stop strobe that it issues must be one. After
   a core reset, the testbench has every port end a discarded frame, waits
   until every port has been idle for 40 cycles with no strobe in them, and
   issues the start strobe. From there on the ``n``-th frame must carry tag
   ``(FRAME_TAG + n) mod 16``. A core reset ends the epoch. The frames of a
   dead epoch whose end-of-frame records were already in the buffer must
   still arrive whole. Every core reset must be followed by a restart record
   before any record of a later epoch, and the records that no end-of-frame
   record has claimed when it arrives are discarded, after a check that each
   is a whole record of a frame that the reset cut. A joint core and link
   reset empties the buffer, so the restart records of earlier resets that
   it still held are not expected. The tag of the next epoch is chosen to
   differ from every unretired tag.

Link reader
   Every word is parsed. The header sequence number counts from 0 after each
   link reset, the kind of every record's first word is checked, and the
   trailer's count and the CRC-16 (checked against the value 0x29B1 over
   ``123456789`` at time 0) must match. The trailer of a frame of fewer
   than 64 records must come 33 or 34 link cycles after the last word of its
   last record, and that of a frame of 64 records 1 or 2 cycles after it. A
   frame may stay open longer than that only while the FIFO holds a record,
   and a record that enters the buffer at the end of the idle time reaches
   the link after the pointer crossing and the fetch, so the next record
   must begin within 40 link cycles of the last. A frame cut by a link reset
   is dropped, its whole records are kept, and the first record of the next
   frame is dropped if it repeats the last one. The reader listens from the
   first reset at power-up on, because the link carries no defined value
   before it.

Frame check
   An end-of-frame record must name the next frame of the oldest epoch that
   has frames outstanding, and every record that arrived since the last
   end-of-frame or restart record must carry its tag. At each end-of-frame
   record the records of the frame are decoded. A pattern record's anchor must be the first pixel of its first column,
   bitmaps beyond the width must be 0, the last must not be, the rows must
   lie within 0 to 511 and the record within its region. No pixel and no
   anchor may appear twice, and every link record must name two records of
   the frame. The union of records and links must give exactly the model's
   pixels and clusters, and a marked cluster must arrive as one record. In a
   frame where the case allows splits, each rebuilt cluster must lie within
   one model cluster, and the excess is counted.

Counters
   Hits, discarded hits and stall cycles are counted by the strip model,
   pattern records per region of the frames after the last core reset, link
   frames, records of every kind and link records by the link reader. Frame
   ends are never discards, and a stall counts only in a cycle that the core
   spent out of reset. After the traffic has drained, a ``SNAPSHOT`` write
   must give exactly these counts. For snapshots under traffic the testbench
   also keeps each region's counts for every ``clk_core`` cycle, and the link
   frames and records, counted as they are sent, for every ``clk_link``
   cycle.

Every run ends with ``BENCH PASS`` or stops at its first ``BENCH FAIL``, and
a watchdog on simulated time stops a run that hangs and names the ports that
were stalled. The plusarg ``+trace`` prints every record as it is delivered.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Eight frames, every port offered one hit per cycle, 48 small clusters
       per region and frame and one cluster across every boundary
     - All clusters and records, counters, ``FIGURE clusters_per_kcycle``
       over frames 2 to 7, link records under 18% of the records
     - Throughput, power activity, R10
   * - ``dense``
     - Nine clusters in one column joined by a run in the next, in every
       region three clusters and then twelve open at once in one column,
       tracks of 45 and 70 rows, twenty pairs in two columns, nine pairs in
       two columns, the same on a boundary; in every region five groups of
       nine clusters in a column, four of them with a hit in the next column
       that touches the ghost, six columns apart
     - Exact clusters while the ghost list suffices, ``REGION_SPLITS`` 0 in
       every region after frame 0 and outside regions 5 and 6 at the end; in
       the overflow frame a split, counted in ``REGION_SPLITS`` and
       ``STATUS.SPLIT``, with every piece inside one cluster; every ghost
       slot of every region matched once
     - R1
   * - ``shapes``
     - V, U and cap shapes, diagonals, three-way joins, stars and random
       blobs inside regions and across boundaries, region 4 masked,
       ``FRAME_TAG`` 0 with a record at column 0; vertical runs of 1 to 8
       rows at every row modulo 8, on boundary columns too; on five
       boundaries a nine-row track in one boundary column against eight rows
       in the other, so the walk meets two records of one side against a run
       that ends on the same row
     - Exact clusters, runs as single records with the right ``row_offset``,
       masked halves absent, counters
     - R2, R4, case 4, queue model's tie
   * - ``start``
     - ``ENABLE`` set while regions are in different frames; strobes while
       a port is busy and 20 cycles after a frame end; region 6 slow in frame
       0; core reset with region 3 in mid-frame; stop by ``ENABLE`` and
       restart with a new ``FRAME_TAG``. Then, for first gaps of 4, 8, 16,
       24, 30, 31 and 32 cycles, every port ends a frame, strobe S1 comes 33
       cycles minus the gap later, and S2 in the cycle of S1's first
       transfer, once with the block stopped and ``ENABLE`` set and once
       running with ``ENABLE`` cleared
     - No start until every port is idle, ``STATUS.RUNNING``, tags and joins
       of every epoch, no region begins frame 8 before frame 0 is retired and
       the others reach frame 7, counters after the restarts; no start or
       stop at S2, a start and a stop at the next idle strobe, exact frames
     - R3, case 1, frame lead limit, idle rule
   * - ``frames``
     - Link reset held until frame 0 (over 256 records) fills the buffer,
       15 empty frames and a frame with frame 0's tag; a frame of 160
       clusters; sparse frames 400 cycles apart; 15 empty frames and a frame
       with the tag of the last sparse one. Then a stop and a restart with a
       new ``FRAME_TAG`` twice: after eight frames of 24 single hits per
       region strobed 50 cycles apart and a frame of one hit per region,
       while every builder still holds that hit and its frame end; and after
       a frame with hits on alternate rows of all 14 boundary columns (7,161
       records) and seven empty frames strobed 3 cycles apart, while that
       frame is not retired
     - No region begins frame 8 while frame 0 is not retired, exact frames
       16 and 36, link frames closed by count and by idle time, counters; in
       the restarts exact frames and tags, every port holding its first stop
       frame for at least 66 cycles, the large frame not retired at the
       second stop, and the lead limit against the link
     - R4, case 2, case 5, ``ready`` from the skid buffer and the lead limit
       in the first cycle of a run and while stopped
   * - ``slow``
     - Region 2 delivers 3,072 hits in frame 0, the others 12 clusters and
       two joins per boundary; boundary 5 is empty in frame 0 and has three
       joins in frame 1, which regions 5 and 6 end before region 2 ends
       frame 0
     - Joins of boundaries 0, 3, 4 and 6 arrive before region 2 ends frame
       0, and the joins of boundary 5 in frame 1 after frame 0's
       end-of-frame record
     - R5, queue model's walk in step
   * - ``full``
     - 200 runs in region 3's column 0 while region 2, at one hit every four
       cycles, holds its column 63; 140 runs in region 6's column 0 with
       region 5 slow; in both, column 63 touches runs beyond those that fit
       the side before it stalls; two joins on each of boundaries 0, 1 and 4;
       in frame 4, 200 runs in region 7's column 0 with region 6 slow.
       Then eight frames 400 cycles apart, each with six runs of eight rows,
       18 rows apart, in column 63 of every region, in column 0, in column
       30, or in column 63 of the even regions and column 0 of the odd ones,
       with a transfer offered in every cycle; then 14 frames that leave one
       or two runs of 2 to 8 rows in column 0 for another column in the next
       cycle, followed by two runs of eight rows in column 5
     - Regions 3 and 6 stall for at least 100 cycles and recover without
       loss, the joins of boundaries 0, 1 and 4 arrive before region 2
       reaches its column 63, ``REGION_STALLS`` exact; regions 3 and 7 take
       at least 135 one-hit runs (128 SRAM slots, 4 in the write buffer and
       3 in the run queue) before their longest stall; no stall cycle in the
       22 frames of runs
     - R12, queue model's full side, throughput in boundary columns
   * - ``fifo_reset``
     - Core reset 0 to 9 cycles after a cluster closes; link reset 0 to 11
       link cycles after it; core reset 0 to 7 cycles after a record's last
       link word; link reset 0 to 5 link cycles after it; core and link
       reset together 0 to 3 cycles after a close; resets at a clock edge
       and between edges
     - Whole records only, a restart record after every reset of the core,
       discarded records inside their own frame, no record lost or repeated
       beyond the rules for a cut link frame, exact frames after every
       restart, counters at the end
     - R6, R13, case 3
   * - ``apb``
     - Every address read after reset, unlisted, unaligned and read-only
       accesses, back to back writes; region 5 masked; a mask write followed
       by a pclk reset at each half pclk cycle from 0 to 15, with the next
       access starting as ``presetn`` rises; counters from snapshot to
       snapshot; every counter read while a long core reset and then a long
       link reset is applied, and again from the first ``pclk`` cycle after
       each ends; eight ``SNAPSHOT`` writes while every port is offered a
       hit in each cycle, with a counter of each domain read 0 to 7 ``pclk``
       cycles after the write; with the block quiet, ``clk_link`` and
       then ``clk_core`` stopped for 100 ``pclk`` cycles with a ``SNAPSHOT``
       write while stopped; a core reset whose domain enters reset in each
       ``clk_core`` cycle from before a counter read's setup phase to after
       its ``prdata`` edge, and a link reset in each ``clk_link`` cycle
     - Reset values, ``pslverr`` (also on a ``SNAPSHOT`` read), wait states,
       busy flags, bits outside the fields reading 0, the next frame masked
       by the old or new mask and never by the default, and by the new one
       when the pclk reset comes 2 or more pclk cycles after the write, the
       frame in progress never by the new one, registers at their defaults
       after the reset, counter deltas, snapshot stability; a counter read
       outside a snapshot completes in its first access cycle; the domain's
       counters read 0 in and after its reset and the other domain's keep
       their snapshot; a read right after a ``SNAPSHOT`` write waits and
       returns the new value; every region's hits plus discards and its
       stalls equal to the testbench's counts at one ``clk_core`` edge of the
       handshake, and the link counters at one ``clk_link`` edge;
       ``SNAPSHOT_BUSY`` and ``CONTROL_BUSY`` within their ranges; while a
       clock is stopped, the held values without a wait, and with a
       ``SNAPSHOT`` write, ``SNAPSHOT_BUSY`` high until the clock runs and
       the copy then; in the reset sweep every bit its old value or 0, 0 when
       the domain was in reset for the whole setup phase, the old value when
       it entered reset after the ``prdata`` edge, and no wait
     - R15, R16 to R18, R20 to R22, registers, counter reads at resets and
       stopped clocks
   * - ``resets +seed=1`` and ``+seed=2``
     - Random inputs with the resets released, then all three resets at the
       minimum length; in random order: a core reset that takes effect at
       the edge after regions 0 and 6 accept a hit, a link reset in
       mid-frame, a pclk reset, core and link together, all three together,
       a core reset in each of 8 cycles of a control and a snapshot
       handshake, a link reset in each of 8 cycles of
       a snapshot handshake, a pclk reset in each of 4 half cycles of one;
       in the core reset alone and the link reset alone, a read of one
       counter of that domain while it is in reset and a counter read as the
       first access after it; at the end a core reset
       released in test mode without a capture
     - ``ready`` low in reset and high within 3 cycles after, ``link_valid``
       and ``pready`` low in reset, the first access after each reset, the
       counter read in reset and after it completing without wait and
       reading 0,
       handshakes that complete, the repeated control handshake carrying
       ``FRAME_TAG`` to the next start, exact frames throughout, counters at
       the end, every ``ready`` still low 12 cycles after the test-mode
       release
     - Resets, minimum lengths, R19, R21, R22
   * - ``table``
     - Region 3, in 32 frames: three spacer hits 32 cycles apart, so the
       previous frame's end has left the loop, then 1 to 16 clusters in
       column 20 open at once (single hits, the last a run of five hits that
       backs up to the port), then 1 to 16 two-column clusters in columns 20
       and 21
     - Exact clusters in the first 16 frames; in the others each piece within
       one cluster and none split while ``n`` is at most ``OPEN_ENTRIES``
       (8, from :doc:`builder`; ``+open_entries=N`` for another size); no
       stall cycle of the hits from column 20 on while ``n`` is at most
       ``OPEN_ENTRIES`` and at least one beyond; the stall cycles and split
       pieces of every frame are printed; counters at the end
     - Table size (F1)

The workload is the run whose activity gives power. Every run also applies
the checks of the link reader and the frame check.

Layout checks
=============

Four scripts of the project measure what the sign-off command does not, and
``make own-checks`` runs them after ``signoff run`` on the final database and
netlist. Each fails when a file, tool, annotation or clock sink is missing,
and each was seen to fail on a damaged copy of a database or netlist.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
   * - ``scripts/scan_chains.sh``
     - Traces the chains in the database from each ``scan_out`` port back
       through buffers and inverters to its ``scan_in`` port. There must be
       eight chains, the longest within 10% of the shortest, every scan
       flip-flop on exactly one chain, a ``dlxtn`` lockup latch opened by the
       launching tree wherever the clock tree changes, no chain ending on a
       synchronizer's first stage, and the controllers' flip-flops on none.
   * - ``scripts/clock_tree.sh``
     - One OpenROAD session per corner and mode on the final database with the
       sign-off parasitics. Insertion delay and skew of clk_core and clk_link
       in func and capture (the late latency with the 5% derate), and the
       slew at every pin of the clock trees against the constraints' limit.
       Limits: insertion at ss_100C_1v60 3.5 ns (clk_core) and 3.0 ns
       (clk_link), skew at every corner 0.6 ns and 0.5 ns.
   * - ``scripts/utilization.sh``
     - Areas of cells, taps and macros, utilization, and the outline that
       45% utilization gives in a 2.5 to 1 strip.
   * - ``scripts/scan_shift_sim.sh``
     - Traces the chains in the final netlist, then simulates in Icarus, at
       unit delay with the kit's models, the cells that can reach a chain in
       shift mode. A 0011 flush and a pseudo-random sequence longer than the
       longest chain are shifted into all chains, and each ``scan_out[k]``
       must repeat ``scan_in[k]`` delayed by exactly the traced length, with
       no X.
   * - ``scripts/pulse_sdf.sh``, ``scripts/pulse_test.sh``
     - SDF in capture mode from the sign-off parasitics at ss_100C_1v60 and
       ff_n40C_1v95, then 20 falls of ``scan_en`` at 10 phases for each
       domain. Every trigger must give exactly two pulses at the selected
       controller's mux output, gate output and three flip-flop clock pins,
       and none at the other controller, each within 0.05 ns of the
       free-running width at that pin, and no runt pulse or gap. The result,
       ``pulse_test.txt``, is part of the hand-off.

``scripts/check_views.sh`` checks the hand-off views that ``make handoff``
builds against one another and against the sign-off's slack at the ports,
and fails when a view is missing or cannot be read (:doc:`integration`,
Views). It was seen to fail on a missing SDC, a LEF without one pin, a
Liberty and an SDC with a port renamed, and the fast model in place of the
slow one (run record Hand-off views of run full-5).

The scan shift simulation keeps the data pins of the scan flip-flops at X and
runs no timing checks. The pulse test simulates only the fan-in of the probed
pins, with the delays of the whole block from its SDF, because Icarus did not
finish annotating the whole netlist in 30 minutes.

Not covered
===========

- The latency of at most 7 core cycles from a cluster's close to its buffer
  write cannot be seen at the ports, and is asserted inside the RTL
  (``a_close_latency`` in each builder, ``record_latency`` in the packer).
  The sign-off command builds the bench without Verilator's ``--assert``,
  but the installed Verilator 5.046 still evaluates the RTL's assertions in
  that build: on the RTL before the region-port changes the ``frames`` run
  stopped on ``a_skid_room`` and ``token_within_lead``.
- The testbench cannot see which record a reset cuts in the packer or in the
  output buffer, so the reset sweeps step through cycles around an event
  that the ports show (a closing hit, a record's last link word) rather than
  through named pipeline states.
- A left boundary side cannot be filled within the frame lead limit without
  the record queues stalling first, so R12 is tested on the right side only.
- Scan shift and capture modes and the clock controllers are left to the
  scan and pulse-test simulations. The testbench only checks that the core
  sees no clock edge in test mode without a capture.
- The testbench keeps its strobes at least 2 cycles apart and offers a
  frame's first transfer no earlier than the cycle after its strobe.
- The longer ``SNAPSHOT_BUSY`` and ``CONTROL_BUSY`` lengths need wire delays
  on the handshake, so RTL simulation gives only the shortest, 6 and 7
  cycles. The benches accept the whole range. A reset that enters a domain
  during a counter read can leave a mix of old and cleared bits only with
  delays on the read chain, so in simulation every bit is old or every bit
  is 0.

Results
=======

The figures below come from ``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` on Verilator (``make mutants``), on the
RTL of commit 7ca88ac with the bench of commit b13a605, and from the
project's own scripts. The four-state reset check was last run at commit
8e591cf and the APB unit bench before the counters moved.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench runs
     - 12 of 12 pass (18 of 18 bench items), 8.6 s of simulation together
   * - ``table``
     - The port stalls from 9 clusters open at once in one column (3 stall
       cycles, 3 more for each further cluster) and not below; two-column
       clusters split from 12 open at once
   * - ``clusters_per_kcycle``
     - 285.6 (2,346 clusters in 8,215 core cycles, frames 2 to 7); link
       records are 1.7% of 2,436 records
   * - Mutants
     - 29 of 30 over all modules (96.7%) and 19 of 20 in control logic (95%)
       caught, 21 set aside by the command's rule for RAM pins
   * - Coverage
     - 100% of 934 lines and of 390 branches
   * - APB unit bench (``tests/unit/run_apb_regs.sh``, Icarus)
     - 15,613 checks pass, none fails
   * - Four-state reset check (``scripts/reset_x_check.sh``)
     - Pass, 844 core cycles
   * - Broken copies of the RTL
     - 12 of 12 rejected in earlier runs, one for each check that the
       restart record, the mask timing, the discard rule, the trailer timing,
       the lead limit, the ghost list, the walk in step and the test-mode
       reset brought in. A copy that gives region 3 its snapshot enable one
       cycle late fails ``a_snapshot_together`` in ``test=apb``, and with
       assertions off fails that run's check of one instant.

The two surviving mutants change no output. Port 0 of queue 6's SRAM enabled
in every cycle writes the waiting left entry into the left side's next free
slot, which no read reaches before the entry is written there. ``b_end``
stuck at 1 in ``end_done`` of region 1 changes nothing, because
``b_closing_done`` is set only while the loop holds a frame end.
