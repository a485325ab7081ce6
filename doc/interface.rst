=========
Interface
=========

Ports
=====

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives
10 fF. Delays are counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``region<k>_row`` (k = 0 to 7)
     - in
     - 9
     - clk_core
     - top
     - Row of the hit
   * - ``region<k>_column``
     - in
     - 6
     - clk_core
     - top
     - Column within the region
   * - ``region<k>_frame_end``
     - in
     - 1
     - clk_core
     - top
     - The transfer ends the frame and carries no hit
   * - ``region<k>_valid``
     - in
     - 1
     - clk_core
     - top
     - A transfer is offered
   * - ``region<k>_ready``
     - out
     - 1
     - clk_core
     - top
     - The port accepts a transfer; registered
   * - ``frame_strobe``
     - in
     - 1
     - clk_core
     - top
     - High for one cycle at the start of a frame's readout
   * - ``clk_core``
     - in
     - 1
     -
     - top
     - Core clock, 83.3 MHz
   * - ``link_data``
     - out
     - 16
     - clk_link
     - bottom
     - Link word
   * - ``link_valid``
     - out
     - 1
     - clk_link
     - bottom
     - ``link_data`` holds a word of a link frame
   * - ``clk_link``
     - in
     - 1
     -
     - bottom
     - Link clock, 100 MHz
   * - ``rst_link_n``
     - in
     - 1
     - async
     - bottom
     - Link domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - left
     - APB clock, 20 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - left
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - left
     - APB address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - left
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - left
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - left
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - left
     - APB3 response
   * - ``rst_core_n``
     - in
     - 1
     - async
     - left
     - Core domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - left
     - Scan shift clock, 20 MHz
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - left
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - left
     - Test mode: clock controllers and reset bypass active
   * - ``capture_domain``
     - in
     - 1
     - static
     - left
     - Capture domain: 0 clk_core, 1 clk_link
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - left
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - left
     - Scan chain outputs; 0 until the chains are stitched

Region port protocol
====================

A transfer takes place in a cycle in which ``region<k>_valid`` and
``region<k>_ready`` are both high at the rising edge of ``clk_core``. The strip
holds the transfer's fields stable while valid is high and ready is low.
``ready`` is driven from a register. While the core domain is in reset every
``ready`` is low. While the block is stopped, ``ready`` is high and transfers
are discarded. A transfer with ``frame_end`` set carries no hit, and its
``row`` and ``column`` are ignored.

Within a frame the strip delivers hits in increasing column order and, within
a column, in increasing row order, each pixel at most once. A region never
delivers the first transfer of a frame before that frame's ``frame_strobe``,
and never leaves ``valid`` low for more than 32 consecutive cycles while it
owes transfers of a strobed frame.

Link port
=========

``link_data`` and ``link_valid`` are driven from registers on ``clk_link``.
The link has no backpressure. ``link_valid`` is low while the link domain is
in reset.

Registers
=========

APB3, 32-bit data, byte address ``paddr[11:0]``, word aligned. Accesses take
no wait state except where stated below. An access to an address that is not
listed completes with ``pslverr`` high, reads 0 and writes nothing. A write to
a read-only register completes with ``pslverr`` high and changes nothing.
``pready`` is low while the APB domain is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x004
     - REGION_MASK
     - RW
     - 0
     - [7:0] 1 discards the region's hits
   * - 0x008
     - FRAME_TAG
     - RW
     - 0
     - [3:0] tag of the first frame after the start
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] RUNNING (the block has started and not stopped),
       [1] CONTROL_BUSY, [2] SNAPSHOT_BUSY, [15:8] SPLIT (region ``k`` has split
       a cluster since its last core reset)
   * - 0x010
     - SNAPSHOT
     - WO
     -
     - Writing any value copies every counter into its snapshot
   * - 0x100 + 0x20k
     - REGION_HITS (k = 0 to 7)
     - RO
     - 0
     - Hits accepted by region ``k`` while running and unmasked
   * - 0x104 + 0x20k
     - REGION_CLUSTERS
     - RO
     - 0
     - Pattern records written by region ``k``'s builder
   * - 0x108 + 0x20k
     - REGION_STALLS
     - RO
     - 0
     - Cycles with ``valid`` high and ``ready`` low
   * - 0x10C + 0x20k
     - REGION_DISCARDS
     - RO
     - 0
     - Transfers discarded while stopped or masked
   * - 0x110 + 0x20k
     - REGION_SPLITS
     - RO
     - 0
     - Clusters split because the ghost list was full, saturating at 0xFFFF
   * - 0x200
     - LINK_FRAMES
     - RO
     - 0
     - Link frames sent
   * - 0x204
     - LINK_RECORDS
     - RO
     - 0
     - Records sent
   * - 0x208
     - LINK_JOINS
     - RO
     - 0
     - Link records sent

Counters are 32 bits and wrap, except ``REGION_SPLITS``. The counter
registers read the snapshot taken by the last completed ``SNAPSHOT`` write,
not the live counters. The snapshot registers sit in the counters' own clock
domain and stay stable between snapshots, so the APB reads them directly. Core
counters and their snapshots are cleared by a core reset, link counters and
their snapshots by a link reset.

Control handshake
-----------------

``CTRL``, ``REGION_MASK`` and ``FRAME_TAG`` reach clk_core through a request
and acknowledge handshake that carries all three values. A write to one of
them starts a handshake. A write to any of the three, or to ``SNAPSHOT``, while
a handshake of the same kind is in progress takes wait states (``pready``
low) until that handshake has completed. Reads never wait, and read the values
last written.

The core keeps its last control values until a handshake completes. An APB
reset returns the registers to their reset values but does not send them to
the core: a handshake caught by an APB reset delivers either the old or the
new values, never the reset values. After a core reset the APB side repeats
the control handshake with the values of its registers.

Snapshot handshake
------------------

A ``SNAPSHOT`` write requests both the core and the link domain to copy their
live counters into their snapshot registers in one cycle of their own clock.
``SNAPSHOT_BUSY`` stays high until both have acknowledged. A counter read
while the snapshot is busy returns either the old or the new snapshot value of
that counter. A domain in reset acknowledges after its reset ends.
