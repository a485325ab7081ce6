=====================================================
Run full-15: the packer held by the global placer
=====================================================

Run full-15 takes the RTL of commit 30f697f (the packer change after the
second freeze, specification, Changes after the freeze) through the flow
with two changes from full-14 (runs/full14.rst): global placement keeps the
packer's guide, and the read chain from the counter snapshots to
``prdata`` is bounded by one ``pclk`` period.

Where full-14's overflow came from
==================================

Full-14's global routing overflowed by 137,393, nearly all of it around the
output buffer. Of the congestion report, 60,585 lie in cells without
capacity: horizontal wires over the output buffer and queue 5 (14,416 in
the tile x 2,400 to 2,880, y 200 to 400 alone). The nets there are the
packer's, the stitch engine's and queue 4's own (``u_packer/_N_`` 3,009,
``u_stitch/_N_`` 1,736, queue logic 1,080, buffers 5,215 by source count),
not wires to the link band: the router had pushed the stitch channel's
local wires over the macros.

Cell area over free area (rows less macros and their 15 um halos) in
160 um tiles of full-14's legal placement (``3_3_detail_place``), the
stitch channel's middle at y 480 and 640::

   y     x 1,760 ... 2,880 (160 um tiles)
   640      61  45  22  33  91  95  61  30
   480      24  54  51  77  96  98  61  16

The packer's box (x 1,948.67 to 2,848.67, y 540.2 to 671.6, 118,260 um2)
held 87,698 um2 of cells, 74% of its area: the packer (40,997), the stitch
engine (14,898), queue 4's logic (13,543), gain and wire buffers (8,633),
the framer (3,289). The global placer had put the stitch engine's and queue
4's cells there while the packer was out of the placement, and the packer
was then mapped into its box on top of them; the row L ends beside the
queues stayed at 2 to 3% (taps only).

Trials
======

Each trial is a global placement of full-14's scan database
(``2_3_scan``, RTL of commit 8e591cf) in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement
     - After the stitch stage
   * - No packer guide at all (commit ba183cc, reverted by 4b4b807)
     - 160 um tiles of the stitch channel's middle at 22 to 55%
     - clk_core -10.21 ns: the packer's input registers spread toward
       their sources, and the path from ``pending`` through the arbitration
       and the data select ran through 42 wire buffers across the die in
       one cycle
   * - Packer guide kept by the global placer (the flow of this run)
     - converged (overflow 0.099, no GPL-0302 or GPL-0305; the placer's
       region report gives the packer 30,400 um2 in 117,000 um2); tiles
       of the stitch channel's middle at 20 to 50%
     - -2.198 ns (the table below)

The same scan database, the packer's guide kept, at three more settings of
the placer (``-density``, and ``-pad_left 1 -pad_right 1`` for padding
during global placement only), each carried through the flow's stitch
and detailed placement stages and probed by global routing alone on the
legal placement (the probe of runs/full11.rst):

.. list-table::
   :header-rows: 1

   * - Placer setting
     - clk_core after stitching
     - After detailed placement
     - Members pulled back into guides (three rounds)
     - Probe overflow
   * - density 0.60 (the flow)
     - -2.198 ns
     - -0.105 ns (32)
     - 1,299, 740, 645
     - 38,678
   * - density 0.50
     - -1.137 ns
     - -0.150 ns (32)
     - 1,067, 520, 445
     - 34,694
   * - density 0.50, padding of one site a side
     - -1.411 ns
     - -0.142 ns (38)
     - 971, 379, 330
     - 29,858
   * - density 0.40
     - -1.534 ns
     - -0.150 ns (25)
     - 1,067, 472, 412
     - 27,840

Full-14's own probe on a scratch legal placement had 56,677. After
detailed placement the row U channels still hold cells on 70 to 90% of
their free area at 0.60 (54 to 82% at 0.40), where the placer had left
them at 60% or less: the stitch stage's buffers and the pull-back rounds
fill them.

The flow
========

Full-15 runs the flow of commit 777f788 from the floorplan at 8 threads
(detailed routing at 12) in a build folder of its own, on the netlist of
commit 30f697f (80,611 cells at synthesis). Stage figures are the flow's
``summary`` lines at ss_100C_1v60 with estimated wires, and at global
routing with the global routes:

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - clk_core setup
     - Other figures
   * - Stitch (13.1 min)
     - -1.233 ns (92, -47.9)
     - full-14: -2.898 ns
   * - Detailed placement (9.8 min; full-14 took 26)
     - -0.178 ns (47, -3.7)
     - clk_link +1.290, pclk +2.984; full-14 -1.058 ns
   * - Trees and test-mode balance
     - -0.580 ns (119, -32.1)
     - clk_core latest sink 3.248 ns at ss, spread 0.612 ns; clk_link
       2.264 and 0.278 ns
   * - Repair after the trees, legalized (6.3 min)
     - +0.029 ns
     - hold +0.076; full-14 -5.532 ns
   * - Hold in shift and capture
     - +0.029 ns
     - scan_clk hold -0.169 ns (175) repaired to +0.052 in shift, +0.061
       in capture
   * - Global routing, two rounds (6.8 min)
     - -1.169 ns (155, -50.8)
     - overflow 27,123 (met1 11,063, met2 8,078, met3 5,505, met4 2,477),
       11.28 m; hold +0.009; clk_link +0.445, pclk +0.356; full-14:
       137,393 and -14.142 ns
   * - Antenna repair at global routing
     - -1.158 ns
     - 1,883 violations found, 351 nets and 429 pins left

Of the congestion report's 26,669 (16,442 in cells without capacity),
summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      2     29    143    143     10      7      0
   1200       51     52     83   1545    631    134    175      5
   1000      641    246    469   1751   1536   1472    479    132
    800      246    192    477    791    786    626     74    118
    600       51     17    641   1165   2343    564     34     68
    400        0      4    428   1594   2636    589      2      0
    200        0      0      0    475   1748   1068      0      0
      0        0      0      0     98     84     14      0      0

Detailed routing was started on this global routing and stopped after
three rounds, because the count no longer fell::

    [INFO DRT-0199]   Number of violations = 171177.
    [INFO DRT-0199]   Number of violations = 98388.
    [INFO DRT-0199]   Number of violations = 90428.

The third round's violations were 35,374 met1, 13,940 met2, 11,893 met3
and 6,317 met4 shorts, and 22,310 metal spacing (full-5 routed from 67,737
and 30,983 in its first rounds to 0 in twelve).

Two nets of the global routing's cells without capacity were followed to
their pins on the stage database (``5_1_global_route``): the framer's
pointer logic lay at both upper corners of the output buffer, with nets of
about 800 um across it (``u_framer/write_pointer`` to gates at x 2,760),
and queue 5's head registers spread from x 1,873 to 3,087 over the stitch
channel. Of the framer's 898 cells, 129 lay in row L beside the buffer and
126 in the stitch channel; the framer had no guide.

.. figure:: placed_full15.png

   The legal placement of full-15 (``3_3_detail_place``, colours as in
   runs/placed_full8.png): the packer (red) fills its box over the output
   buffer, the stitch engine (orange) lies left of it, and parts of the
   framer and the link counters (purple) sit at the buffer's upper corners.

A trial from the same synthesis with a placer density of 0.40 (a build
folder of its own, the flow otherwise as full-15) gave 28,356 overflow,
11.08 m and clk_core -1.216 ns at global routing, with pclk at -1.055 ns
(2 endpoints, the ``paddr`` read path): the lower density moved overflow
from the stitch channel into row U and did not lower it.

A probe with 30 rounds of the global router on full-15's
``4_3_hold_capture`` (4 threads) ran for 50 minutes: after its 30 rounds it
took the non-default rule off the clock trunk ``clk_core_trunk_5_out`` and
began its rounds again (as in full-4, runs/routing.rst), and it was
stopped without a report.

Read chain
==========

Full-14's legal placement (``3_3_detail_place``) was timed again with the
constraints of commit 777f788 (OpenROAD, placement parasitics, ss): 1,248
snapshot registers and 32 ``prdata`` registers match the new bound, and
the worst read-chain path, from a link counter's snapshot to
``u_apb.prdata[1]``, went from -0.28 ns against one link period (10 ns,
about 30 wire buffers between the link band and the APB column) to
+37.74 ns against one ``pclk`` period. The ``pclk`` path from the
``paddr`` port through the read chain, after the port's 20 ns budget,
read +10.97 ns there; in full-15 it reads +0.356 ns at global routing.
