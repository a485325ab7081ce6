========================
Clocks, resets and modes
========================

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup / hold uncertainty
     - Root
   * - clk_core
     - 12.0 ns
     - Chip PLL
     - 0.36 / 0.05 ns
     - ``u_occ_core``, top centre beside the pin
   * - clk_link
     - 10.0 ns
     - Serializer PLL
     - 0.30 / 0.05 ns
     - ``u_occ_link``, bottom beside the pin
   * - pclk
     - 50 ns
     - Control domain
     - 1.0 / 0.05 ns
     - ``u_pclk_mux`` beside the pin
   * - scan_clk
     - 50 ns
     - Test port
     - 1.0 / 0.05 ns
     - Reaches the three root muxes

Each functional clock enters the block through its own root. In a clock
controller the pin drives the clock input of a latch-based clock gate
(``hcl_clock_gate``, sky130_fd_sc_hd__sdlclkp_4), whose output drives input 0
of a clock mux (``hcl_clock_mux``, sky130_fd_sc_hd__mux2_2) with ``scan_clk`` on
input 1. The mux output is the root of the domain's tree. The controllers
therefore add two cells to the insertion delay, which leaves the rest of the
3.5 ns (clk_core) and 3.0 ns (clk_link) budgets to the tree. ``u_pclk_mux`` is
a clock mux alone, which selects ``scan_clk`` while ``test_mode`` is high.

The three functional clocks are asynchronous to each other. Every crossing
goes through ``hcl_sync`` or is held data qualified by a synchronized
handshake, and is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. No generated clock is
created at the controllers.

.. list-table:: Crossings
   :header-rows: 1

   * - Signals
     - From, to
     - Scheme
   * - Control request, snapshot request
     - pclk to clk_core and clk_link
     - ``hcl_sync``, the core side of both handshakes in
       ``u_core_control`` and the link side in ``u_link_counters``
   * - Control transfer register (enable, mask, tag)
     - pclk to clk_core
     - Held while the request is high, taken on the synchronized request
   * - Control acknowledge and repeat request, snapshot acknowledges
     - clk_core and clk_link to pclk
     - ``hcl_sync`` in ``u_apb``
   * - Counter snapshots
     - clk_core and clk_link to pclk
     - Held between snapshots, taken into ``prdata`` only while no snapshot
       is in progress (see below)
   * - RUNNING, SPLIT
     - clk_core to pclk
     - ``hcl_sync`` in ``u_apb``, quasi-static
   * - FIFO pointers and reset notices
     - Between clk_core and clk_link
     - ``hcl_sync`` (see :doc:`output`)
   * - ``scan_en``
     - Pin to clk_core and clk_link in the controllers
     - ``hcl_sync``

Snapshot crossing
-----------------

The snapshot request leaves a ``pclk`` register in ``u_apb`` and reaches one
``hcl_sync`` in each fast domain. In the core domain the synchronizer and the
acknowledge register are in ``u_core_control``. The copy pulse is the
synchronized request while the acknowledge is still low, and it enables the
snapshot registers of all eight regions at the edge at which the acknowledge
rises. The pulse is a one-cycle ``clk_core`` path across the die and is
timed like any other, so every region copies at the same edge. A
synchronizer in each region was not used, because the regions could then
resolve one request at different edges.

The snapshot registers are the held data of the crossing. Each counter block
drives its selected word onto the read chain, which ends at the ``prdata``
register in ``u_apb``. The qualifier of the crossing is ``SNAPSHOT_BUSY``,
which ``u_apb`` forms as

``snapshot_busy = snapshot_request | core_acknowledge_sync | link_acknowledge_sync``

from its own request and the two acknowledges through their synchronizers in
``u_apb``. It is low only when no snapshot is in progress and both domains'
acknowledges have returned. A counter read holds off its response while it is
high, so ``snapshot_busy`` low is the load enable of ``prdata`` and
``pready`` for a counter word. A read that meets a snapshot therefore waits
until both domains have made their copy and dropped their acknowledges (see
:doc:`interface`). Between a copy and the first read that may take it, the
acknowledge passes at least two ``pclk`` edges, so the word has settled long
before.

Two kinds of path end at the ``prdata`` register.

- From ``paddr`` through the decode in ``u_apb``, the counter address, a
  counter block's select and the chain. This is a ``pclk`` path with the
  APB port's input delay of 20 ns, timed against the 50 ns period like every
  other APB path.
- From a snapshot register through the chain. This is a crossing, bounded by
  the constraints' limits from clk_core to pclk (12.0 ns) and from clk_link
  to pclk (10.0 ns) with ``set_max_delay -ignore_clock_latency`` and no hold
  check. In the test modes the same limits apply to ``scan_clk``.

The read chain adds no exception to the constraints. Its route and timing
budget are in :doc:`floorplan`.

Resets
======

Each domain has its own active-low reset pin. ``hcl_reset_sync`` samples the
pin with two flip-flops on the domain's clock, so the domain enters reset at
the second rising edge after the pin falls and leaves it at the second rising
edge after the pin rises. Assertion is synchronized as well as release, so no
register that feeds the output buffer or a FIFO pointer changes between clock
edges. The synchronizer flip-flops have no reset, so the clock of a domain
must run while its reset pin is low. In test mode the synchronizer is bypassed
and the pin drives the domain's reset directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_core_n``
     - Builders, queues, stitch engine, packer, frame control, core copies of
       the control registers, region counters and their snapshots, SPLIT
     - Output buffer contents, write pointer and its synchronizer, the
       request synchronizers and acknowledge registers of both handshakes in
       ``u_core_control``
     - 16 clk_core cycles
   * - ``rst_link_n``
     - Framer (its open frame is dropped), link counters and their snapshots
     - Output buffer contents, read pointer and its synchronizer, the
       snapshot request synchronizer and acknowledge register in
       ``u_link_counters``
     - 16 clk_link cycles
   * - ``presetn``
     - APB copies of the control registers, APB side of the handshakes
     - Core copies of the control registers, every counter
     - 4 pclk cycles
   * - ``rst_core_n`` and ``rst_link_n`` together
     - All of the above and both FIFO pointers
     -
     - Both low together for 16 cycles of each clock

The handshake registers that a fast domain's reset keeps go on following the
requests, so a domain in reset acknowledges every request at once. The copy
pulse of a snapshot still fires in reset, but it has no effect, because the
reset holds the snapshot registers at 0. The core copies of the control
registers likewise take a control request only outside reset.

Each reset alone
----------------

A core reset stops the block. Every port's ``ready`` is low from the second
``clk_core`` edge after the pin falls until the second edge after it rises.
After the reset every port accepts and discards transfers, and the block
starts again at the first ``frame_strobe`` at which every port is idle and
``ENABLE`` is set. The core copies of the control registers are 0 until the
APB side has repeated the control handshake, which it does without software
action (see :doc:`interface`). Records that the packer had written in full
stay in the output buffer and are sent.

A link reset drops the framer's open frame and holds ``link_valid`` low. The
read pointer is kept, so the records that were not yet sent in full go out
after the reset (see :doc:`output`).

An APB reset returns the APB registers to their reset values and holds
``pready`` low. The core keeps its control values and the counters keep
counting, so the block runs on unchanged.

Minimum lengths
---------------

A reset must last long enough for every synchronizer that it depends on to
see it, while it is still applied.

- A joint core and link reset clears each FIFO pointer only after the other
  domain's reset has crossed a two-flip-flop synchronizer, which takes at
  most 3 cycles of the receiving clock after that domain has entered reset.
  At 16 cycles of each clock, each pointer's clear condition holds for at
  least 12 cycles. A core or link reset alone has the same minimum, so that
  a reset applied without knowledge of the other domain is always long
  enough.
- An APB reset drops the control and snapshot requests. Before the APB side
  can start a new handshake, the core and link sides must have dropped their
  acknowledges (within 3 cycles of their own clock) and the APB side's
  synchronizers must show it (within 3 more ``pclk`` cycles). That is
  36 ns + 150 ns, and a few nanoseconds more for the request and acknowledge
  wires between the APB column and ``u_core_control`` or
  ``u_link_counters``, which fits in 4 ``pclk`` cycles (200 ns). The same
  length lets a snapshot copy that the dropped request had started finish
  before the APB side can read the counters again. Otherwise a stale
  acknowledge could be taken for the next request, while the core might still
  be taking the transfer register. At other clock rates the APB reset must
  last 3 ``pclk`` cycles plus 3 cycles of the slower of clk_core and clk_link.

Power-up
--------

After power-up all three reset pins must be low together, with all clocks
running, for at least 16 clk_core cycles, 16 clk_link cycles and 4 pclk
cycles (200 ns at the rates above). Until then the reset synchronizers, the
FIFO pointers and the handshake acknowledges hold no defined value. The
pointers are defined only once the core and link domains have been in reset
together. The resets may then be released in any order. A core reset and a
link reset that overlap later must either overlap for the minimum joint
length or not at all.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - func
     - 0
     - ignored
     - clk_core, clk_link, pclk
   * - shift
     - 1
     - 1
     - scan_clk at every scan flip-flop through the three root muxes; clk_core
       and clk_link at the controllers' own flip-flops
   * - capture
     - 1
     - 0
     - clk_core and clk_link through their controllers; scan_clk for the pclk
       domain

In func mode each controller's gate is held open and its mux selects the
functional clock. In shift mode (``test_mode`` and ``scan_en`` both high) the
muxes select ``scan_clk``. In capture mode the muxes select the gated
functional clocks again, and the pclk domain stays on ``scan_clk``, which the
tester pulses for a pclk-domain capture.

Clock controllers
=================

Each ``hcl_occ`` has five flip-flops of its own on the free functional clock,
outside the scan chains: the two stages of the ``scan_en`` synchronizer, the
previous synchronized value, and a two-bit window. A falling synchronized
``scan_en`` while ``capture_select`` is high (``~capture_domain`` for
``u_occ_core``, ``capture_domain`` for ``u_occ_link``) loads the window, which
opens the gate for exactly two cycles. The gate's latch is transparent while
the clock is low, so an enable that changes after a rising edge reaches the
output only at the next rising edge, and every pulse has the full high time of
the functional clock.

.. list-table:: Capture, counted in rising edges of the functional clock after
               ``scan_en`` falls
   :header-rows: 1

   * - Edge
     - Synchronizer output
     - Window
     - Gate output
   * - 1
     - 1
     - 00
     - Low
   * - 2
     - 0
     - 00
     - Low
   * - 3
     - 0
     - 01
     - Low, the latch opens in the low phase
   * - 4
     - 0
     - 10
     - Launch pulse
   * - 5
     - 0
     - 00
     - Capture pulse, the latch closes in the low phase
   * - 6 and later
     - 0
     - 00
     - Low until ``scan_en`` rises and falls again

A ``scan_en`` fall that misses the setup time of edge 1 moves the sequence one
edge later, so the capture pulse comes at edge 5 or 6. The gate's test enable
is tied low. Tied to ``scan_en``, it would open the gate during shift, and the
mux would then switch onto a free-running clock when ``scan_en`` falls.

Tester rules
------------

- ``test_mode`` and ``capture_domain`` are static during a test, and the
  functional clocks run throughout, because the controllers' synchronizers
  need them.
- ``scan_en`` changes only while ``scan_clk`` is low and no capture is in
  progress. The controllers' gates are then closed, so the root muxes never
  switch on a high input.
- ``scan_clk`` stays low while a capture is in progress, from the fall of
  ``scan_en`` until 8 cycles of the slower functional clock later.
- In test mode the reset pins drive the domain resets directly, so they change
  only while ``scan_clk`` is low and no capture is in progress.

Clock trees
===========

The insertion delay from the block pin through the controller to every
register is held to 3.5 ns for clk_core and 3.0 ns for clk_link at
ss_100C_1v60, and the skew to 0.6 ns and 0.5 ns in func and capture modes.
The upper levels of the clk_core tree are built by ``flow/cts.tcl``, and the
tool builds the rest.

- Each root mux (``u_occ_core``, ``u_occ_link`` and ``u_pclk_mux``) is sized
  up to ``mux2_8`` in the flow and drives its trunk or the first buffer of its
  tree directly.
- The clk_core mux drives a vertical trunk from the top centre down to the
  mean height of the clk_core sinks. Two ``clkbuf_16`` there drive a
  horizontal spine to the left and one to the right, and each spine feeds
  four tap buffers (``clk_core_tap_0`` to ``clk_core_tap_7``), one in the
  middle of each builder column. The trunk and spine are routed on met3 and
  met4 at twice the width and spacing.
- Every clk_core sink is moved to the tap of its column, and the tool builds a
  tree below each tap, and below the clk_link and APB muxes. The first buffer
  that the tool puts under each tap is removed, so the tap drives the next
  level itself.
- The SRAM clock pins are left out while the trees are built and are then
  connected to the nearest leaf buffer of their own tree, so they are clocked
  at the depth of the flip-flops.
- The five flip-flops of each controller, which take the free functional
  clock before the gate, hang on a ``clkbuf_4`` of their own
  (``clk_core_controller_buffer``, ``clk_link_controller_buffer``) rather
  than on the bare input net.
- In shift, ``scan_clk`` reaches all three trees through the muxes' test
  inputs, and the trees differ in depth: in run full-4 the APB registers took
  the edge about 3.7 ns before the clk_core registers at ss_100C_1v60, which
  broke hold between the two domains and the APB port budgets in shift. The
  stage ``flow/test_balance.tcl`` runs with the shift mode's constraints
  after the trees are built. It measures the mean ``scan_clk`` arrival of
  each tree's registers and puts ``clkdlybuf4s50_2`` delay cells on the
  ``scan_clk`` branch of each tree that is more than 0.3 ns early, until its
  mean meets that of the latest tree. The functional clocks take the other
  mux inputs and do not pass these cells.

.. list-table:: Stages of a late clk_core path at ss_100C_1v60 in run full-4
               (wires estimated from the placement, early arrival)
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Arrival (ns)
   * - Pin and input wire
     - 0.09
     - 0.09
   * - ``sdlclkp_4``
     - 0.30
     - 0.39
   * - ``mux2_8`` and vertical trunk
     - 0.49
     - 0.88
   * - Spine buffer and spine
     - 0.65
     - 1.54
   * - Tap buffer
     - 0.58
     - 2.12
   * - Four levels of the tool's tree, leaf included
     - 1.73
     - 3.84

The tree misses the insertion limit. With estimated wires the latest sinks
see 4.05 ns and the median 3.58 ns, against 3.5 ns, and the spread of about
1 ns misses the skew limit. The tool's trees below the taps are four or five
levels deep, and the latest sinks, the core counters of ``u_apb``, lie at the
left edge far from their tap's centre. The counters were then moved beside
their builders and the framer, so that the left edge holds only ``pclk``
registers (see :doc:`floorplan`).

Timing correlation
==================

The flow times the routed design as the sign-off does. Its ECO stage extracts
the routed database with OpenRCX, from sky130A's calibre rules at their
maximum for ss_100C_1v60 and their minimum for ff_n40C_1v95, with the cut
resistances of the sign-off's extraction (mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm), and reads one SPEF for each corner. The earlier flow
read one SPEF from the platform's typical rules at both corners.

.. list-table::
   :header-rows: 1

   * - Timing of run full-5's routed database, clk_core setup at ss
     - Worst slack (ns)
     - Endpoints
   * - Sign-off
     - -0.687
     - 45
   * - Flow, platform rules at both corners
     - -0.290
     - 23
   * - Flow, calibre rules for each corner
     - -0.701
     - 47

The stages before routing estimate their wires, and each repairs setup with
a margin equal to the gap that run full-5 measured between its estimate and
the routed design. After the clock tree the estimate read -0.058 ns and the
routed design -0.701 ns, so the repair after the tree (``flow/cts_repair.tcl``)
takes a setup margin of 0.65 ns. Global routing read -1.244 ns, 0.54 ns below
the routed figure, so the flow does not repair setup at global routing, where
a repair would chase paths that routing improves.
