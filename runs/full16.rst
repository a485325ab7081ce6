=================================================
Run full-16: the framer held under the buffer
=================================================

Run full-16 repeats run full-15 (runs/full15.rst) with the framer
(``u_framer``) in the link counters' guide under the output buffer (commit
aad6e27), from the floorplan at 6 threads on full-15's
synthesis (commit 30f697f).

Why
===

In full-15 the placer had put 255 of the framer's 898 cells at the upper
corners of the output buffer and in the stitch channel, near the packer's
pointers, and nets of about 800 um ran between them across the buffer,
where global routing has no capacity. The link guide's box (x 2,057.12 to
2,740.22, y 10.88 to 93.66) holds both units now; global placement leaves
the guide out and the flow maps its members into the box afterwards:

::

   guides: link, 1502 members mapped into the box, scaled 0.66 in x and
   0.09 in y, spread over 653 x 68 um (44267 um2 free) at 0.54

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - clk_core setup
     - Other figures
   * - Stitch (8.8 min)
     - -1.233 ns (92)
     - clk_link +1.361 (full-15 +1.489)
   * - Detailed placement (7.7 min)
     - -0.115 ns (20, -1.2)
     - clk_link +1.721, pclk +3.273; builders 99.3 to 99.8% inside
       their guides (``scripts/check_floorplan.sh`` on ``3_3_detail_place``)
   * - Trees and test-mode balance
     - -0.754 ns (119)
     - clk_link +1.648
   * - Repair after the trees, legalized (5.3 min)
     - -0.356 ns (39, -6.5)
     - hold +0.050
   * - Hold in shift and capture
     - -0.356 ns
     - scan_clk hold -0.116 ns (69) repaired to +0.050 in shift
   * - Global routing, two rounds (8.9 min)
     - -1.176 ns (182, -66.3)
     - overflow 25,459 (met1 9,481, met2 8,549, met3 5,012, met4 2,417),
       11.29 m; hold -0.113 ns (16); clk_link +1.253, pclk +0.739
   * - Antenna repair at global routing
     - -1.310 ns (192)
     - 1,948 violations found, 330 nets and 394 pins left

Of the congestion report's 25,393 (14,937 in cells without capacity),
summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      0     29    207    162      8      4      0
   1200       51     73    118   1551    715    156    199     18
   1000      679    243    534   1718    907    882    530    125
    800      152    120    488    745    963    773     74     87
    600       51     39    707   1283   2209    540     17     51
    400        0      4    422   1590   2728    571      3      0
    200        0      0      0    408   1538    655      0      0
      0        0      0      0     70    154     42      0      0

The tiles right of the buffer fell (x 2,400 to 2,880, y 200: 1,068 to
655). In the tile x 1,920 to 2,400, y 200 to 600, of the congested cells
2,087 lie over the output buffer and have no capacity (1,354 horizontal,
733 vertical), 365 over the buffer's own pins, and 279 in the 60 um
channel beside it; their nets are the packer's (``u_packer/_N_`` 1,131,
``offer_data`` 769, buffers 6,077 by source count) and the row L queues'
write data (231). The packer's box held cells on 44% of its area after
legalization (52,489 um2 in 118,260: packer 39,143, buffers 8,803), so
it is the packer's wiring, not its cell area, that spills over the
buffer: its box is 900 um wide and only 131 um tall, with the buffer
under it and queue 4 over its middle.

Trials on full-16's scan database
=================================

Each trial changes only the packer's guide in full-16's ``2_3_scan`` and
runs the flow's global placement, stitch and detailed placement stages and
the global-routing probe (runs/full11.rst). The probe on full-16's own
legal placement gives 31,182 overflow and 10.63 m.

.. list-table::
   :header-rows: 1

   * - Packer's box
     - Result
   * - x 1,948.67 to 2,848.67, y 540.2 up to 885.35, the middle of row U
       (over queue 4's lower half and the row U channels beside it)
     - global placement diverged (GPL-0307: "overflow is low and
       increasing relative to minimum, and the HPWL has significantly
       worsened")
   * - x 1,698.67 to 3,098.67 (1,400 um wide), y 540.2 to 670.2
     - global placement converged; clk_core -1.929 ns stitched, -0.104 ns
       (39) placed; probe 38,637 overflow and 10.71 m. The tiles over the
       output buffer eased (x 1,920 to 2,400, y 400: 1,387 against 1,943),
       but the stitch engine and the queues' logic, kept out of the wider
       box, filled the row U channels (x 1,440 to 1,920, y 800: 3,478
       against 1,800)

Detailed routing
================

The flow went on into detailed routing at 6 threads, which was stopped
after two rounds, as in full-15::

    [INFO DRT-0199]   Number of violations = 165610.
    [INFO DRT-0199]   Number of violations = 103009.

The second round's violations were 38,601 met1, 18,989 met2, 13,152 met3
and 7,428 met4 shorts and 24,057 metal spacing (full-15: 171,177 and
98,388 in its first two rounds).

The stage was started again from the same global-routed database at 12
threads (commit 36df72d) and ran its first two rounds to the same counts,
in about 24 and 19 minutes. The third round ended at 96,013 and the fourth
had 85,242 at 30% of its pass, where it was stopped:

::

    [INFO DRT-0199]   Number of violations = 165610.
    [INFO DRT-0199]   Number of violations = 103009.
    [INFO DRT-0199]   Number of violations = 96013.
        Completing 30% with 85242 violations.

In run full-5, whose global routing left 149 overflows, the fourth round
took the count from 26,788 to 3,633. Here the rounds take off 7 to 11% each,
so the router would need far more than its 64 rounds at this rate.

More global-routing rounds
==========================

A probe loaded full-16's ``4_3_hold_capture``, took the non-default rule off
the 10 clock nets that had one, and ran the global router of
flow/global_route.tcl with 30 congestion rounds at 3 threads. Without the
rules the router ran all 30 rounds without starting again (runs full-6 and
full-7 began again each time a trunk lost its rule). It took 54 minutes and
left 20,818 overflows (met1 6,903, met2 8,096, met3 3,980, met4 1,839) with
13.46 m of wire, against 25,459 and 11.29 m after two rounds. The router
detours round the crowded tiles and does not clear them.

A taller stitch channel
=======================

One more trial ran the flow of commit 334d13b with a stitch channel of 190
um instead of 130 (``set channel`` in flow/floorplan.tcl, in a worktree of
its own, not committed) from the floorplan through detailed placement on
full-15's synthesis, at 14 threads: row U moved up to 745.2 to 1,146.2 and
the builder band shrank to 1,161.2 to 1,539.52 (378 um), and the packer's
box grew to 190 um in height. Detailed placement ended at clk_core -0.052
ns (2), and the global-routing probe on the legal placement gave 33,562
overflow and 10.60 m (full-16's own probe: 31,182 and 10.63 m)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400       30     26    243    171    165    108     36      0
   1200      587    590    458   1721    873    421    670    476
   1000      852   2516   1151   5194   2169   1270   2075    782
    800      137    703    889   1489   1199    693    429    214
    600       26     35    271    573   1359    123     27     34
    400        0      3      9     48    204      2      7      0
    200        0      0      0      0    125      0      0      0
      0        0      0      0      0     65      0      0      0

The output buffer's surroundings cleared (the tiles from y 200 to 800 and
x 1,920 to 2,880 hold 1,813 against 6,624 in full-16's probe), and the overflow moved up into
row U's top edges and the shorter builder band. The height between the two
macro rows and the top of the core is shared between the stitch channel's
wiring and the builders', and neither split of it tried so far leaves both
routable.
