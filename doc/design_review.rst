=============
Design review
=============

The plan was reviewed against the requirements before design work, and again
in a second pass that worked concrete cases through it. Each finding below
gives the failing case, its severity, the change made and the test or run
that covers it. R1 to R7 and C1 to C5 are serious, R8 to R15 minor. Runs named
``test=NAME`` are runs of the top-level testbench (see :doc:`verification`).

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
       idle also needs 32 cycles of low valid, the strip's longest gap.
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
