=================================
Boundary queues and stitch engine
=================================

Clusters that cross a region boundary are joined by the stitch engine. Each
of the seven internal boundaries has a queue (``hcl_queue``) that holds the
runs of both boundary columns, and the engine (``hcl_stitch``) walks the two
sides of every boundary frame by frame and emits a link record for the pairs
of runs that touch.

Queue entries
=============

Queue ``k`` sits between regions ``k`` and ``k+1``. Its 256x32 SRAM
(``u_sram``) holds two circular buffers of 128 entries: the left side
(region ``k``, local column 63, addresses 0 to 127) and the right side
(region ``k+1``, local column 0, addresses 128 to 255). An entry is a run or
a frame marker.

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
the frame, and the runs of a side arrive in increasing row order. Two runs of
one column may lie on adjacent rows when they belong to different records.

Writes
======

Each side has a four-entry write buffer. Port 0 of the SRAM takes one write
a cycle from the two buffers through a round-robin arbiter, which after
serving one side gives priority to the other. A buffer drains only while its
side has a free slot.

``left_run_ready`` and ``right_run_ready`` are decoded from registers. A side
stalls its builder while its buffer holds four entries or its 128 SRAM slots
are all taken. A slot stays taken until the walk has passed its entry, so it
counts the entry in the head register too. A frame with more than 127 runs in
one boundary column therefore stalls its region until the walk consumes part
of the side, even while the output buffer has room. This is a limit of the
fixed queue size.

A transfer accepted at a rising edge is written into the SRAM at the next
edge at the earliest, and its entry reaches an empty side's head register at
the third rising edge after the transfer.

Walk
====

For one boundary and frame the engine merge-walks the two sorted sides. Runs
``[a1, b1]`` (left) and ``[a2, b2]`` (right) touch when ``a2 <= b1 + 1`` and
``a1 <= b2 + 1``. Each touching pair at the heads gives a link record. The
walk then advances the side whose run ends first, and both sides when they
end on the same row. A passed run can touch no later run of the other side,
so its slot is freed at once.

After two runs that end on the same row, the next run of either side may
touch the passed run of the other side diagonally. The walk leaves that pair
out. The two runs of the side that moved on lie on adjacent rows of one
column, so their builder has already joined their records, and the pair that
ended together is linked. The cluster is therefore whole without the left-out
link.

When one side's head is its frame marker, the other side's runs of that
frame are passed without a link. When both heads are markers, both are
consumed and the boundary has finished the frame. A boundary that has
finished the engine's current frame does not walk on until all seven have
finished it, because a link record of the next frame must not reach the
packer before the current frame's frame-done token. Frames are therefore
walked in step across the boundaries, which costs no throughput, because the
packer also holds every record of the next frame until the current frame's
end-of-frame record is written.

Each queue keeps its own walk state: both read pointers and the head entry
of each side. Every boundary whose two heads are valid steps in the same
cycle, independently of the others, so a slow region delays only its own two
boundaries and never a boundary whose walk can move.

Read pipeline
=============

The walk runs as a two-cycle loop between the head registers and port 1 of
each SRAM.

1. The head registers of a queue hold its two head entries, with
   ``head_left_valid`` and ``head_right_valid``. The engine compares them and
   asserts ``pop_left`` or ``pop_right``.
2. In the same cycle the queue drives the SRAM read address: a popped side
   reads its next slot, and a side without a head and without a read in
   flight reads the slot of its read pointer. The SRAM registers the address
   at the rising edge.
3. ``dout1`` is valid after the falling edge and is captured at the next
   rising edge into the head register of the side that was read.

The read address and enable are therefore decoded in the compare cycle and
registered by the macro itself, and no combinational path runs from an SRAM
output to an SRAM address. The head registers are enable flip-flops
(sky130_fd_sc_hd__edfxtp) whose D pins take ``dout1`` directly. Both sides
load from the same ``dout1`` bit, so each ``dout1`` pin drives two D pins. These
registers must be placed along the macro's ``dout1`` edge, because ``dout1``
may drive only 27.6 fF.

Port 1 serves one side a cycle and the left side goes first. A boundary
therefore steps at most every second cycle, and a step that pops both sides
takes three cycles before the next one, because the right side reads one
cycle later.

A side reads only slots below its registered write pointer. A slot whose
write is issued in a cycle is read at the earliest in the next cycle, so the
two ports never meet on one address in one cycle, and the read sees the
written entry.

Link records and the frame-done token
=====================================

A step that gives a link loads the boundary's own link register, and may
take place only while that register is free. The seven link registers are
emptied one a cycle in round-robin order into a two-entry record queue,
which drives ``record_valid``, ``record_data`` and ``record_frame_done``
toward the packer from its head register. The packer's ``source_ready`` is
registered in the stitch engine, and the head leaves the queue in the cycle
in which that register is high (see :doc:`output`). A stalled packer fills
the record queue and then the link registers, and stops only those walks
that have a link to give.

The link record of a pair at boundary ``k`` names the left run's record
(``first_column = 64k + anchor column``, ``first_row`` its anchor row) and the
right run's record (``second_column = 64(k+1) + anchor column``,
``second_row``), with the tag of the left run (see the specification, Link
record).

The frame-done token is written into the record queue when all seven
boundaries have finished the frame and every link register is empty, so it
follows the frame's last link record. The finished flags then clear and the
next frame is walked. Its ``record_data`` carries no information.

From the step that gives a link, the record is in the record queue, with
``record_valid`` high, two rising edges later when the queue has room and no
other link register is served first.

Interfaces
==========

.. list-table:: ``hcl_queue``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``left_run_valid``, ``left_run_ready``, ``left_run_data``
     - in, out, in
     - 1, 1, 32
     - Entries of region ``k``'s column 63
   * - ``right_run_valid``, ``right_run_ready``, ``right_run_data``
     - in, out, in
     - 1, 1, 32
     - Entries of region ``k+1``'s column 0
   * - ``head_left_valid``, ``head_left``
     - out
     - 1, 32
     - Registered head entry of the left side
   * - ``head_right_valid``, ``head_right``
     - out
     - 1, 32
     - Registered head entry of the right side
   * - ``pop_left``, ``pop_right``
     - in
     - 1 each
     - The head is consumed at this edge and the next entry is read; only
       while the head is valid

.. list-table:: ``hcl_stitch``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``head_left_valid``, ``head_left``, ``head_right_valid``, ``head_right``
     - in
     - 7, 7 x 32
     - Head entries of the seven queues
   * - ``pop_left``, ``pop_right``
     - out
     - 7 each
     - Walk steps, decoded from the heads in the same cycle
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1
     - Record handshake to the packer
   * - ``record_data``
     - out
     - 64
     - Link record
   * - ``record_frame_done``
     - out
     - 1
     - With ``record_valid``: the frame-done token, ``record_data`` ignored

The queues and the engine are cleared by the core reset. A reset in
mid-frame drops every queued entry, and the block restarts at a strobe (see
the specification, Start and stop).

Protocol models
===============

The protocol was model-checked in Murphi with Rumur before the RTL was
written. ``make model`` generates and compiles both verifiers into
``build/boundary/model`` and fails when Rumur or the C compiler is missing or
a model reports an error. The models check ownership (no slot written over
before the walk has passed it, no slot read before it was written), data
(the link records of every frame equal the walk above on the runs that the
builders wrote, no record joins runs of two frames, and every touching pair
that the walk leaves out is joined as described under Walk), order (entries
of a side, links and frame-done tokens in frame order, no link after its
frame's token) and deadlock. A message that a state does not expect, such as
a pop without a head, a capture over a valid head or a marker of another
frame, is an error.

``model/murphi/boundary_protocol.m`` covers the messages: three builders
writing two queues through their buffers and arbiters, the walk of both
boundaries while they are written, their link registers, the frame-done
token and the packer, which takes the records of the oldest frame and
retires it when the token is in and every builder has ended it. A builder
starts frame ``n`` only while ``n < R + LEAD``.

``model/murphi/boundary_pipeline.m`` covers the loop cycle by cycle: one
queue with its write buffers, write arbiter, pointers with their wrap bit,
both SRAM ports with their input registers, the head registers, the single
read port, the compare, the link registers, their round-robin drain, the
two-entry record queue and a packer that may stall in any cycle.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Protocol model
     - Pipeline model
   * - Boundaries
     - 7
     - 2, the second without row data
     - 1, and an abstract second one
   * - Slots per side
     - 128
     - 2
     - 2
   * - Write buffer per side
     - 4
     - 1
     - 2
   * - Rows per column
     - 512
     - 2
     - 2
   * - Run length
     - 1 to 8
     - 1
     - 1
   * - Frames in flight (``LEAD``)
     - 8
     - 2
     - 2
   * - Record queue
     - 2
     - left out
     - 2

Both models leave out the core reset and the builders' pattern records.
Frame numbers are kept relative to the oldest frame that is not retired, so
the 4-bit tag is not modelled. The second boundary of each model may take
any of the walk's steps, and in the pipeline model it gives at most one link
a frame. A slot that the walk has passed holds no value in the models,
because any read of it is already an error. Rumur's liveness check did not
finish within ten minutes on an earlier, larger version of the protocol
model, so deadlock is found by its deadlock detection instead. Every rule other than retiring a frame uses up
entries, rows or frames, so a state from which no frame can finish has no
enabled rule at all.

.. list-table:: Model results (two threads, no error found)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``boundary_protocol``
     - 12,354,171
     - 73,841,151
     - 169 s
   * - ``boundary_pipeline``
     - 5,181,472
     - 37,471,104
     - 231 s

Decisions
---------

The models settled the following points, which the sections above state.

- A slot is freed when its entry is popped, not when it is read into the
  head register, so the side count includes the head.
- Boundaries walk in step. With a count of finished frames for each
  boundary instead, the protocol model gave a link record of frame 1 ahead of
  the frame-done token of frame 0 (boundary 0 finished an empty frame 0 and
  linked two runs of frame 1 while boundary 1 waited for its builder).
- The engine never waits at a boundary. In a version in which the engine
  stayed at a boundary until its walk moved, the protocol model deadlocked:
  the engine waited at boundary 1 for builder 1's column 63, while builder 1
  was stalled on the full right side of queue 0, whose walk could move but was
  not served.
- The walk keeps the tie rule. A check that every touching pair has its own
  link failed on left runs at rows 0 and 1 (two records) against a right run
  at row 0, where the walk links the tie and passes the second left run. The
  models check instead that every left-out pair is joined through a vertical
  neighbour.
- A side without a head reads only below its registered write pointer. With
  a bypass that read the slot being written in the same cycle, the pipeline
  model read and wrote one address in one cycle within three cycles.
- Each boundary has its own link register, so that the compare and the next
  read address need no arbitration between boundaries, and the frame-done
  token waits for the link registers to be empty.

Unit testbench
==============

``tests/unit/run_boundary.sh`` builds ``tests/unit/hcl_boundary_tb.sv`` with
Verilator and runs it with seven queues and the engine. The builders write
like the regions do, column 0 before column 63 in every frame and no frame
beyond the frame lead limit, and the testbench checks every link record against
the walk of the written runs, in walk order for each boundary and in frame
order with the frame-done tokens. In every cycle it checks that no SRAM is
read and written at one address and that no side is popped without a head.

.. list-table:: Unit testbench runs
   :header-rows: 1

   * - Run
     - Case
   * - ``random`` (3 seeds)
     - 12 frames of random columns with adjacent runs, idle cycles, waits
       before column 63 and a packer ready 70% of cycles
   * - ``dense``
     - 12 frames of up to 40 runs a column over 512 rows, builders always
       valid
   * - ``packer_stall``
     - A packer ready in 5% of cycles, so link registers stay full while
       boundaries finish the frame
   * - ``full_side``
     - 200 runs in region 4's column 0 while region 3 holds its column 63
       for 3,000 cycles; the side stalls its builder and the other boundaries
       finish the frame meanwhile
   * - ``slow_region``
     - Region 3 holds its column 63 for 3,000 cycles; every other boundary
       sends all its frame 0 links before region 3 resumes
   * - ``run_ahead``
     - Boundary 0 finishes frame 0 at once and has links in frames 1 and 2
       while boundary 6 waits 500 cycles for frame 0
   * - ``tie``
     - Left runs at rows 0 to 7 and 8 against a right run at rows 0 to 7 give
       exactly one link
   * - ``first_entry``
     - A run written to an empty side reaches the head register at the third
       rising edge after its transfer, with no read of the slot being written

Size and timing
===============

Both units were synthesized with Yosys to sky130_fd_sc_hd at ss_100C_1v60
and sized by OpenROAD's ``repair_design``, and timed with OpenSTA at 12.0 ns
with 0.36 ns setup uncertainty and 5% derates. The loop was timed on seven
queues and the engine synthesized together. No wire parasitics were included,
and the SRAM has only a typical view (derated by 10%), so every figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Worst setup slack
     - Worst path
   * - ``hcl_queue``
     - 822 and the SRAM
     - 371
     - 4.73 ns
     - ``dout1`` (6.38 ns) to the head registers
   * - ``hcl_stitch``
     - 1,787
     - 343
     - 4.02 ns
     - Link register drain into the record queue
   * - Seven queues and the engine
     - 6,968 and 7 SRAMs
     - 2,912
     - 3.14 ns
     - Head registers, compare, pop and read address to ``addr1``

Synthesized together, the four tag flip-flops of every right head register
are removed, because the engine takes the tag from the left run. The loop's
margin has to cover the wires from the head registers to the
engine and back to each SRAM, which cross up to about 1.3 mm of the stitch
channel.
