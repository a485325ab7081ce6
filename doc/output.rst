=====================================
Packer, output FIFO and framer
=====================================

Packer
======

The packer takes records from the eight builders and the stitch engine by
round robin and writes each as two 32-bit words into the 512x32 output
buffer, bits 63 to 32 at the even address. A frame-done token takes no buffer
space. When every source has sent its token for frame ``f``, the packer writes
the end-of-frame record of ``f`` before any record of a later frame, and the
frame is retired. The packer gives the retired frame count ``R`` (mod 16) to
the builders and frame control.

From a source's ``record_valid`` to the write of the record's second word
takes at most 4 core cycles when no other source is valid and the FIFO has
room.

Output FIFO
===========

The output buffer is the storage of an asynchronous FIFO whose unit is the
record: 256 records of two words. Port 0 is written on clk_core and port 1 is
read on clk_link. 9-bit pointers count records, cross as Gray code through
two-flip-flop synchronizers, and address the buffer as ``{pointer[7:0], word}``.
The write pointer advances after a record's second word is written, and the
read pointer after the record's last link word is sent, so neither side ever
sees half a record.

Pointers across resets
======================

Each pointer and the synchronizer that carries the other side's pointer into
its domain are retained across a reset of their own domain alone. They are
cleared only while both the core and the link domain are in reset: the
core-side pointer and synchronizer are cleared in a core-domain cycle in which
the core is in reset and the link reset, synchronized into clk_core, is
active, and the link side likewise. A one-sided reset therefore never changes
a pointer, and the other side never sees one in mid-change.

- After a core reset alone, the packer discards any record that it had begun
  to write. The buffer keeps every record whose write pointer advance had
  taken place.
- After a link reset alone, the framer drops its open frame and sends the
  record that it had begun, in full, in its next frame. Records whose read
  pointer advance had taken place are lost with the dropped frame.

Reset assertion is synchronized in both domains (see :doc:`clocking`), so no
register that feeds the buffer or a pointer changes between clock edges.

Framer
======

The framer reads records from port 1, two words a record, and sends them as
link frames (see the specification). It prefetches the next record while the
current one is sent, so the frames of a full FIFO leave without idle words.
