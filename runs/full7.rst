=========================================
Run full-7: the taller stitch channel
=========================================

Run full-7 takes the RTL of commit 8e591cf, as run full-6 did, through the
flow of commit 2c27cfa: the stitch channel 130 um tall instead of 80 and
the link band 60 instead of 80, the packer held again to the channel over
the output buffer, each builder spread together with its counters over
their shared box, and a second setup repair after the pull-back rounds of
detailed placement (doc/floorplan.rst, runs/full6.rst). It ran in the build
folder of a worktree at that commit, from the synthesis of full-6 (the
same netlist), with ``make place`` at 4 threads and then ``make final`` at
12 threads with ``FLOW_ECO_REPAIR=0``. ``make final`` ran detailed
placement again, since its script had changed during the first run; it gave
the same figures.

Floorplan and placement
=======================

::

   floorplan: row L top 504.50, row U 664.50 to 1063.40, builder band 1078.40 to 1539.52
   guides: packer, 1818 members mapped into the box, scaled 0.46 in x and 0.14 in y, spread over 830 x 100 um at 0.37
   guides: counters_5 and builder_5, 8682 members mapped into the box, scaled 0.13 in x and 1.72 in y, spread over 408 x 431 um at 0.59

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - clk_core setup, ns (endpoints, total)
     - Other
   * - Global placement
     - 3.7 min (4 threads)
     - -46.6 before buffering
     - the floorplan check passes every item
   * - Scan stitching and repair
     - 9.5 min (4 threads)
     - -2.580 (212)
     - full-6 without the packer's guide: -9.020 (149)
   * - Detailed placement and repair
     - 7.2 min (12 threads)
     - -0.343 (127, -19.2)
     - mean displacement 6.5 um, largest 252 um; full-6: -1.662 (258,
       -93.8); clk_link +1.297, pclk +9.505; 55% utilization

``scripts/check_floorplan.sh`` on the legal placement (the first run of
the stage, same database): builders 0 to 4 and 7 lie 100% inside their
columns, builders 5 and 6 99.9%; 0 failed, with builders 5 and 6 as listed
misses.

.. figure:: placed_full7.png

   The legal placement of full-7 (``3_3_detail_place``), drawn by
   ``scripts/dump_instances.tcl`` and ``scripts/layout_png.py``: builders
   blue, boundary queues green, stitch engine orange, packer red, framer
   purple, APB block yellow, other cells grey, macros dark grey.

A first try with the taller channel but without the packer's guide and
without the second repair (same worktree, 4 threads) ended detailed
placement at -4.542 ns: the pull-back rounds had undone a repair that
reached -0.340 ns.

Clock trees and hold
====================

::

   cts: clk_core_root after balance, 16742 sinks at ss: earliest 2.630, median 2.961, 90th percentile 3.241, latest 3.400 ns, spread 0.770 ns
   cts: clk_link_root after balance, 502 sinks at ss: earliest 1.808, median 2.103, 90th percentile 2.128, latest 2.130 ns, spread 0.323 ns

With estimated wires, clk_core's latest sink is 0.1 ns under its 3.5 ns
limit and its spread is over the 0.6 ns limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - clk_core setup, ns (endpoints, total)
     - Hold, ns
   * - Trees, test-mode balance
     - 3.5, 3.5 min
     - -1.368 (317, -122.4)
     - -0.006 (2 endpoints)
   * - Repair after the trees, setup margin 0.65 ns
     - 9.3 min
     - -0.762 (67, -23.5)
     - +0.053
   * - Hold in shift
     - 1.9 min
     - 
     - scan_clk -0.190 (151 endpoints) before, +0.050 after
   * - Hold in capture
     - 
     - -0.762 (67)
     - +0.053, nothing to repair; scan_clk +0.070

Full-6 stood at -1.139 ns (129 endpoints) after the same repair.

Global routing
==============

Global routing with ten rounds against overflow had run for 17 minutes,
starting its rounds again each time it took the non-default rule off a
clock trunk (``clk_core_trunk_0_out`` among them), when it was stopped.
With two rounds (commit 3e9c897) it took 4.4 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            625901        438629           70.08%            17 /  2 / 87377
   met2            714289        507058           70.99%             2 / 14 / 71746
   met3            761760        430646           56.53%            13 /  2 / 51784
   met4            483055        236860           49.03%             2 /  8 / 24736
   Total          2585005       1613193           62.41%            34 / 26 / 235643
   [INFO GRT-0018] Total wirelength: 14757623 um
   summary 5_0_global_route clk_core -3.611 -535.986 857 -0.093 -0.903 27

Full-5 had an overflow of 149 and 7.1 m of routed wire. The congestion
report's overflow, summed over tiles of 480 by 200 um (x across, y up
from the bottom row of tiles; 16,961 of the 65,927 lie in tiles without
capacity, at the SRAMs' pins)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      598   2904   1584   1732   2134    444   1509    453
   1200      523   5806   3265   5277   3887   3744   1574    414
   1000       50   2618   2900   3528   2452   1930    853    365
    800      292   1030    815   1404   1224    722    452    312
    600       71    262    401    663    807    523    205    118
    400        0    266     94    628   1134    632      0      0
    200        0    120     73    598    974    592      0      0
      0        0     53     26     66    686    140      0      0

The overflow lies in the builder band, columns 1 to 5 above all, where each
builder and its counters fill the box less its insets at 0.56 to 0.59 and
the stitch stage's buffers come on top. The run was stopped during the
antenna repair of the global-route stage (3,433 violations, 6,573 diodes);
it did not reach detailed routing.

What fills the builder band
===========================

The cells of the legal placement (``3_3_detail_place``) whose centres lie
in the builder band (y over 1,078.4 um), by column, against the column's
whole area of 477.71 by 461.12 um:

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Cell area (um2)
     - 139,081
     - 164,278
     - 162,985
     - 167,205
     - 164,426
     - 158,932
     - 155,580
     - 148,624
   * - Share of the column
     - 0.63
     - 0.75
     - 0.74
     - 0.76
     - 0.75
     - 0.72
     - 0.71
     - 0.68

A builder with its counters is about 98,000 um2 of cells; the rest are the
stitch stage's buffers (22,032 in all, 17% of the cell area), the clock
trees' leaves, the placement repair's buffers and the taps. About 80% of
the standard-cell area sits in the builder band, which is 30% of the core,
while row L's band and the spaces between the row U SRAMs stay sparse
(the picture above). At 0.63 to 0.76 the columns cannot be routed on met1
to met4. Narrower insets (full-8) lower only the builders' own share.

