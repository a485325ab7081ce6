=======
Builder
=======

One builder (``hcl_builder``) serves each region. It takes the port's
transfers, joins each hit to the open clusters of its region, closes clusters
as the scan moves on, and sends pattern records, link records and a frame-done
token per frame to the packer. The hits of its local columns 0 and 63 leave as
runs to its two boundary queues. The builder of region ``k`` has the parameter
``REGION`` = ``k`` and the table size ``OPEN_ENTRIES`` (6 to 12, set to 8; see
Table size below for the reason).

Pipeline
========

A transfer passes four register stages. The table is updated in the loop
stage, and everything that can be compared without the result of the hit
ahead is compared one stage earlier.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Work
   * - Port
     - ``in_ready``, frame count, tag, mask
     - Accepts or discards the transfer and assigns its frame tag
   * - Head (skid buffer)
     - The oldest waiting transfer, with its row blocks above and below, its
       column before, and its row mod 8 and column mod 4 decoded
     - Compares the transfer with every entry and ghost (the view)
   * - Loop
     - The hit, the views, the bypass for the previous hit
     - Chooses the entry, updates it, closes entries, finds link records
   * - Post
     - The hit's entry and the linked slots
     - Forms link records and cuts boundary runs

A separate drain path moves one closed entry at a time into the output
register, which drives ``record_data``.

Input stage
===========

``in_ready`` comes from a register. The skid buffer has two entries, the head
and a tail, and ``in_ready`` is high in the next cycle when the tail will be
empty and the frame lead limit allows the transfer. Each accepted transfer
carries the tag of its frame from the port on, so records drained after a new
start still carry the tag of the frame that made them.

``running`` and ``start`` come from frame control's registers and act in the
cycle in which they are high, which is the cycle after the strobe and the
earliest cycle of the frame's first transfer. ``frame_tag_base``,
``region_mask`` and ``retired_frames`` come from registers at the APB column
and in the packer, across the die, and each is registered in the builder
first, so the builder uses their values of one cycle earlier. Frame control
registers ``ENABLE`` in the same way, so at a start the builders see the
control values that came with the enable. ``in_ready`` does not depend on
``running``, so the first transfer of a run meets the same skid buffer and
lead limit as any other, and a stopped port stalls while its tail is full or
the lead limit holds. A transfer accepted while ``running`` is 0 is
discarded. A
hit of a masked frame is discarded too, while its frame end passes on and
completes the frame. Frame ends are never counted as discards.
``region_mask`` is sampled at the start pulse and when a frame end is
accepted, for the frame that follows.

At the start pulse the tag is loaded from ``frame_tag_base``, and the
``n``-th frame after the start carries the tag ``frame_tag_base + n``
(mod 16). The frame count for the lead limit counts the frames accepted while
running since the core reset and carries on across a stop and a restart, as
``retired_frames`` does. The first transfer of a frame is not accepted unless
``(count - R') mod 16`` is below 8, where ``R'`` is the builder's registered
copy of ``retired_frames``, so the port stalls at that frame boundary. ``R'``
lags ``R`` by one cycle, which only holds the port a cycle longer, and
``count - R'`` stays below 16.

``port_idle`` is high when the last transfer accepted since the core reset was
a frame end and ``in_valid`` has been low for 33 consecutive cycles since.
Frame control adds the condition that no strobe came in the 33 cycles before
the strobe at which it starts or stops the block, because a strobe makes the
port owe a frame while its count of low cycles goes on.
It is low after a reset until a frame end has been accepted.

Open-cluster table
==================

An entry holds one record under construction. Pixels are stored by column
mod 4 and row mod 8, so a pixel is found without any offset from the anchor.
An entry spans at most four columns and eight rows, which makes the stored
position unique.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``live``, ``closed``
     - 2
     - Free, open, or closed and waiting to drain
   * - ``anchor_column``, ``anchor_row``
     - 6, 9
     - First pixel in scan order, local column
   * - ``last_column``, ``width``
     - 6, 2
     - Last column with a pixel, and its distance from the anchor column
   * - ``low_row``, ``span``
     - 9, 3
     - Lowest row, and the highest row less ``low_row``
   * - ``bitmap``
     - 4 x 8
     - Pixels, by column mod 4 and row mod 8
   * - View
     - 6
     - The next hit's four neighbour bits, row fit, join

An entry holds a hit ``(c, r)`` when ``c`` equals ``last_column``, or equals
``last_column + 1`` while ``width`` is below 3, and the entry's rows together
with ``r`` span at most eight rows. A stored row counts only within
``low_row`` to ``low_row + 7``. Because that range lies in at most two blocks
of eight rows, every row test is an equality of row blocks (``r / 8`` against
``low_row / 8`` and its neighbours) and a 3-bit difference.

Matching
========

Hits arrive in scan order, so a hit can only touch its four earlier
neighbours.

::

             c-1    c
     r-1     UL     U
     r       L      hit
     r+1     DL

The head compares the next hit with every entry and ghost and stores, per
entry, which neighbours the entry holds, whether the rows fit and whether the
hit would join. In the loop these views are exact for every entry except the
one that the hit ahead went into. For that entry the view is corrected from
the relation of the two hits (the previous hit's neighbour position, whether
the two rows lie within seven of each other, same or next column) and the
entry's current width. The correction registers hold while the hit waits, so
a view is never written back.

The hit joins, in this order of preference:

#. the entry of the previous hit, when it touches and holds the hit;
#. the lowest-numbered other entry that touches and holds it;
#. else it opens the lowest-numbered free entry as its anchor.

Entries that are two or more columns behind the hit close while the hit is in
the loop, whether it moves on or waits.

Links
=====

Two neighbours next to each other are already joined, because the later one
was joined to the earlier one when it arrived. The pairs UL and L, L and DL,
UL and U, and L and U are next to each other. If L is a hit, all present
neighbours form one group. If not, at most two groups remain: UL with U, and
DL. A hit therefore needs at most two link records, one from its own record
to a record of each group that does not already hold the hit.

A link goes to the lowest-numbered entry or ghost of the group. Where a record
belongs to both groups, the second link repeats a known join, which the
records allow. The link buffer holds two link records and takes both in one
cycle. The loop stage holds any hit while the buffer or the post stage holds a
link, so a buffer that is written is always empty.

Closing and drain
=================

An entry closes when the hit in the loop is two or more columns past its last
column, at frame end, and in a forced close. Closed entries drain one at a
time into the output register. The entry to drain is picked a cycle ahead from
the set that will be closed, and the record is formed on the way in: bitmap 0
is the anchor column, bit 0 the lowest row, ``row_offset`` is
``anchor_row - low_row``, and the anchor column is ``64 * REGION`` plus the
local column. The entry is free from the next cycle.

Drained records go straight into the output register (Record output below),
which holds a record until the builder has seen the packer take it, so a
builder sends at most one record every four cycles. From the cycle an entry
closes to ``record_valid`` takes two cycles when no other entry waits to
drain and no pattern or link record is ahead of it. The RTL asserts at most
three (``a_close_latency``).

Forced close and ghosts
=======================

A hit that must open an entry while every entry is open, none waits to drain
and none closes, would wait forever, because only later hits close entries.
The builder then forces a close. The victim is the lowest-numbered entry whose
last column is the hit's column less one, else the lowest-numbered open
entry, which is the entry with the earliest last column. The close is made in
the cycle after it is found, from the registered pick, which is safe because
nothing in the table can change while the hit waits. The hit opens the freed
entry after the drain, at least three cycles later.

The victim's anchor, last column, lowest row and last two column bitmaps
become a ghost in a list of four. A ghost is matched like an entry but never
takes a hit. A hit that touches a ghost joins or opens an entry and links to
the ghost's record, which left as a pattern. The ghost takes over the
victim's view, so the waiting hit sees it at once. A ghost expires when a hit
is two or more columns past its last column, and at frame end.

Ghosts are written in a ring. Forced closes come in order of last column, so
ghosts also expire in that order and the slot at the ring pointer is always
the oldest. When that slot still holds a valid ghost, the ghost is dropped, a
cluster may leave split, and ``count_split`` is pulsed.

A full table is a limit of the design. Tracks that cross a four-column or
eight-row record boundary in the same column each need a second entry, so
more than ``OPEN_ENTRIES`` open clusters, or eight-row windows, in two
neighbouring columns force closes, and more than four pending forced closes
can split a cluster.

Boundary runs
=============

Hits of local column 0 (left side, to the right side of queue ``k - 1``) and
column 63 (right side, to the left side of queue ``k``) are cut into runs in
row order. A run is a vertical sequence of adjacent hits of one record and
carries that record's anchor (local column, row). A run ends at a gap and
where the record changes. A record spans at most eight rows, so no run is
longer.

Each side sends exactly one frame marker per frame, after its runs of that
frame. The left side sends its marker when the first hit of a column after 0
leaves the loop, or at frame end if there is none. The right side sends its
marker at frame end. Markers are sent for empty and masked frames. Builder 0
has no left side and builder 7 no right side, and their outputs are tied low.

Each side keeps the run being cut and a queue of three words. The loop
reserves room before a hit moves on: one word for a hit in the boundary
column, two for the first hit past column 0 and for a frame end (the last
run and the marker). The word that the queue takes in the same cycle counts
as gone. A hit's word is reserved before the post stage knows whether the
hit starts a new run, so with two words a run of boundary hits, or a flush
right after a hit in column 0, would wait a cycle; with three, a boundary
column keeps one hit per cycle while the boundary queue takes a word in
every cycle. The queue's ``run_ready`` joins the loop's stall logic beside
the registered inputs. Counting the post stage's actual push instead would
put the run's row and anchor compare in front of the loop. ``run_data`` holds still while ``run_valid`` is high and
``run_ready`` low.

Frame end
=========

A frame end in the loop first waits for room on both sides, then closes every
entry, expires every ghost and flushes both sides' runs and markers. It then
stays in the loop until every entry has drained, no link is in the post stage
or the link buffer, and the output register is free. The frame-done token
then enters the output register and the frame end leaves. The table gives
the cycles in which a frame end stalls the next frame's transfers, measured
by ``tests/unit/run_frame_end.sh`` with single-hit entries, both run queues
ready and ``record_ready`` as the packer gives it to a builder that it alone
serves, so that one record leaves every four cycles.

.. list-table:: Frame end cost
   :header-rows: 1

   * - Entries open
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Cycles held
     - 1
     - 5
     - 9
     - 13
     - 17
     - 21
     - 25
     - 29
     - 33

Record output
=============

The packer sits in the middle of the stitch channel, up to about 2,300 um
from a builder, so ``record_valid``, ``record_data`` and
``record_frame_done`` come straight from one output register with no logic
behind it, and ``record_ready``, a one-cycle pulse from a packer register,
is registered in the builder (``taken``) before it is used. The output
register is loaded when it is empty or in the cycle in which ``taken`` is
high: first with the oldest link record of the link buffer, else with a
drained pattern, else with the frame-done token. The token waits until the
frame's entries have drained and the link buffer and the post stage are
empty, so it never passes a record of its frame, and no record of the next
frame can be sent before it. A record stays in the register, unchanged,
until ``taken`` is high, which is the cycle after ``record_ready``.
``record_valid`` does not depend on ``record_ready``. One record every four
cycles can leave: offered in cycle 0, in the packer's input register in
cycle 1, taken there, ``record_ready`` in cycle 2, ``taken`` in cycle 3, and
the next record in the output register in cycle 4.

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - Pattern record
     - Kind 00, see the specification, Records
   * - Link record
     - Kind 01, first anchor the hit's record, second the linked record
   * - Frame-done token
     - ``record_frame_done`` high with ``record_valid``; ``record_data[61:58]``
       holds the frame's tag and the other bits are 0

Every frame accepted while running gets one token, empty and masked frames
included. A frame accepted before a start is still finished and sent with its
own tag.

Stalls
======

The port stalls when the skid buffer is full, which happens while the hit in
the loop cannot move on.

.. list-table::
   :header-rows: 1

   * - Cause
     - The hit waits
   * - No free entry for a hit that needs one
     - Until an entry drains; a forced close takes at least three cycles
   * - Link record pending in the post stage or link buffer
     - Until the link buffer is empty
   * - No room on a run side
     - Until the boundary queue takes a word
   * - Frame end
     - Until the frame's records and token are out
   * - Frame lead limit
     - At the frame boundary, until ``retired_frames`` advances

Events
======

Each event is a one-cycle pulse, one cycle after the event.

.. list-table::
   :header-rows: 1

   * - Output
     - Event
   * - ``count_hit``
     - A hit accepted while running and not masked
   * - ``count_cluster``
     - A pattern record taken by the packer, one cycle after ``taken``
   * - ``count_stall``
     - ``in_valid`` high and ``in_ready`` low
   * - ``count_discard``
     - A hit discarded while stopped or in a masked frame
   * - ``count_split``
     - A valid ghost dropped at a forced close

Interfaces
==========

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``in_row``, ``in_column``, ``in_frame_end``, ``in_valid``, ``in_ready``
     - in, in, in, in, out
     - 9, 6, 1, 1, 1
     - Region port; ``in_ready`` is registered and low in reset
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1
     - Record handshake to the packer: valid from the output register, ready
       a one-cycle pulse that the builder registers
   * - ``record_data``
     - out
     - 64
     - Pattern or link record, from the output register
   * - ``record_frame_done``
     - out
     - 1
     - With ``record_valid``: a frame-done token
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
     - From frame control: one-cycle pulse at the start strobe
   * - ``frame_tag_base``, ``region_mask``
     - in
     - 4, 1
     - Control values, sampled as described above
   * - ``retired_frames``
     - in
     - 4
     - ``R mod 16`` from the packer, counted from the core reset, registered
       in the builder
   * - ``port_idle``
     - out
     - 1
     - The port is idle
   * - ``count_hit``, ``count_cluster``, ``count_stall``, ``count_discard``, ``count_split``
     - out
     - 1 each
     - Event pulses

Table size
==========

The requirements accept 6 to 12 entries and plan 8. After the RTL freeze a
review set the parameter to 6, the value nearest the planned size of 36,000
cells, since the table below gives 6,430 cells per builder at 6 against
7,543 at 8. The rule was to keep 6 unless the sustained workload fell under
250 clusters per 1,000 core cycles or a test showed the table as the limit,
and then to take the smallest value that meets both. The whole bench was run
at 6, 7 and 8 on the RTL with the register stages of :doc:`output`; the
``table`` run opens 1 to 16 clusters at once in one column of region 3
(single hits with a last run of five hits that backs up to the port) and 1
to 16 two-column clusters, and counts the stall cycles of the hits from
column 20 on.

.. list-table:: Bench at each table size
   :header-rows: 1

   * - ``OPEN_ENTRIES``
     - ``workload``
     - ``table``: the port stalls from, two-column clusters split from
     - ``dense``
     - ``slow``
   * - 6
     - 283.7
     - 7 open, 10 open
     - Fails: 2 splits counted with twelve clusters open in one column
     - Fails: the cluster at 190,400 (a boundary pair beside region 2's six
       tracks per column, 13 clusters open in columns 62 and 63) leaves in
       two pieces
   * - 7
     - 285.6
     - 8 open, 11 open
     - Fails: 1 split counted with twelve clusters open in one column
     - Passes
   * - 8
     - 285.6
     - 9 open, 12 open
     - Passes
     - Passes

At 6 the table cuts a cluster of the ``slow`` case, and at 7 the ``dense``
case's twelve clusters in one column no longer fit the entries and the four
ghosts. The throughput is met at every size, so the table is the limit, and
8 is the smallest size at which every run passes. It stays at 8. With 8
entries the whole block synthesizes to 80,309 cells (the sign-off command's
count; 80,317 with the eight SRAMs). Six entries would save about 8,900 of
them (8 x 1,113 from the table below), so the block stays about twice the
requirements' 36,000 at any legal size.

Timing of the loop
==================

The loop path starts at the views and the bypass registers, forms the join of
each entry, the choice of entry and ``any_join``, and from them the decision
that the hit moves on. That decision loads the head, the loop registers and
the views for the next hit (about 190 flip-flops at ``OPEN_ENTRIES`` = 12) and
enables the write of the chosen entry (about 70 flip-flops). Every other stall
term comes from registers, and the choice between opening and joining inside
an entry comes from the entry's own state. The head stage's compare path (row
block equality, window, neighbour bits, join) is the second longest.

The figures below are for region 3, synthesized alone with Yosys (slang
reader, ``synth -flatten``, ``dfflibmap`` and ABC with the flow's speed script
to sky130_fd_sc_hd ss_100C_1v60) and timed with OpenSTA at 12.0 ns, 0.36 ns
setup uncertainty and 5% derate. The synthesized netlist is timed without
wires. It is then placed at 45% utilization and timed with estimated wires,
first after the flow's slew and fanout repair alone, whose buffer chains make
this figure vary by about a nanosecond between runs, and then after timing
repair to a 2.0 ns margin, which adds 0.3% of area.

.. list-table:: Size and worst register-to-register slack (ns)
   :header-rows: 1

   * - ``OPEN_ENTRIES``
     - Cells
     - Flip-flops
     - Synthesized
     - Placed, fanout repair
     - Placed, timing repair
   * - 6
     - 6,430
     - 1,174
     - +1.88
     - +0.11
     - +1.89
   * - 8
     - 7,543
     - 1,334
     - +1.75
     - +0.73
     - +1.88
   * - 12
     - 10,172
     - 1,654
     - +2.97
     - -0.39
     - +1.97

The cell counts include the buffers that the speed script inserts; ABC's
default mapping gives 5,757, 6,711 and 8,870 cells. The flow adds about 0.2 ns
of scan multiplexer to every register path.
