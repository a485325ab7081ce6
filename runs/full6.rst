=======================================
Run full-6: the RTL after the freeze
=======================================

Run full-6 takes the RTL of commit 8e591cf (counters beside their builders,
frame control with its registered enable and status, records registered at
both ends across the die, ``OPEN_ENTRIES`` = 8) through the flow in
``build/flow`` with ``make place`` at 10 threads, from the synthesis stage of
that commit. It restarted three times at global placement, each time after
a finding that changed the floorplan (runs/columns.rst, The changed RTL):
the counters' own guides, the scale-keeping mapping and the packer's guide.
The stage figures below come from its last start, at commit a42149a.

Synthesis and floorplan
=======================

Synthesis took 8 min 50 s and gave 80,448 cells with the 8 SRAMs, 17,327 of
them flip-flops after dead logic is removed::

   floorplan: cells 1022722 um2, macros 1619526 um2, core 3821.68 x 1528.64 um at 45.2%, die 5956513 um2
   floorplan: a fresh outline at 45% would have a core of 3835.48 x 1534.08 um
   floorplan: row L queues 3 and 5 moved apart by 163.96 um each

Global placement
================

::

   guides: packer, 1817 members mapped into the box, scaled 0.59 in x and 0.07 in y
   guides: builder_5, 7788 members mapped into the box, scaled 0.51 in x and 0.58 in y
   summary 3_1_global_place clk_core -38.746 -30985.146 8350 0.130 0.000 0

The slack at global placement comes before any buffering.

``scripts/check_floorplan.sh`` on the global placement passed every item,
the APB column among them::

   PASS  no clk_core or clk_link register in the APB column (0, first )
   PASS  builder 0: centre at 312, 1394 in its guide, 100.0% of 7400 cells inside
   PASS  builder 5: centre at 2657, 1402 in its guide, 100.0% of 7788 cells inside
   check_floorplan: 0 failed

``signoff run --early`` on that database passed (5 checks, among them
constrained with 26 of 26 items).

Scan stitching
==============

The stitch stage started at 20:08 and had not ended 67 minutes later, in its
gain-based repair, when the run was stopped; its figures and those of
every later stage are missing. On full-5's placement the same repair took
13 minutes at 2 threads, and on full-6's netlist without the mapping
(``FLOW_MAP_GUIDES=0``, 4 threads) the stage took 20 minutes and ended at
clk_core -9.02 ns on the packer (runs/columns.rst). Why the repair is slower
on the mapped placement was not found.

Why the stitch stage was slow
=============================

The log of global placement held the cause of the unfinished stitch::

   [INFO GPL-0154] Identified 15874 placed instances
   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The second pass of global placement, which was to place the cells outside
the groups around the mapped groups, had done nothing: ``-incremental``
only places unplaced cells. Those 15,874 cells kept the places of the first
pass, where the builders were spread over up to twice their columns, and
the mapping also kept that pass's crowding, squeezed further along each
shrunk axis (builder 0 by 0.44 in x).

Three changes were tried at global placement, each from a reading of the
placer's log:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Second pass without ``-incremental``, target density 0.60
     - overflow 2.70 at the start and 1.91 after 1,270 iterations, with the
       penalty at 3.6e12; stopped
   * - Groups spread evenly over their mapped box (recursive bisection in
       ``map_into_guides``, density at most 0.5), second pass at 0.60
     - overflow stalled at 0.82 after 900 iterations; stopped
   * - As before, second pass at 0.75
     - overflow 1.2 and the wire length ten times that at the start; stopped

The likely reading, not confirmed in the placer's source, is that it counts
the held cells in each bin's overflow, and with the builders filling their
boxes at 0.45 to 0.48 before padding it found no way down. The flow
now spreads each group evenly over its box and keeps the other cells where
the first pass put them, with no second pass (``flow/global_place.tcl``).

Long nets of the flattened units
================================

With the groups spread and no second pass, the stitch stage's repair was
still slow: at 8 threads it went through 78,000 of 99,000 drivers in 6
minutes and then about 1,000 in 2 to 3 minutes, with 33,414 buffers and
25% more cell area at that point. A count of the nets longer than 400 um
on the global placement (HPWL, nets of up to 200 pins, clocks left out)
gave 8,545, and the largest share by driver was the counters: 2,352 nets
with 2.1 mm each on average, for example::

   4315.219 {g_region\[7\].u_counters.split_seen} 3 {g_region\[7\].u_counters.split_seen$_DFF_PN0_}

Synthesis keeps the hierarchy only of units over 2,000 cells
(``SYNTH_MINIMUM_KEEP_SIZE``), so the counters, the link counters and the
APB block are flattened, and only their flip-flops keep the unit's path.
The guides, which take their members by path, held 294 flip-flops of each
region's counters and none of their gates, and the mapping carried the
flip-flops into the columns away from their gates.

``flow/floorplan.tcl`` now gives each guide the gates of its flattened
unit: a net counts for a box when a member of a group in that box lies on
it, and a gate joins when at least half of its nets count for one box and
none for another, repeated until no gate joins::

   floorplan: guide counters_0 takes 596 gates of its flattened unit
   floorplan: guide link takes 457 gates of its flattened unit
   floorplan: guide apb takes 126 gates of its flattened unit

At the same point of the stitch stage's repair (79,000 drivers) the design
then had 19,312 buffers and 15.2% more cell area, against 33,414 and
25.1%.

The stitch channel
==================

The stitch stage then took 10 minutes at 8 threads (22,032 buffers, 17.2%
more cell area, utilization 55%) and ended at clk_core -2.301 ns (112
endpoints), clk_link +1.429 ns, pclk +8.470 ns. Detailed placement failed
on 20 cells of the packer and the stitch engine (DPL-0036) within its
default reach of 500 sites and 100 rows. With a reach of 2,000 by 400 um it
placed every cell, but moved 3,223 cells by more than 100 um (up to 468
um, 10.3 um on average, 20% more wire), and the first path read -24.2 ns,
from a boundary queue through the stitch engine's adders, whose cells were
scattered over 700 um.

The moved cells came from the stitch channel above the output buffer. On
the global placement a window of 1,000 by 50 um there (x 1,900 to 2,900 um,
y 560 to 610 um) held about 50,600 um2 of cells: the packer's 30,600 um2,
which the mapping had pressed into its guide at 0.74, on top of the stitch
engine's and the boundary queues' cells, which the first pass had put in
the channel. The first pass had spread the packer over 714 um in height,
through the free space around the macros of row L. The packer's guide is
therefore gone again; it had not been through detailed placement before.
The channel's capacity for the stitch engine, the queues' logic and the
packer together remains an open question of the floorplan.

Placement without the packer's guide
====================================

From commit 18df7f2, ``make place`` at 8 threads from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan, grid, scan swap
     - 0.5, 0.4, 0.4 min
     - 45.2%; the guides take 596 to 624 gates per region's counters,
       457 of the link counters and 126 of the APB block
   * - Global placement
     - 3.3 min
     - every builder 100% in its column, APB column clean
   * - Scan stitching and repair
     - 11.6 min
     - 54% utilization; clk_core -9.020 ns (149 endpoints), clk_link
       +1.429, pclk +8.470
   * - Detailed placement and repair
     - 12.7 min
     - mean displacement 8.3 um, largest 225 um, 17% more wire; before
       repair -12.733 ns at the packer's ``buffer_write_data``; after it
       clk_core -1.662 ns (258 endpoints, -93.8 ns in all), clk_link
       +0.921, pclk +8.134, 55% utilization

``scripts/check_floorplan.sh`` on the legal placement: builders 0, 1, 5, 6
and 7 lie 100% inside their columns and builder 3 99.9%; builder 2 keeps
99.6% and builder 4 97.0% inside. Without a guide the packer was drawn up
to the builders: much of it lies at the foot of the builder columns
between x 1,850 and 2,400 um, where the detailed placer pushed builder
cells out.

.. figure:: placed_full6.png

   The legal placement of full-6 (``3_3_detail_place``), drawn by
   ``scripts/dump_instances.tcl`` and ``scripts/layout_png.py``: builders
   blue, boundary queues green, stitch engine orange, packer red, framer
   purple, APB block yellow, other cells grey, macros dark grey.

Clock trees and hold
====================

``make final`` at 10 threads with ``FLOW_ECO_REPAIR=0`` went on from the
legal placement. The trees built by location (flow/cts.tcl), with
estimated wires at ss::

   cts: clk_core_root after balance, 16742 sinks at ss: earliest 2.525, median 2.975, 90th percentile 3.125, latest 3.197 ns, spread 0.673 ns
   cts: clk_link_root after balance, 502 sinks at ss: earliest 1.805, median 2.104, 90th percentile 2.134, latest 2.140 ns, spread 0.335 ns

clk_core's spread is over its 0.6 ns limit before routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - clk_core setup, ns (endpoints)
     - Hold, ns
   * - Trees, test-mode balance
     - 3.3, 3.6 min
     - -2.374 (469)
     - +0.037
   * - Repair after the trees, setup margin 0.65 ns
     - 13.7 min
     - -1.139 (129), -40.4 in all
     - +0.054
   * - Hold in shift
     - 2.9 min
     - 
     - scan_clk -0.153 (95 endpoints) before, +0.050 after
   * - Hold in capture
     - 3.0 min
     - -1.139 (130)
     - +0.054, nothing to repair

The 129 failing clk_core endpoints after the repair, by the register
groups at each end (``find_timing_paths``, one path per endpoint, on
``4_1_cts`` with placement parasitics):

.. list-table::
   :header-rows: 1

   * - Paths
     - From, to
   * - 49
     - the packer's ``pending`` to its ``frame_tag``, ``buffer_write_data``
       and ``low_word``: the arbitration, spread by the placer, runs
       through repeater chains of up to eight buffers
   * - 33
     - ``u_core_control.snapshot_acknowledge`` to the snapshot registers of
       every region's counters: one register loads the snapshots of all
       eight regions across the die in one cycle
   * - 45
     - inside the builders (``post_entry`` to the run slots, an entry's
       width to its rows and bitmap, ``b_column`` to ``pick``)
   * - 2
     - others (the packer's ``room``, a queue's read pointer to a builder)

The worst, -1.139 ns, runs from ``u_packer/pending[5]`` to
``u_packer/buffer_write_data[14]`` through 14 repeaters.

Stopped at global routing
=========================

Global routing of this database ran its ten extra rounds against overflow
twice, disabling the non-default rule of ``clk_core_trunk_7_out`` in
between, and was stopped after 32 minutes when run full-7's placement with
a taller stitch channel had reached -0.343 ns (runs/full7.rst). Full-5's
global routing had taken 7.9 minutes.

Not run
=======

Detailed routing, extraction, the ECO stage, the GDS, the sign-off and the
project's own layout checks did not run on this placement.
