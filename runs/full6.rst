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

Not run
=======

Detailed placement, the clock trees, hold repair in the test modes, global
and detailed routing, extraction, the ECO stage, the GDS, the sign-off and
the project's own layout checks did not run on this RTL.

