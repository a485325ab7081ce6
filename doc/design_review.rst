=============
Design review
=============

The plan was reviewed against the requirements before design work, and again
in a second pass that worked concrete cases through it. F1 to F3 come from
reviews of the landed tree after the RTL freeze, and changed the RTL
(specification, Changes after the freeze). The move of the counters out of
the APB column after the freeze was reviewed in the same way as the plan
(R16 to R22). Each finding below gives the failing case, its severity, the
change made and the test or run that covers it. R1 to R7, R16 to R18, C1 to
C5, M1 to M4, F2 and F3 are serious, R8 to R15, R19 to R22 and F1 minor. Runs
named ``test=NAME`` are runs of the top-level testbench (see
:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Nine separate clusters in two adjacent columns of one region with eight
       entries: the ninth hit waits for a free entry that no later hit can
       free, and the region, then the whole block, stops.
     - Serious
     - Forced close of the entry with the earliest last column into a ghost
       list of four that still matches; a cluster is split only when the
       ghost list is full too, and that is counted.
     - ``test=dense``
   * - R2
     - Windows cut clusters, so a hit's earlier neighbours can lie in several
       records; with a two-match limit a V whose arms close outside both
       windows leaves as two clusters.
     - Serious
     - Every touched record is matched; the hit joins the lowest one that
       holds it or opens an entry, and link records join the rest in one
       cycle.
     - ``test=shapes``
   * - R3
     - Enabled while regions are in different frames, the stitch engine pairs
       frame n with n+1 for good; a region 16 frames behind aliases the tag.
     - Serious
     - Start at the first strobe at which every port is idle; tags counted per
       region from the start; frame lead limit.
     - ``test=start``
   * - R4
     - A frame closed by idle time has a trailer that can be read as the first
       word of a record, so the reader loses the frame.
     - Serious
     - Two-bit kind at the top of every record's first link word, with code 11
       reserved for header and trailer.
     - Every run parses the link word by word and checks the CRC;
       ``test=frames`` closes frames by count and by idle time
   * - R5
     - One slow region makes the stitch engine wait at its boundary while the
       other boundaries' queues fill and stall their ports.
     - Serious
     - Walk state in each queue; the engine leaves a boundary whose walk cannot
       move.
     - ``test=slow``; Murphi models of the queue protocol and walk pipeline (``make model``)
   * - R6
     - A link reset between the two words of a record shifts every later
       record by one word while the CRC still passes.
     - Serious
     - The FIFO's unit is the record; pointers advance only after a whole
       record.
     - ``test=fifo_reset``
   * - R7
     - clk_core insertion delay of about 4.5 ns at ss from a plain tree,
       against a cap of 3.5 ns.
     - Serious
     - clk_core root and controller at the top centre, own tree by location
       with inverting upper levels, stage budget in :doc:`clocking`.
     - ``scripts/clock_tree.sh`` on the routed layout
   * - R8
     - Row bands equal the macro heights, with no room for halos or the
       6.9 um grid.
     - Minor
     - Bands re-cut with halos; APB column stops below the builder band.
     - ``scripts/check_floorplan.sh`` in CI
   * - R9
     - Named storage alone is 8,292 flip-flops against a plan of 8,500.
     - Minor
     - Recounted at 10,000 to 12,000.
     - Cell and flip-flop count at synthesis
   * - R10
     - The throughput figure counted records, so clusters of several records
       met it at half the cluster rate.
     - Minor
     - The figure counts clusters rebuilt from the link; link records stay
       under 18%.
     - ``test=workload``
   * - R11
     - ``dout1`` drives at most 27.6 fF, so a far capture register fails the
       electrical check.
     - Minor
     - Capture registers in one row along each SRAM's ``dout1`` edge.
     - Electrical check at sign-off (not run yet)
   * - R12
     - A column with 140 runs fills its side and stalls the port while the
       output buffer is empty.
     - Minor
     - Stated as a limit of the queue size.
     - ``test=full``
   * - R13
     - A one-sided reset clears a Gray pointer and the other side reads a
       mixed code.
     - Minor
     - Pointers and their synchronizers are retained across one-sided resets
       and cleared only when both domains are in reset.
     - ``test=fifo_reset``
   * - R14
     - ``scan_en`` rising while ``scan_clk`` is high switches the root mux on a
       high clock.
     - Minor
     - Tester rule: ``scan_en`` changes only while ``scan_clk`` is low.
     - Scan shift simulation (not written yet)
   * - R15
     - An APB reset 10 ns after a mask write lets the core capture the reset
       values.
     - Minor
     - The handshake's transfer register is not cleared by the APB reset; the
       core captures the old or the new value.
     - ``test=apb``
   * - C1
     - A core reset ends while region 3 is part-way through frame n; strobe
       n+1 arrives in a gap with valid low; the block starts and region 3
       stays one frame out of step for good.
     - Serious
     - A port that has accepted no transfer since the reset is never idle;
       idle also needs 33 cycles of low valid with no strobe among them,
       one more than the strip's longest gap.
     - ``test=start``
   * - C2
     - With the link held in reset and the stitch engine stalled, 15 empty
       frames let a region reach frame 16, whose tag equals frame 0's, and
       runs of the two frames are joined.
     - Serious
     - The frame lead limit counts from the oldest unretired frame, so no two
       frames in the block share a tag.
     - ``test=frames``
   * - C3
     - An asynchronous reset assertion at a clock edge while the packer writes
       can corrupt stored records and the retained pointers.
     - Serious
     - Reset assertion is synchronized as well as release in the core and
       link domains.
     - ``test=fifo_reset``
   * - C4
     - A fixed window around the anchor row splits a six-row vertical
       cluster into two records and a link, which misses the sustained rate.
     - Serious
     - A record spans any eight rows; bitmaps stored by row modulo 8 with the
       row range tracked; ``row_offset`` in the record.
     - ``test=shapes``, ``test=workload``
   * - C5
     - After 15 empty frames two frames with equal tags cannot be told apart
       on the link.
     - Serious
     - End-of-frame record (kind 10) for every frame, empty frames included.
     - ``test=frames``
   * - M1
     - In the queue protocol model, a boundary that counted finished frames
       on its own sent a frame-1 link before the stitch engine's frame-0
       frame-done token.
     - Serious
     - Boundaries walk frames in step; the token waits for every link
       register to empty.
     - ``make model``; bench ``test=slow``
   * - M2
     - In the model, the engine waiting at one boundary deadlocked with a
       builder stalled on a full side of another.
     - Serious
     - The engine never waits at a boundary; each boundary steps on its own.
     - ``make model``; bench ``test=full``
   * - M3
     - In the pipeline model, a side read the slot being written in the same
       cycle, one address on both SRAM ports.
     - Serious
     - A side reads only below its registered write pointer.
     - ``make model``; queue unit bench
   * - M4
     - After a core reset, records of the cut frames reach the reader with no
       end-of-frame record and are taken as part of the next frame.
     - Serious
     - Restart record (end-of-frame kind with bit 57 set) after every core
       reset; the reader drops unassigned records.
     - ``test=fifo_reset``, ``test=resets``
   * - F1
     - ``OPEN_ENTRIES`` set to 6, nearest the planned 36,000 cells: the
       ``slow`` case's boundary pair beside six tracks per column in region 2
       (13 clusters open in columns 62 and 63) leaves in two pieces, and the
       twelve clusters in one column of ``dense`` overflow the entries and
       the ghost list; at 7 ``dense`` still counts a split. No run measured
       where the port stalls for the table.
     - Minor
     - Kept at 8, the smallest size at which every run passes, with the
       workload at 285.6 (283.7 at 6). New run ``table``: 1 to 16 clusters
       open at once in one column and in two columns, no stall up to
       ``OPEN_ENTRIES``, stalls beyond, splits counted; bench figures at 6, 7
       and 8 in :doc:`builder` (Table size).
     - ``test=table``, ``test=dense``, ``test=slow``, ``test=workload`` at 6, 7
       and 8
   * - F2
     - The loop from the synchronized ``ENABLE`` through the start decision
       back to ``running`` was placed at the left edge beside the APB
       synchronizer of ``running`` (run full-5) and missed setup by 0.246 ns
       (run full-3).
     - Serious
     - Frame control registers ``ENABLE`` and a status copy of ``running``
       for the synchronizer, so the loop stays within frame control. Starts
       and stops come one core cycle after a new ``ENABLE``, and RUNNING one
       core cycle later.
     - ``test=start`` (no start while a port is busy, ``STATUS.RUNNING``
       after start and stop), ``test=apb``, ``test=resets``; the ``crossings``
       check with ``u_frame_control.running_status``; sign-off of run
       full-21 (runs/signoff.rst), where no frame-control path is among
       the worst failing paths of any mode
   * - F3
     - Builder 6's ``link_count`` to the packer's ``buffer_write_data`` in one
       core cycle across the die: -0.687 ns at ss_100C_1v60 in run full-5.
       With each builder in its own column, the paths from regions 0, 1, 2, 6
       and 7 to the packer run about 1,300 to 2,850 um.
     - Serious
     - Every record source drives an output register with no logic behind
       it, the packer registers every offer before arbitration and takes the
       record in the decision cycle, and ``source_ready``,
       ``retired_frames``, ``FRAME_TAG`` and ``REGION_MASK`` are registered
       where they are used. The close-to-write latency stays 6 cycles,
       bounded by 7 by ``a_close_latency`` and ``record_latency``
       (:doc:`output`, Latency budget and Paths across the die).
     - Every bench run, also built with Verilator's assertions on
       (``record_latency`` checked in every run); builder and boundary unit
       benches; sign-off of run full-21, where no path into the packer is
       among the worst failing paths (clk_core's worst, -0.608 ns, runs
       from queue 2's head registers to its SRAM's read port)
   * - R16
     - In run full-5 the core counters, placed with ``u_apb`` at the left
       edge, were the latest ``clk_core`` sinks, with 4.446 ns of insertion
       delay at ss against 3.5 ns, and a ``clk_link`` leaf ran about 950 um to
       the link counters there.
     - Serious
     - The counters and snapshots of each region beside its builder
       (``g_region[k].u_counters``), the link counters beside the framer
       (``u_link_counters``) and the core side of both handshakes in
       ``u_core_control``; a 32-bit read chain to ``u_apb``, which keeps only
       ``pclk`` logic.
     - ``test=apb``, ``test=resets``, APB unit bench; run full-21 routed
       with the sign-off parasitics: clk_link 1.995 ns and 0.337 ns of skew
       at ss (pass), the command's clock-pin slew passes, and clk_core
       still misses with 3.830 ns and 1.018 ns, its latest sink now in
       queue 2 (``scripts/clock_tree.sh``, runs/signoff.rst)
   * - R17
     - The move's first plan refused a counter read with ``pslverr`` while a
       snapshot was pending, so software reading a counter right after a
       ``SNAPSHOT`` write, as the interface allows, got an error and 0. The
       qualifier of the crossing was also stated per domain in one document
       and as ``SNAPSHOT_BUSY`` in another.
     - Serious
     - The APB protocol is unchanged: a counter read waits while
       ``SNAPSHOT_BUSY`` is high and then returns the new snapshot. The
       qualifier is stated once, as the expression that loads ``prdata`` and
       ``pready`` (:doc:`clocking`, Snapshot crossing).
     - ``test=apb``: a counter of each domain read 0 to 7 ``pclk`` cycles
       after a ``SNAPSHOT`` write waits and returns the new value; APB unit
       bench
   * - R18
     - With a synchronizer in each region, the eight regions could resolve
       one snapshot request at different ``clk_core`` edges, and a snapshot
       would not show one instant.
     - Serious
     - One synchronizer and acknowledge in ``u_core_control`` and one copy
       pulse to all eight regions, timed as an ordinary ``clk_core`` path;
       the assertion ``a_snapshot_together`` holds the eight enables equal.
     - ``test=apb``: eight ``SNAPSHOT`` writes under traffic, each region's
       counts equal to the bench's at one ``clk_core`` edge and the link's at
       one ``clk_link`` edge; a copy of the RTL with region 3's enable one
       cycle late fails the assertion and, with assertions off, that check
   * - R19
     - The reset table did not say what a core reset does to the handshake
       registers in ``u_core_control``, or a link reset to those in
       ``u_link_counters``, so a snapshot requested in reset could be taken
       to wait for the reset or to copy in it.
     - Minor
     - The table lists them as kept: a domain in reset acknowledges at once,
       and the copy pulse has no effect there (:doc:`clocking`, Resets).
     - ``test=resets`` (core and link resets in each cycle of a snapshot
       handshake), APB unit bench (a snapshot in a long core reset)
   * - R20
     - ``SNAPSHOT_BUSY`` was given as 6 ``pclk`` cycles and ``CONTROL_BUSY``
       as 7, but with ``u_core_control`` at the centre the request and
       acknowledge wires may take more than 14 ns together within the
       crossing bounds, and each round trip then takes a cycle more.
     - Minor
     - Given as 6 to 8 and 7 to 9 cycles from the start of the write's access
       phase (:doc:`interface`, Snapshot handshake); the benches accept the
       range.
     - ``test=apb`` (wait states of a control write, a ``SNAPSHOT`` write
       and the reads after a ``SNAPSHOT`` write), APB unit bench
   * - R21
     - The concurrency table had a counter read in the first ``pclk`` cycle
       after a reset ends complete at once and read 0. With a snapshot in
       progress it waits and returns the new snapshot, and "ends" could mean
       the pin rising or the domain leaving reset two edges later.
     - Minor
     - The row names the pin rising and adds the case of a snapshot in
       progress.
     - ``test=apb`` and ``test=resets`` (first access after each reset), APB
       unit bench (a snapshot in progress as the reset pin rises)
   * - R22
     - No test read the counters while their domain was in reset, as the
       first access after it, or with the reset entering during a read's
       setup phase, where the chain reads registers that the reset clears.
     - Minor
     - Reads in and after each reset, and a sweep of the reset's start over
       the read.
     - ``test=apb``: every counter in a long core and a long link reset and
       from the first ``pclk`` cycle after each; a core reset entering in each
       ``clk_core`` cycle around a read's setup phase and a link reset in each
       ``clk_link`` cycle, every bit reading its old value or 0 without a
       wait. ``test=resets``: a read in the minimum-length reset and as the
       first access after it. APB unit bench in 2 ns steps
   * - R23
     - Row L was spaced evenly, so queues 1, 3 and 5 sat 244, 412 and 409 um
       from the boundaries that they serve, and global placement pulled
       builders 1 to 6 sideways toward them.
     - Serious
     - Queue 1 centred under its boundary, queues 3 and 5 moved apart by the
       least that leaves the output buffer 60 um each side (163.96 um each),
       computed by the floorplan script from the macro widths
       (:doc:`floorplan`, Macros).
     - ``scripts/check_floorplan.tcl`` (queue 1 within 0.5 um of its
       boundary, queues 3 and 5 about their boundaries' midpoint, channels
       of 60 to 61 um); builders' drift at global placement in the run
       record Builders in their columns
   * - R24
     - With row L centred, builders still left their columns at global
       placement (builders 0 and 1 traded columns, builder 6 slid down the
       right edge), because the global placer runs without the guides and
       the queues and packer pull every builder toward the stitch channel.
     - Serious
     - Each guide's group mapped into its box after global placement and
       held while the rest is placed again; legalization without the
       guides, with members pushed out moved back between rounds
       (:doc:`floorplan`, Clock roots and guides).
     - ``scripts/check_floorplan.tcl`` after global placement (CI) and after
       detailed placement (``make place``)
   * - R25
     - The floorplan document kept run full-4's outline and the evenly
       spaced row L, so its coordinates disagreed with the frozen outline and
       with the new row L.
     - Minor
     - Outline, macro table, boundaries, guides and pins recomputed from the
       floorplan of run full-6.
     - ``scripts/check_floorplan.tcl`` on the macros' placement
   * - R26
     - The 60 um channels beside the output buffer were computed exactly, so
       snapping to the site grid left 59.8 um.
     - Minor
     - The move takes half a site more, queue 3 snaps left and queue 5
       right; the channels are 60.26 um.
     - ``scripts/check_floorplan.tcl`` (channels of 60 to 61 um, macros at
       least 60 um apart)
   * - R27
     - Centring queue 1 puts the row U gap at boundary 1 over its top edge,
       while its write pins lie on its bottom and left edges, so builders 1
       and 2 reach them around the queue.
     - Minor
     - Kept: the read port faces the stitch channel, which the data flow
       needs every cycle, and the write nets are one per cycle at most per
       queue.
     - Queue write nets' setup at ss after global routing (run full-6)
   * - R28
     - The core reset synchronizer had no stated place, so placed by its pin
       at the left edge it would be a late ``clk_core`` sink far from its
       tap.
     - Serious
     - The core and link reset synchronizers are placed by the floorplan
       script beside the clock controllers; the wires from their pins are
       asynchronous and bounded. The floorplan check fails on any
       ``clk_core`` or ``clk_link`` register in the APB column.
     - ``scripts/check_floorplan.tcl`` (745 such registers in run full-5's
       placement fail it); ``scripts/clock_tree.sh``
