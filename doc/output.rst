==============================
Packer, output FIFO and framer
==============================

Records leave the block through one asynchronous FIFO. The packer
(``u_packer``, clk_core) merges the records of the eight builders and the
stitch engine, writes the end-of-frame records and fills the output buffer
(``u_output_buffer``, a 512x32 SRAM). The framer (``u_framer``, clk_link)
reads the buffer and sends the records in link frames. The FIFO's unit is the
record, so neither side ever sees half a record, and its pointers survive a
reset of one side alone.

Packer
======

Sources 0 to 7 are the builders and source 8 is the stitch engine. Each
source offers a record or a frame-done token with ``source_valid``,
``source_data`` and ``source_frame_done``, all from one register of the
source. The packer copies every source's offer into an input register of its
own in every cycle and decides only on these copies. It takes an item in the
cycle in which it decides, and raises ``source_ready``, from a register,
for exactly one cycle in the next cycle. The source registers
``source_ready`` and holds its offer unchanged until the end of the cycle in
which that register is high, the cycle after ``source_ready``; it loads its
next offer at the end of that cycle. The input register therefore shows the
taken item for three more cycles, and the packer ignores that source while
``source_ready`` or either of the two registers behind it is high. A source
can send one item every four cycles.

Arbitration and write pipeline
------------------------------

Arbitration is round robin. The source after the one last granted has the
highest priority, and a pending end-of-frame record goes ahead of every
source. A decision is made in every cycle except the one in which a record's
first word is written, so a record is taken at most every second cycle,
while a token, which writes nothing, may be followed by a decision in the
next cycle. A record takes two cycles of the write port, which therefore
stays busy when records are offered continuously: the packer writes up to
500 records per 1,000 core cycles.

.. list-table:: Write pipeline of one record
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ``source_valid`` and the record leave the source's output register
   * - 1
     - The record is in the packer's input register, wins arbitration and is
       taken into the write register (bits 63 to 32) and ``low_word``
   * - 2
     - Bits 63 to 32 are written at address ``{write_pointer[7:0], 0}``;
       ``source_ready`` is high
   * - 3
     - Bits 31 to 0 are written at ``{write_pointer[7:0], 1}``, and the write
       pointer and its Gray code advance at the end of the cycle

A record that is offered while no other source requests, whose source has no
token outstanding and for which the FIFO has room, therefore has its second
word written at the end of its fourth cycle, as before the register stages.
The assertion ``record_latency`` in the packer checks this from the input
register: a record that requests alone in cycle 1 has its second word
written at the end of cycle 3.

Latency budget
--------------

The specification allows 7 core cycles from the cycle in which a cluster's
record closes in a builder to the write of its second buffer word, when no
other record competes for the builder's output or the packer. The register
stages across the die use the cycles below.

.. list-table:: From the close to the write, no record competing
   :header-rows: 1

   * - Cycle
     - Where
     - Action
   * - c
     - Builder loop
     - The entry closes; the drain pick is registered
   * - c + 1
     - Builder
     - The entry drains into the output register
   * - c + 2
     - Builder output register, then the wire
     - ``record_valid`` and the record cross the die (source stage)
   * - c + 3
     - Packer input register
     - Sink stage; arbitration, record into the write register
   * - c + 4
     - Packer, output buffer
     - Bits 63 to 32 written
   * - c + 5
     - Packer, output buffer
     - Bits 31 to 0 written, write pointer advances at the end

That is 6 cycles. The builder asserts at most 3 cycles from the close to
``record_valid`` (``a_close_latency``), one more than the 2 above, and the
packer asserts the 4 cycles from ``record_valid`` to the write
(``record_latency``), so the two assertions together bound the latency by 7.
Both hold in every bench run with Verilator's assertions on.

Paths across the die
--------------------

Once every builder stays in its own column (region ``k`` from x = 10 +
478.6 k over 478.6 um, in the band from y 1,050 to 1,542), a builder lies
about 430 to 1,000 um above the packer (x 1,900 to 2,300, y 540 to 620) and
0 (regions 3 and 4) to about 1,850 um (region 0) beside it, so the paths of
regions 0, 1, 2, 6 and 7 run about 1,300 to 2,850 um. Every single-cycle path
between a unit under one region and the centre logic is listed below.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
     - Stages
   * - Builder record, valid and token to the packer
     - Up to about 2,850 um
     - The builder's output register (source) and the packer's input
       register (sink), with no logic between them; for every builder and
       the stitch engine alike, so arbitration and latency are the same for
       every source
   * - ``source_ready`` to a builder or the stitch engine
     - The same
     - The packer's grant register (source) and ``taken`` in the builder or
       the stitch engine (sink)
   * - ``retired_frames`` to the builders
     - The same
     - The packer's register (source) and ``R'`` in the builder (sink); a
       late ``R`` only holds a port longer
   * - ``FRAME_TAG``, ``REGION_MASK`` and ``ENABLE`` of the core control
       (APB column, x below 175) to the builders and frame control
     - Up to about 3,700 um
     - The core control's registers (source) and a register in each builder
       and in frame control (sink), one cycle later for all three
   * - Builder events to the core counters
     - Up to the die's width
     - The builder's event registers (source) and the event register of
       each counter (sink), already in the frozen RTL
   * - ``port_idle`` to frame control, ``running`` and ``start`` to the
       builders
     - About 1,700 um from regions 0 and 7 to a frame control at the top
       centre under ``frame_strobe``
     - Registers at both ends with up to three gates after the wire;
       no stage can be added, because ``running`` and ``start`` must act in
       the cycle after the strobe, the earliest cycle of a frame's first
       transfer, and a late ``port_idle`` could start the block while a
       port has just begun a frame
   * - Queue heads to the stitch engine's walk and back to the queue's read
       address
     - Local to each boundary
     - The walk of boundary ``k`` reads only queue ``k``'s heads; it stays
       single-cycle
   * - Stitch engine's link registers, ``link_full`` and ``finished`` to its
       shared drain, token and record queue
     - At most about 1,440 um (boundaries 0 and 6 to the channel's centre)
     - Under 1,500 um, flip-flop to flip-flop through the drain multiplexer;
       no stage added, since the queue protocol's pipeline model covers
       this loop as it is

A record is granted only when the FIFO has room for it. The room flag is
registered and counts the records that are granted or half written, so it
is never optimistic. The packer sees the read pointer through two
synchronizer stages and a Gray-to-binary register, so it frees a slot about
three core cycles after the framer has sent the slot's record. While the
FIFO is full, records wait with ``source_valid`` high and tokens are still
taken.

Frame-done tokens and end-of-frame records
------------------------------------------

A token takes no buffer space. With ``source_frame_done`` set,
``source_data[61:58]`` must hold the tag of the frame that ends, and the
other bits are ignored. A source that presents the token as an end-of-frame
record (kind 10) meets this.

For each source the packer counts the tokens that it has taken and not yet
retired. A token of a source with ``p`` such tokens belongs to frame
``R + p``, where ``R`` is the oldest frame not retired, and its tag is stored
in entry ``(R + p) mod 8`` of an eight-entry tag table. The lead limit keeps
every frame that a source can still send within ``R`` to ``R + 7``, so ``p``
never exceeds 8 and the table never aliases (assertion
``token_within_lead``). The tag therefore comes from the tokens alone, and
is right for empty frames and after a change of ``FRAME_TAG`` at a restart.

A record from a source with a token outstanding belongs to a later frame and
waits. When every source has a token outstanding, frame ``R`` is complete and
the packer writes its end-of-frame record (``{2'b10, tag, 58'b0}``) through
the same pipeline. At the end of the cycle in which its second word is
written, every count drops by one and ``retired_frames`` (``R`` mod 16)
increments. The waiting records then follow. The buffer order is therefore
every record of frame ``f``, then the end-of-frame record of ``f``, then the
records of ``f + 1``.

``R`` counts the frames retired since the last core reset. It is not
reloaded at a start, so a builder's frame count for the lead limit must run
the same way.

Source rules
------------

- One token per frame from every source, after the frame's last record, for
  empty and masked frames too.
- No record of a frame before the token of the previous frame.
- ``source_valid``, ``source_data`` and ``source_frame_done`` come from
  registers and stay stable until the end of the cycle after
  ``source_ready``, in which the source's own register of ``source_ready``
  is high. The packer raises ``source_ready`` only for a source whose offer
  it took from its input register, which is still valid then (assertion
  ``ready_needs_valid``).
- At most eight tokens outstanding, which the lead limit guarantees.

.. list-table:: Packer ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``link_in_reset``
     - in
     - 1
     - The link domain is in reset (``~rst_n`` of clk_link), synchronized
       inside
   * - ``source_valid``, ``source_ready``
     - in, out
     - 9
     - Handshake of each source; both from registers, and registered again
       at the other end
   * - ``source_data``
     - in
     - 9 x 64
     - Record, or with a token the frame's tag in bits 61 to 58
   * - ``source_frame_done``
     - in
     - 9
     - The offered item is a frame-done token
   * - ``retired_frames``
     - out
     - 4
     - ``R`` mod 16
   * - ``buffer_write_enable``, ``buffer_write_address``, ``buffer_write_data``
     - out
     - 1, 9, 32
     - Port 0 of the output buffer
   * - ``write_pointer_gray``
     - out
     - 9
     - Write pointer in Gray code, from a register
   * - ``read_pointer_gray``
     - in
     - 9
     - Framer's read pointer, synchronized inside

Output FIFO
===========

The buffer holds 256 records. Record ``r`` lies at addresses
``{r[7:0], 0}`` and ``{r[7:0], 1}``. Each side keeps a 9-bit binary pointer
that counts records and a Gray copy in its own register, which crosses to
the other side through ``hcl_sync`` (two flip-flops) and is decoded there in
one more register. The write pointer advances when a record's second word is
written, and the read pointer when the record's last link word has been on
the link for a full cycle.

The writer writes only record ``w`` with ``w - r' < 256``, where ``r'`` is
its delayed copy of the read pointer, and the reader reads only records
below its delayed copy of ``w``. A record is therefore never read before
both of its words are written, never overwritten before it is sent, and the
two ports never address one record at the same time. The SRAM writes at the
falling edge of the write clock, well before the new write pointer is seen
on the read side.

The FIFO size follows from the link. A full frame of 64 records is 259 words
and 1,000 core cycles are 1,200 link cycles, so the link carries at most
296.5 records per 1,000 core cycles against the packer's 500. The buffer
absorbs the difference for about 1,250 core cycles of continuous records.

Pointers across resets
======================

The pointers, their Gray registers and the synchronizers of the far pointer
have no reset. A pointer is cleared only while both domains are in reset: the
write pointer in a core cycle in which ``rst_n`` is low and the synchronized
``link_in_reset`` is high, and the read pointer likewise on clk_link with
``core_in_reset``. The synchronizers then flush to 0 within two cycles,
because the far pointer is held at 0. With the minimum joint reset of 16
cycles of each clock, each clear condition holds for at least 12 cycles. A
reset of one side alone never changes a pointer, so the other side never
sees one move in a way that it did not expect, and a joint reset empties the
FIFO.

Everything else in the packer and the framer is reset by its own ``rst_n``,
which is asserted and released synchronously, so no register that feeds the
buffer or a pointer changes between clock edges.

Core reset alone
----------------

The packer's pipeline is cleared and the tag table and counts restart. Every
record whose second word has been written stays in the buffer and is sent.
Counted from the cycle in which a record is offered, as in the write
pipeline above:

.. list-table::
   :header-rows: 1

   * - Reset takes effect at the end of cycle
     - Record
   * - 0 or earlier
     - Not taken; its source is reset too
   * - 1 or 2
     - Taken and discarded (at most one record per reset)
   * - 3 or later
     - In the buffer

A record taken at the end of cycle 1 has its ``source_ready`` in cycle 2, so
after a reset at the end of cycle 1 its source never sees it taken; the
source is reset by the same reset. A frame whose end-of-frame record was not
written before the reset has none.

Link reset alone
----------------

The framer drops its open frame, so the link shows a header and some words
without a trailer, and the next frame starts with sequence number 0. The
fetch restarts at the read pointer. A record whose last word had not been on
the link for a full cycle is sent again, in full, as the first record of the
next frame. The records of the dropped frame that were sent in full are lost.
A receiver must discard an open frame when the link is reset.

Framer
======

Fetch
-----

A fetch address of 10 bits (record and word) runs ahead of the read pointer.
A word is fetched when its record is below the synchronized write pointer and
the four-word queue has room for it, counting the words in flight.

.. list-table:: Fetch pipeline of one word
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - The word is chosen for fetch
   * - 1
     - ``buffer_read_enable`` and ``buffer_read_address`` are high and
       valid, and the SRAM samples them at the end of the cycle
   * - 2
     - ``buffer_read_data`` settles after the falling edge and is captured at
       the end of the cycle in a register with no logic in front of it
   * - 3
     - The word enters the queue

The queue holds two records, more than the fetch latency, so the framer
sends without idle words while the FIFO holds records.

Link frames
-----------

A frame opens when the queue holds a word and no frame is open. The header
goes out first, then each record as four words (bits 63 to 48 first). The
frame closes with the trailer and the CRC word in the next two cycles:

- after its 64th record, with no idle cycle in between, or
- after 32 link cycles with ``link_valid`` low that follow the last record
  word, during which the FIFO held no unsent record.

The next frame's header may follow the CRC word directly, so a full FIFO
gives 259 words for every 64 records with no idle cycle. The CRC register
follows the ``link_data`` register one word behind, so the CRC word is
computed in the cycle after the trailer from the register and the trailer.
``link_data`` holds its last word while ``link_valid`` is low.

.. list-table:: Framer events, one cycle each, with the word on the link
   :header-rows: 1

   * - Event
     - Cycle
   * - ``count_frame``
     - CRC word
   * - ``count_record``
     - Last word of a record, end-of-frame records included
   * - ``count_join``
     - Last word of a link record (kind 01)

.. list-table:: Framer ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_in_reset``
     - in
     - 1
     - The core domain is in reset (``~rst_n`` of clk_core), synchronized
       inside
   * - ``buffer_read_enable``, ``buffer_read_address``
     - out
     - 1, 9
     - Port 1 of the output buffer, from registers
   * - ``buffer_read_data``
     - in
     - 32
     - Port 1 read data
   * - ``read_pointer_gray``
     - out
     - 9
     - Read pointer in Gray code, from a register
   * - ``write_pointer_gray``
     - in
     - 9
     - Packer's write pointer, synchronized inside
   * - ``link_data``, ``link_valid``
     - out
     - 16, 1
     - Link word, from registers, low in reset
   * - ``count_frame``, ``count_record``, ``count_join``
     - out
     - 1
     - Events for the link counters

Unit checks
===========

``tests/unit/run_output.sh`` lints both units, runs the unit testbench
``tests/unit/hcl_output_tb.sv`` on Verilator from random start states, and
synthesizes both units. The testbench drives nine sources that keep the lead
limit, watches the write port and the write pointer to know which records are
in the buffer, parses every link frame word by word with its own byte-wise
CRC, and checks that every record written arrives exactly once and in order,
apart from the losses that the resets above allow. Its runs cover random
traffic, frames closed by count and by idle time, sources eight frames
apart, a full FIFO, each reset alone in every cycle of a record write, a
pointer crossing and a record on the link, and joint resets of the minimum
length. They use clk_core and clk_link periods of 12.0 and 10.0 ns and five
other pairs from 8.0 to 30.0 ns.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - Testbench runs (six clock pairs)
     - 43 of 43 pass, also after the register stages (the core reset sweep
       expects ``source_ready`` a cycle later)
   * - Records per 1,000 core cycles from a full FIFO, 12.0 and 10.0 ns
     - 296.5, no idle link cycle
   * - Broken copies of the RTL that the testbench must reject
     - 13 of 13 fail
   * - Packer at ss_100C_1v60, 12.0 ns
     - 900 cells, 204 flip-flops, reg-to-reg slack 1.2 ns as mapped and
       5.2 ns after resizing, before the input registers; with them the
       whole block's synthesis gives the packer 1,886 cells and 817
       flip-flops
   * - Framer at ss_100C_1v60, 10.0 ns
     - 788 cells, 299 flip-flops, reg-to-reg slack 2.9 ns as mapped and
       3.8 ns after resizing

Most of the mapped netlist's delay lies in high-fanout nets that the flow
buffers. The slacks have no wires and ideal clocks, so they are estimates.
The testbench does not run on Icarus, which lacks its associative arrays, so
the four-state check of these units is left to the top level. The path
from ``dout1`` into the capture register is not in them, because the SRAM is
outside the units.
