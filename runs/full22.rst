================================================
Run full-22: builders without guides (trial)
================================================

Run full-22 measures how much of full-21's global-routing overflow the
builders' guides cause. It repeats run full-21 (runs/full21.rst) with the
eight builder guides taken off before global placement and not put back, so
that the placer, legalization and repair place the builders and their
counters freely. The packer's guide stays, and the APB and link groups are
mapped into their boxes as in full-21. It ran from full-21's floorplan, grid
and scan databases (same netlist, RTL 30f697f) at 5 threads, with the flow of
commit 280fc02 and three added lines in ``flow/global_place.tcl`` (not
committed), and was stopped after detailed placement, where a global-routing
probe (global routing alone on the legal placement, the same settings as
the flow's) measured it. The builders leave their columns, so the run is a
measurement only.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-22
     - full-21
   * - Stitch
     - clk_core -3.359 ns (112)
     - see runs/full21.rst
   * - Detailed placement
     - clk_core -0.066 ns (10), clk_link +1.554, pclk +14.522
     - -0.116 ns
   * - Probe on the legal placement
     - overflow 12,595 (met1 5,664, met2 3,557, met3 2,709, met4 665),
       9.34 m; 8,132 of it in cells without capacity
     - 22,208 (met1 6,270, met2 7,862, met3 5,141, met4 2,935); 10,324
       in cells without capacity

The probe's demand fell by 14% (1,016,153 against 1,182,986 track units),
and the overflow outside the cells without capacity from 11,884 to 4,463.
The cells without capacity lie over the SRAMs, where met1 to met3 are
blocked, and hold the nets that the global router took straight across a
macro in its two rounds. Over queue 3 in full-21's global routing
(x 1,440 to 1,920, y 200 to 400) these are 38 nets, most of them repair
buffers' nets (``net19040``, ``net20437``) and queue 3's read address,
each crossing about 60 cells of 6.9 um.

Of the probe's congestion report, summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      0      2      3      0     11      1     11     23
   1200      0     29     23     22     55     23     23     12
   1000     37     57     88    392    383     60      5      1
    800    242    433      0    159    322    176      9      0
    600    139   2506    447     66    382    287     19      0
    400     41   2343    908    132    397     26      8      0
    200      1    821    596      0    232      0      0      0
      0      0    254    269      0    119      0      0      0

The floorplan check on the legal placement failed its APB-column item (119
``clk_core`` registers of builder 1 there) and listed all eight builders as
misses: builders 0, 1, 5 and 7 keep 0.1 to 19.3% of their cells in their
columns, builder 7's centre lies at x 2,715 under region 5, and builder 0's
at x 1,143 under region 2.

.. figure:: placed_full22.png

   The legal placement of full-22, drawn by ``scripts/dump_instances.tcl``
   and ``scripts/layout_png.py`` (builders blue, boundary queues green,
   stitch engine orange, packer red, framer purple, APB block yellow).

Conclusion
==========

Without their guides the builders spread over most of the core, and the
overflow outside the SRAMs falls to about a third. It does not go: 4,463
overflows remain, mostly beside queue 1 and queue 3, where the spread
builders' wires pass between the macros. The guides are one cause of the
overflow, not the only one, as the larger outline of full-20 showed from the
other side. The flow keeps the guides, since the builders' place under their
pins is part of the floorplan.
