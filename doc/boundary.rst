================================
Boundary queues and stitch engine
================================

Clusters that cross a region boundary are joined by the stitch engine. Each
of the seven internal boundaries has a queue that holds the runs of both
boundary columns, and the engine walks the two sides of each boundary frame by
frame and emits a link record for every pair of runs that touch.

Queue entries
=============

Queue ``k`` sits between regions ``k`` and ``k+1``. Its 256x32 SRAM holds two
circular buffers of 128 entries: the left side (region ``k``, local column 63,
addresses 0 to 127) and the right side (region ``k+1``, local column 0,
addresses 128 to 255). An entry is a run or a frame marker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Run
     - Frame marker
   * - 31
     - 0
     - 1
   * - 30:27
     - Frame tag
     - Frame tag
   * - 26:18
     - First row
     - 0
   * - 17:15
     - Length minus 1 (1 to 8 rows)
     - 0
   * - 14:9
     - Anchor column of the run's record, local to its region
     - 0
   * - 8:0
     - Anchor row of the run's record
     - 0

Every frame puts exactly one marker on each side, after that side's runs of
the frame. A side holds at most 128 entries, counting the runs and markers of
every frame that waits for the other side or for the engine. A builder stalls
while its side is full, which can happen even while the output buffer has
room: a frame with more than 127 runs in one boundary column stalls its
region until the engine has consumed part of the side. This is a limit of the
fixed queue size.

Writes
======

Port 0 (read-write) takes the writes of both builders through a round-robin
arbiter with a four-entry buffer for each side. A builder's run interface
stalls while its buffer is full. Port 1 (read only) belongs to the stitch
engine.

Walk
====

For one boundary and frame the engine merge-walks the two sorted sides. Runs
``[a1, b1]`` (left) and ``[a2, b2]`` (right) touch when ``a2 <= b1 + 1`` and
``a1 <= b2 + 1``. Each touching pair gives a link record that joins the left
run's record (global column ``64k + anchor``) and the right run's record
(global column ``64(k+1) + anchor``). The engine then advances the side whose
run ends first, and both sides on a tie. A run that has been passed can touch
no later run of the other side, so its slot is freed at once.

When one side's head is its frame marker, the other side's runs of that frame
are passed without a match. When both heads are markers, both are consumed and
the boundary's frame is done. When a side's head is not yet written, the walk
cannot move and the engine leaves that boundary.

Each queue keeps its own walk state: both read pointers and the prefetched
head entry of each side. The engine visits the boundaries in turn and serves
any that can move, so a slow region delays only its own two boundaries.

The stitch engine sends a frame-done token to the packer when all seven
boundaries have finished a frame, after the frame's last link record.

Read pipeline
=============

The read address is registered in the queue. ``dout1`` is captured on the
next rising edge by a row of registers placed along the SRAM's ``dout1`` edge,
with no logic in between, and the compare uses registered data. No
combinational path runs from an SRAM output to an SRAM address. One walk step
takes two cycles with the one-entry prefetch of each side.
