=======
Builder
=======

One builder serves each region. It registers the port's transfers, joins each
hit to the open clusters of its region, closes clusters as the scan moves on,
and sends pattern and link records to the packer and the runs of its
boundary columns to its boundary queues.

Input stage
===========

``ready`` comes from a register, so the input stage holds a two-entry skid
buffer. A transfer is taken from the skid buffer into the hit register when
the table can take it in the next cycle.

Open-cluster table
==================

The table has ``OPEN_ENTRIES`` entries in flip-flops (6 to 12, set to 8). An
entry holds its anchor (local column and row), its last column, its lowest and
highest rows, and four 8-bit column bitmaps. The bitmap of column
``anchor_column + j`` is stored by ``row mod 8``, so a hit is written without a
shift. Because an entry spans at most eight rows, its lowest and highest rows
name every stored pixel's row uniquely.

An entry holds a pixel ``(c, r)`` when ``anchor_column <= c <= anchor_column + 3``
and the rows of the entry together with ``r`` span at most eight rows.

Matching
--------

Hits arrive in scan order, so a hit ``(c, r)`` can only touch its earlier
neighbours ``(c-1, r-1)``, ``(c-1, r)``, ``(c-1, r+1)`` and ``(c, r-1)``. These
can lie in up to four different entries or ghosts. In one cycle the hit is
compared with every entry and ghost, and the table is updated so that the
next hit sees the result.

- The hit joins the lowest-numbered touched entry that holds it.
- If no touched entry holds it, it opens a free entry with itself as anchor.
- A link record joins the hit's entry to every other touched entry or ghost.
  Joins that are already known through earlier neighbours may be left out;
  the union of records and links must equal the cluster.
- The link queue takes every link record of one hit in one cycle, so a join
  costs the port no cycle.

Closing
-------

An entry closes when a hit arrives in a column two or more past its last
column, and at frame end. Closed entries drain one per cycle into the record
queue, are formatted as pattern records (the bitmaps rotated so that bit 0 is
the lowest row) and are freed as they drain.

Forced close and ghosts
-----------------------

When a hit must open an entry and none is free, the entry with the earliest
last column closes at once, and its anchor, its last two column bitmaps and
its row range stay in a ghost list of four. A ghost is matched like an entry
but never holds a hit. A hit that touches a ghost joins or opens a live entry,
and a link record joins it to the ghost's record. A ghost expires when a hit
arrives two columns past its last column, and at frame end. When the ghost
list is full too, the oldest ghost is dropped, the cluster can leave split,
and the region's ``REGION_SPLITS`` counter and ``STATUS.SPLIT`` bit count it.
The port stalls for the cycle of each forced close.

Boundary runs
=============

The builder cuts the hits of its local column 0 and column 63 into runs. A
run is a vertical sequence of adjacent hits in one record, at most eight long.
Each run leaves with the anchor of the record that holds it: column 0 runs go
to the right side of queue ``k-1``, column 63 runs to the left side of queue
``k``. Runs of a side leave in row order. At the end of each frame the builder
writes a frame marker to each of its sides, after the frame's runs: the right
side of queue ``k-1`` once the region has passed column 0 (at the first hit in
a later column, or at frame end), the left side of queue ``k`` at frame end.
Builder 0 has no left queue and builder 7 no right queue.

Frame end
=========

At a frame end every entry closes and every ghost expires. The builder sends
a frame-done token to the packer after the frame's last record, and never
sends a record of the next frame before that token. The frame's markers and
token are sent for empty and masked frames too.

Stalls
======

The port stalls (``ready`` low) while the skid buffer is full, which happens
when the hit register cannot advance: a forced close, a full record queue or
link queue, a full run write buffer, or the frame lead limit at a frame
boundary.

Interfaces
==========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1
     - Record handshake to the packer
   * - ``record_data``
     - out
     - 64
     - Pattern or link record
   * - ``record_frame_done``
     - out
     - 1
     - With ``record_valid``: a frame-done token, ``record_data`` ignored
   * - ``left_run_valid``, ``left_run_ready``, ``left_run_data``
     - out, in, out
     - 1, 1, 32
     - Column 0 runs and markers to queue ``k-1``
   * - ``right_run_valid``, ``right_run_ready``, ``right_run_data``
     - out, in, out
     - 1, 1, 32
     - Column 63 runs and markers to queue ``k``
   * - ``running``
     - in
     - 1
     - From frame control: hits are clustered; 0 discards every transfer
   * - ``start``
     - in
     - 1
     - From frame control: one-cycle pulse at the start strobe; frame count and
       tag base are loaded
   * - ``frame_tag_base``, ``region_mask``
     - in
     - 4, 1
     - Control values
   * - ``retired_frames``
     - in
     - 4
     - ``R mod 16`` from the packer
   * - ``port_idle``
     - out
     - 1
     - The port is idle (see the specification)
   * - ``count_hit``, ``count_cluster``, ``count_stall``, ``count_discard``, ``count_split``
     - out
     - 1 each
     - One-cycle events for the region's counters
