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
:doc:`interface`).

Two kinds of path end at the ``prdata`` register.

- From ``paddr`` through the decode in ``u_apb``, the counter address, a
  counter block's select and the chain. This is a ``pclk`` path with the
  APB port's input delay of 20 ns, timed against the 50 ns period like every
  other APB path.
- From a snapshot register through the chain. A snapshot register changes
  only in the first round trip of its handshake, and a counter read waits
  for the second, so at least two ``pclk`` periods lie between a change and
  the edge at which ``prdata`` takes it. The constraints therefore bound
  these paths by one ``pclk`` period, 50 ns, with ``set_max_delay
  -ignore_clock_latency`` and no hold check, in the func, capture and flow
  modes, in which the snapshot registers and ``prdata`` have different
  clocks.

The route of the read chain and its timing budget are in :doc:`floorplan`.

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
``clk_core`` edge after the pin falls until the third edge after it rises.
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
  least 12 cycles. A core or link reset alone has the same minimum. A core
  reset and a link reset must either overlap for 16 cycles of each clock or
  lie at least 60 ns (5 clk_core cycles) apart at the pins. Closer resets
  can clear one domain's pointer and keep the other's.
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
together. The resets may then be released in any order. Later core and link
resets must meet the rule for their overlap or distance in Minimum lengths
above.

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
- Functional use after test mode needs the power-up reset in func mode,
  because a reset applied in test mode without clock pulses clears only the
  registers with an asynchronous reset.

Clock trees
===========

The insertion delay from the block pin through the controller to every
register and SRAM clock pin is held to 3.5 ns for clk_core and 3.0 ns for
clk_link at ss_100C_1v60, late with the 5% derate and with routed wires, and
the skew to 0.6 ns and 0.5 ns in func and capture modes. The clock pins must
also meet the sign-off limit of 150 ps slew at tt_025C_1v80, and every pin of
the trees the constraints' 0.75 ns at every corner. ``flow/cts.tcl`` builds
all three trees itself, by location, and does not use the tool's tree
builder.

Structure
---------

.. list-table:: Levels of the clk_core tree, from the root mux down
   :header-rows: 1

   * - Level
     - Cells
     - Count (run cts-dev-8)
     - Drives
   * - Root mux
     - ``mux2_8``
     - 1
     - The root inverter
   * - Root
     - ``clk_core_root``, ``clkinv_16`` beside the mux
     - 1
     - A vertical trunk to the mean height of the taps
   * - Trunk
     - ``clk_core_trunk_<k>``, ``clkinv_16`` at the end of the vertical trunk
     - 8
     - One group of taps each
   * - Tap
     - ``clk_core_tap_<k>``, ``clkinv_16``
     - 29
     - At most 6 branches
   * - Branch
     - ``clk_core_branch_<k>``, ``clkbuf_16``
     - 172
     - At most 8 leaves within 600 um
   * - Leaf
     - ``clk_core_leaf_<k>``, ``clkinv_8``
     - 1,263
     - At most 14 clock pins within 150 um

The cells are listed as built, and the balance below makes some of them
smaller.
The sinks are grouped by location, not by name or column, so the tree follows
the registers wherever placement puts them. A set of points is cut across the
longer side of its bounding box, at the weight that leaves a whole number of
groups on each side, until each group is within its count and its span (width
plus height). An SRAM clock pin (6.9 fF) counts as four flip-flop clock pins
and joins the leaf of its neighbours like any register. Each cell is placed at
the centre of the group that it drives, and the whole tree is legalized once.
The tree has four inverting levels, so every sink sees the rising edge.

The mux drives only the root inverter beside it, because the mux2_8 is slow
with a load: with the vertical trunk and the trunk cells on its output (run
full-5) it took 0.54 ns, against 0.38 ns now (run cts-dev-8). The root, its trunk and the
trunk nets are routed on met3 and met4 at twice the width and spacing.

The clk_link tree has the same leaves and branches under an inverter beside
its mux (``clk_link_root``). The pclk tree has ``clkbuf_16`` leaves of at
most 14 flip-flops under ``clkbuf_16`` branches of at most four leaves,
driven by its mux; until run full-25 the mux drove its 11 leaves directly,
and in full-21 their inputs saw 1.039 ns of slew at ss. The five flip-flops of each controller, which take
the free functional clock before the gate, hang on a ``clkbuf_4`` of their
own (``clk_core_controller_buffer``, ``clk_link_controller_buffer``).

Balance
-------

Every sink passes the same levels, but a lightly loaded cell delivers its
edge early. After legalization the stage times the trees with the placement's
wire estimate and the mode pins at their functional values, and then, level
by level from the taps down, makes each early cell smaller by as many sizes
as its lead allows. The added delay of a size is predicted from the drive
resistance per pF of each cell at ss (``clkinv_16`` 0.86, ``clkinv_8`` 1.37,
``clkinv_4`` 2.48, ``clkinv_2`` 5.04, ``clkbuf_16`` 1.08, ``clkbuf_8`` 1.84,
``clkbuf_4`` 3.19 ns/pF) times the load of its net, derated by 5%, with 20%
more for the slower edge passed on and a lead of 20 ps kept. A leaf keeps an
output slew at ss under 0.2 ns, which holds the clock pins under 150 ps at
tt, and the other levels under 0.5 ns. In run cts-dev-8 the balance made 26
taps, 19 branches and 250 leaves smaller and took the clk_core spread from
0.759 to 0.499 ns.

Budget
------

The budget is kept on the placement's wire estimate, which the flow uses up to
routing. On the tree of run full-5, the sign-off parasitics put the clock
arrivals 5.2% (median) to 6.3% (90th percentile) later than the estimate at
ss, the spread 10% wider, and the clock-pin slews within 2%. The estimated
budget is therefore 3.25 ns and 0.50 ns for clk_core, which become 3.45 ns
and 0.55 ns routed, and 2.41 ns and 0.40 ns for clk_link, which become
2.56 ns and 0.44 ns.

.. list-table:: clk_core budget at ss_100C_1v60, latest sink, late with derate,
               estimated wires
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Arrival (ns)
     - Allowed spread (ns)
     - Run cts-dev-8 (ns)
   * - Pin, input wire, ``sdlclkp_4`` and ``mux2_8``
     - 0.76
     - 0.76
     - 0
     - 0.76
   * - Root inverter and vertical trunk
     - 0.45
     - 1.21
     - 0
     - 0.44
   * - Trunk inverter and its net to the taps
     - 0.70
     - 1.91
     - 0.15
     - 0.69 (outputs 1.674 to 1.805)
   * - Tap
     - 0.55
     - 2.46
     - 0.15
     - 0.55 (outputs 2.115 to 2.460)
   * - Branch
     - 0.55
     - 3.01
     - 0.10
     - 0.60 (outputs 2.620 to 3.044)
   * - Leaf
     - 0.24
     - 3.25
     - 0.10
     - 0.24 (sinks 2.772 to 3.270)

The allowed spreads add up to 0.50 ns, so every sink lies within 0.5 ns
before the latest one on the estimate. In run cts-dev-8 the latest clk_core
sink was at 3.270 ns, 0.02 ns over the budget because a branch on its path
took 0.60 ns, and the spread was 0.499 ns.

.. list-table:: clk_link budget at ss_100C_1v60, latest sink, estimated wires
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Arrival (ns)
     - Allowed spread (ns)
     - Run cts-dev-8 (ns)
   * - Pin, input wire, ``sdlclkp_4`` and ``mux2_8``
     - 0.76
     - 0.76
     - 0
     - 0.75
   * - Root inverter and its net to the branches
     - 0.65
     - 1.41
     - 0.10
     - 0.60
   * - Branch
     - 0.75
     - 2.16
     - 0.20
     - 0.72 (outputs 1.823 to 2.076)
   * - Leaf
     - 0.25
     - 2.41
     - 0.10
     - 0.22 (sinks 1.919 to 2.296)

The routed clk_core tree of run full-21
---------------------------------------

Run full-21 misses both clk_core figures at ss: the latest sink is at
3.830 ns and the spread is 1.018 ns (``scripts/clock_tree.sh`` on its final
database with the sign-off parasitics). The output arrivals of each level,
read with OpenSTA from the same database, parasitics and func-mode
constraints at ss_100C_1v60 (late, with derate), show where the spread
arises:

.. list-table:: clk_core levels of run full-21, routed, ss_100C_1v60
   :header-rows: 1

   * - Level
     - Cells
     - Outputs (ns)
     - Spread (ns)
     - Budget (ns), estimated wires
   * - Root inverter
     - 1
     - 1.125
     - 0
     - 1.21
   * - Trunk inverters
     - 8
     - 1.775 to 1.884
     - 0.109
     - 1.91, spread 0.15
   * - Taps
     - 29
     - 2.227 to 2.854
     - 0.627
     - 2.46, spread 0.15
   * - Branches
     - 173
     - 2.722 to 3.556
     - 0.834
     - 3.01, spread 0.10
   * - Leaves (sinks)
     - 1,283
     - 2.811 to 3.827
     - 1.016
     - 3.25, spread 0.10

The trunks keep their budget; the taps do not. The balance made 23 of the
29 taps ``clkinv_8`` and one ``clkinv_4`` on the placement's estimate, and
the routed loads of the tap nets are 0.99 to 1.64 times the estimate
(median 1.18; branches 1.07, trunks 1.15). The latest sink lies behind
``clk_core_tap_20``, a ``clkinv_8`` whose net grew from 0.225 to 0.360 pF:
its output slew went from 0.418 to 0.661 ns, its delay to 0.684 ns, and
the ``clkbuf_16`` branch after it took 0.691 ns with that input slew. The
trunk nets also grew (0.47 to 0.68 pF routed, slews up to 0.719 ns at ss).
The cause of both misses is therefore the balance's sizing of the taps on
estimated loads that routing exceeds by up to 64%, where the detours of
the congested channels lengthen the tap nets. The fix for the next run is
to leave the taps at ``clkinv_16`` (or to hold their slew in the balance
under 0.5 ns divided by that factor) and to give the trunk inverters more
drive. From run full-25 the balance holds a tap's output slew at ss
under 0.3 ns on the estimate (0.5 ns at the factor of 1.64), which keeps
most taps at ``clkinv_16``; the trunk inverters are unchanged.

In full-25 the misses moved to the trunk nets: the three trunk inverters
whose taps lie 1.3 to 1.7 mm away, at either end of the die, delivered up
to 1.035 ns of slew at their taps' inputs at ss, and the latest sinks lie
behind them (runs/full28.rst). A trial that placed the trunk inverters
halfway to their taps under two roots (full-28) removed every tap input
over the limit on the global routes' estimate, but the root nets then
carried the long wires and the latest sink came 0.17 ns later, so the
trunk is unchanged. In run full-26 the detailed router laid about 500 um
of the far trunk net ``clk_core_trunk_7_out`` on minimum-width met1 and
met2, against its global route on met3 and met4, and the latest sink
reached 4.061 ns against 3.641 ns on the estimate (runs/full26.rst).

The leaves are sized for the slew. The mean flip-flop clock pin is 1.93 fF
(30.9 pF on the 15,989 clk_core pins of run full-5), so a leaf of 14 pins
within 150 um carries about 27 fF of pins and 30 to 45 fF of wire. A
``clkinv_8`` gives about 0.10 ns at tt with that load. Leaves of 20 pins
(run cts-dev-6) reached 0.160 ns at tt, and leaves of 14 reach at most
0.130 ns (run cts-dev-8), both on the estimate.

Test mode
---------

In shift, ``scan_clk`` reaches all three trees through the muxes' test
inputs, and the trees differ in depth. The stage ``flow/test_balance.tcl``
runs with the shift mode's constraints after the trees are built. It
measures the mean ``scan_clk`` arrival of each tree's registers, walking the
trees through their buffers and inverters, and puts ``clkdlybuf4s50_2`` delay
cells on the ``scan_clk`` branch of each tree that is more than 0.3 ns early,
until its mean meets that of the latest tree. The functional clocks take the
other mux inputs and do not pass these cells.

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
