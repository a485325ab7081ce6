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
     - Scan chain outputs; 0 until the chains are stitched. Read by the
       tester in shift only; outside shift they show the last register of
       each chain and are bounded like asynchronous outputs (10 ns from the
       register's clock pin, no hold check)

Region port protocol
====================

A transfer takes place in a cycle in which ``region<k>_valid`` and
``region<k>_ready`` are both high at the rising edge of ``clk_core``. The strip
holds the transfer's fields stable while valid is high and ready is low.
``ready`` is driven from a register. While the core domain is in reset every
``ready`` is low. Out of reset, ``ready`` is low in a cycle in which the
region's builder has no room for a transfer or the frame lead limit holds the
next frame (see :doc:`specification`), whether the block runs or not. While
the block is stopped, transfers are discarded, and ``ready`` is high except
while the builder still holds transfers of the last run or the lead limit
holds the next frame. A transfer with ``frame_end`` set carries no hit, and its
``row`` and ``column`` are ignored.

Within a frame the strip delivers hits in increasing column order and, within
a column, in increasing row order, each pixel at most once. A region
delivers the first transfer of a frame in the cycle after that frame's
``frame_strobe`` at the earliest. While it owes transfers of a strobed frame
it never leaves ``valid`` low for more than 32 consecutive cycles, counted
from the cycle after the strobe or after its last transfer.

Link port
=========

``link_data`` and ``link_valid`` are driven from registers on ``clk_link``.
The link has no backpressure. ``link_valid`` is low while the link domain is
in reset.

Registers
=========

The registers sit on an APB3 slave clocked by ``pclk``, with 32-bit data and
the byte address ``paddr[11:0]``. All 12 address bits are decoded, so an
address that is not a multiple of 4 is an unlisted address. ``pready``,
``pslverr`` and ``prdata`` are driven from registers that are loaded in the
setup phase, so an access completes in its first access cycle unless a wait
condition below holds, in which case ``pready`` stays low until it clears.

- An access to an unlisted address completes with ``pslverr`` high, reads 0
  and writes nothing.
- A write to a read-only register completes with ``pslverr`` high and changes
  nothing. A read of ``SNAPSHOT`` completes with ``pslverr`` high and reads 0.
- Write data bits outside a register's fields are ignored, and such bits read
  as 0.
- ``pready`` and ``pslverr`` are low while the APB domain is in reset. An access
  that is in progress when an APB reset begins is lost, so the master must be
  reset with the block.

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
     - [0] ENABLE: start at the next strobe at which every port is idle, or
       stop there when cleared
   * - 0x004
     - REGION_MASK
     - RW
     - 0
     - [7:0] bit ``k`` set discards region ``k``'s hits
   * - 0x008
     - FRAME_TAG
     - RW
     - 0
     - [3:0] tag of the first frame after the start
   * - 0x00C
     - STATUS
     - RO
     - current status
     - [0] RUNNING, [1] CONTROL_BUSY, [2] SNAPSHOT_BUSY, [15:8] SPLIT
   * - 0x010
     - SNAPSHOT
     - WO
     -
     - Any write copies every counter into its snapshot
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
     - [15:0] clusters split because the ghost list was full, saturating at
       0xFFFF
   * - 0x200
     - LINK_FRAMES
     - RO
     - 0
     - Link frames sent
   * - 0x204
     - LINK_RECORDS
     - RO
     - 0
     - Records sent, of every kind
   * - 0x208
     - LINK_JOINS
     - RO
     - 0
     - Link records sent

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - The block has started and not stopped (frame control's state, through
       its status register)
   * - 1
     - CONTROL_BUSY
     - A control handshake is in progress, or the core does not yet hold the
       control values because it is in reset or has just left it
   * - 2
     - SNAPSHOT_BUSY
     - A snapshot handshake is in progress in either fast domain
   * - 15:8
     - SPLIT
     - Bit ``k``: region ``k`` has split a cluster since the last core reset

RUNNING and SPLIT come from the core through two-flip-flop synchronizers and
follow the core 2 to 3 ``pclk`` cycles late. RUNNING comes from a copy of
frame control's state that frame control registers for the synchronizer, so
it follows a start or stop one ``clk_core`` cycle and then 2 to 3 ``pclk``
cycles late. A core reset clears both.

Counters
--------

Every counter counts one-cycle events of its unit in the unit's clock domain
(``clk_core`` for the region counters, ``clk_link`` for the link counters).
Counters are 32 bits and wrap, except ``REGION_SPLITS``, which is 16 bits and
saturates. The counter registers read the snapshot taken by the last completed
``SNAPSHOT`` write, not the live counters. The snapshot registers sit in the
counters' own clock domain, beside the unit whose events they count, and do
not change between snapshots, so the APB reads them directly. A counter read
takes wait states only while a snapshot is in progress.

A core reset clears the region counters and their snapshots, and a link reset
clears the link counters and their snapshots. A counter read while its
domain is in reset therefore returns 0, and so does every read of it after the
reset until the next snapshot. Because the APB reads them across clock
domains, a counter read that coincides with the first cycle of its domain's
reset can return a mix of old and cleared bits.

If the clock of a fast domain stops outside reset, that domain's counters and
snapshots keep their values, and a read returns the held snapshot.

Control handshake
-----------------

``CTRL``, ``REGION_MASK`` and ``FRAME_TAG`` have an APB copy, which the APB
reads and writes, and a core copy, which frame control and the builders use.
A write to one of them updates its APB copy and starts a handshake that
carries all three APB copies to the core. The APB side raises a request and
holds the three values in a transfer register, which has no reset. The core
synchronizes the request, takes all three values in one ``clk_core`` cycle
and returns an acknowledge, and the request and acknowledge then return low.
At the rates in :doc:`clocking`, the core takes the values within 2 ``pclk``
cycles of the write. ``CONTROL_BUSY`` falls 7 to 9 ``pclk`` cycles after the
start of the write's access phase, for the reason given for ``SNAPSHOT_BUSY``
below. Frame control and the builders register the core copies once more,
since they lie across the die from them, and use them one ``clk_core`` cycle
after the core takes them.

A write to any of the three while a handshake is in progress takes wait
states until that handshake has completed, and then starts a new one. Reads
never wait and return the APB copies.

A core reset clears the core copies to 0, which stops the block. From the
start of the core reset until the core has taken the values again, the APB
side repeats the handshake with its current APB copies. The core acknowledges
every request, in reset or not, but takes the values only outside reset, so
the repeat ends with the first handshake after the reset. ``CONTROL_BUSY``
stays high throughout. A write during a core reset waits at most for the
handshake in progress, never for the end of the reset.

An APB reset clears the APB copies to 0 but does not send them. The transfer
register keeps its value, so a handshake caught by an APB reset leaves the
core with either the old or the new values, never the reset values. The core
copies then differ from the APB copies until the next control write or core
reset.

Snapshot handshake
------------------

A ``SNAPSHOT`` write raises one request to both the core and the link domain.
Each domain synchronizes it and copies all of its live counters, those of
all eight regions in the core, into their snapshot registers in one cycle of
its own clock, then acknowledges. ``SNAPSHOT_BUSY`` is high from the write
until both acknowledges have returned low, and falls 6 to 8 ``pclk`` cycles
after the start of the write's access phase at the rates in :doc:`clocking`.
The handshake makes two round trips to each fast domain, one that raises the
request and acknowledge and one that drops them. A round trip takes one
``pclk`` cycle more when the acknowledge reaches the APB side's synchronizer
after the first ``pclk`` edge that follows the request's. With the core that
needs more than 14 ns on the request and acknowledge wires together, and with
the link more than 20 ns. The constraints' crossing bounds allow both, so each
round trip can add a cycle to the 6.

A ``SNAPSHOT`` write while ``SNAPSHOT_BUSY`` is high takes wait states until
it falls. A counter read while ``SNAPSHOT_BUSY`` is high also waits, and then
returns the new snapshot value, so no read can sample a snapshot register
while it changes.

A domain in reset acknowledges the request at once, without a copy, and its
snapshot registers keep their reset value 0. A snapshot therefore never
waits for a reset to end.

A snapshot requested while the clock of a fast domain is stopped outside
reset stays pending until the clock runs again, and the copy is made then.
Until then ``SNAPSHOT_BUSY`` stays high, and a counter read or a further
``SNAPSHOT`` write waits, because APB3 has no timeout. Software that stops a
fast clock must therefore not request a snapshot while it is stopped.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Control write while a control handshake is in progress
     - Wait states until it completes, then a new handshake with all three
       APB copies
   * - Control write while a snapshot is in progress, or ``SNAPSHOT`` write
       while a control handshake is in progress
     - No wait, the two handshakes are independent
   * - ``SNAPSHOT`` write while a snapshot is in progress
     - Wait states until it completes, then a new snapshot
   * - Counter read while a snapshot is in progress
     - Wait states until it completes, then the new snapshot value
   * - Read of ``CTRL``, ``REGION_MASK``, ``FRAME_TAG`` or ``STATUS`` during
       any handshake
     - No wait, the APB copies and the current status
   * - Control write in the cycle in which a repeat after a core reset would
       start
     - The write completes without wait, and the next handshake carries its
       value
   * - APB reset during a control handshake
     - The core keeps the old or takes the new values, the APB copies read 0,
       and nothing is resent
   * - APB reset during a snapshot
     - The snapshot is taken or not, and ``SNAPSHOT_BUSY`` is low when the
       reset ends
   * - Core reset during a control handshake
     - The core copies are 0 during the reset, and the first handshake after
       it delivers the APB copies
   * - Core reset during a snapshot, or a snapshot during a core reset
     - The snapshot completes, and the region counters read the new value or 0
   * - Link reset during a snapshot, or a snapshot during a link reset
     - The snapshot completes, and the link counters read the new value or 0
   * - Access that starts in the first cycle after ``presetn`` rises
     - ``pready`` stays low until the APB domain leaves reset two ``pclk``
       edges later, and the access then completes normally
   * - Access to any register during a core or link reset
     - Completes normally, and that domain's counters read 0 once its reset
       has begun
   * - Counter read that starts in the first ``pclk`` cycle after the pin of
       a core or link reset rises
     - Completes in its first access cycle and reads 0, as does every read of
       that domain's counters until the next snapshot, unless a snapshot is
       in progress. Then it waits until ``SNAPSHOT_BUSY`` falls and returns
       the new snapshot
   * - Counter read while the clock of its domain is stopped
     - Completes in its first access cycle with the held snapshot, unless a
       snapshot is in progress
