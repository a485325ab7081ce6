====================================================
Run full-9: builders' columns between the row U queues
====================================================

Run full-9 takes the netlist of runs full-6 to full-8 (RTL of commit
8e591cf) at 12 threads from the floorplan to global routing, in a build
folder of its own, with the flow of the commit that records it less the
change of run full-10 (the builders' guides kept at global placement).
Its changes against full-8 (runs/full8.rst) come from full-8's diagnosis,
that the builder band held 80% of all cell area:

- Each builder's guide reaches down between the row U queues: x over its
  column, y from 15 above the bottom of row U (701.6) to the top of the
  core. The soft blockages over row U's channels are gone; row L's three
  stay.
- A guide box with macros inside is spread over all of its free room: the
  recursive bisection cuts where the free area (the box less the macros and
  their halos) splits in the ratio of the cells' area.
- The link band is 80 again instead of 60, which moves rows L and U up by
  20.7 and takes 20.7 from the builder band.

``scripts/check_floorplan.tcl`` counts a builder's cell inside when it lies
in its column above the bottom of its guide.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, ns (endpoints, total)
     - Other
   * - Global placement, groups mapped
     - not timed (ideal clocks, placement before the stitch)
     - builders with their counters at 0.36 to 0.38 of their columns' free
       area (275,472 um2 each); half-perimeter wire 8.641 m
       (``scripts/hpwl.tcl``)
   * - Scan stitching and repair
     - -3.773 (165, -224.0)
     - clk_link +1.275
   * - Detailed placement and repair
     - -0.643 (169, -37.6)
     - clk_link -0.171 (1); three pull-back rounds left 118 members out
   * - Trees, test-mode balance
     - -1.029 (249, -94.8)
     - clk_core latest sink 3.171 ns, spread 0.572 ns; clk_link 2.023 and
       0.298 ns (estimated wires)
   * - Repair after the trees
     - -0.649 (51, -19.8)
     - clk_link +0.031; scan_clk in shift -0.133 (132) before its repair,
       +0.069 after
   * - Global routing, two rounds
     - -3.341 (507, -268.9)
     - overflow 165,530 (met1 54,499, met2 59,130, met3 30,600, met4
       21,301), 14.8 m of wire; clk_link -2.167 (31)
   * - After the antenna repair at global routing
     - -2.876 (577, -312.6)
     - 3,195 antenna violations found; clk_link -1.878

The failing endpoints after the trees (``report_checks`` on
``4_1_cts``, estimated wires) are 32 of the packer's arbitration from
``u_packer/room`` to ``frame_tag`` and 15 from a boundary queue's head
registers through the stitch engine to the queue SRAM's read address; the
worst, -0.649 ns, runs from ``g_boundary[4].u_queue/head[0][51]`` to
``addr1[2]`` of queue 4's SRAM.

.. figure:: placed_full9.png

   The legal placement of full-9 (``3_3_detail_place``, colours as in
   runs/placed_full8.png): the builders (blue) fill their columns down
   between the row U queues, with the queues' logic (green) beside the
   queues.

Builders in their columns (legal placement): 0, 1, 2, 6 and 7 100%, 4 and 5
99.9%, 3 99.5% (builder 3 fails, 4 is listed).

Where the overflow went
=======================

Overflow of the congestion report (52,699 of the 165,530, the report's own
entries), summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400       13    192     10    122    134    112     24     53
   1200       56     94    169    276    371    401    306    883
   1000      711    226    439   2656   2760   1611    714   1544
    800      265    373   1053   4830   3953   2646   2015    429
    600       22     53    353   3626   2890   1481    238     90
    400        0      4    246   1123   1968   1538      0      0
    200        0      0      0   1169   2938   1896      0      0
      0        0      0      0     39   2370   1214      0      0

The builder band (y above 1,100) is nearly free of it, against 1,000 to
3,775 a tile in full-8. The overflow now lies in the channels between the
row U queues near the middle of the die (x 1,440 to 2,880, y 600 to 1,100),
where builders 3 and 4 and their counters share the vertical corridor that
the builders' records, run data and the queues' head data take to the
stitch channel and the packer; and around the output buffer, half of it in
tiles without capacity at the SRAMs' pins. Named by the nets in the middle
tiles, most are repair buffers' nets (``netN``), the builders' own gates,
the counters' read-chain multiplexers with their address lines across the
die, ``source_data`` to the packer, the queues' write and head data, and the
scan enable and reset trees.

Half-perimeter wire
===================

The global placement of full-9, with every group mapped into its guide
after a placement without guides, has 8.641 m of half-perimeter wire
(``scripts/hpwl.tcl``). A global placement of the same scan database with
each builder and its counters in one guide, which the placer then honours,
has 6.883 m (a scratch copy of the stage; the apb, link and packer guides
left out, since with them the placer gave those regions the fixed area of
the first builder's column, 137,577 um2, and diverged with GPL-0305). Full-5,
whose builders were free, had 9.29 m of routed wire against full-9's
14.8 m. Run full-10 therefore places the builders in their guides.

Detailed routing
================

The detailed router took full-9's global routes with its rounds capped at
10 (``FLOW_DRT_END_ITER=10``), at 9 threads, beside run full-10's placement.
Its first round had 285,148 violations at 30 and 40% of the die, after 15
and 24 minutes; full-5's first round ended with 66,496 (runs/full5.rst).
The run was stopped there, since full-10's placement in the builders'
guides had shown 20% less wire, and nothing of full-9 was routed.
