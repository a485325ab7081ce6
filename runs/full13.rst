===============================================
Run full-13: global placement without padding
===============================================

Run full-13 repeats run full-12 (runs/full12.rst; RTL of commit 8e591cf)
with global placement run without cell padding (it was one site a side).
The placer counts 137,577 um2 of fixed area in every builder's guide and
raises its target density there to what that leaves: 0.78 with the
padding (GPL-1004 in full-11), 0.63 without it (GPL-0302: "automatically
adjusting to uniform density 0.6300"). It runs from full-12's scan
database in a build folder of its own at 14 threads, with the flow of the
commit that records it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - half-perimeter wire 6.496 m (``scripts/hpwl.tcl``; full-11 6.492 m)
   * - Scan stitching and repair
     - clk_core -2.606 ns (76 endpoints, -125.6); clk_link +1.410; pclk
       +3.448
   * - First legalization
     - mean move 13.0 um (full-11 19.8), largest 352.8 um; half-perimeter
       wire 6.72 to 8.04 m by the placer's count (+20%; full-11 +30%)
   * - Improvement pass
     - 8.04 to 6.67 m (-17.0%; full-12 ended at 6.98 m)
   * - Repair after legalization
     - before it: worst -7.899 ns at ``u_apb.prdata[15]`` (the read chain's
       path delay)
   * - Pull-back rounds
     - 1,142, 655 and 579 members moved back into their guides (full-12:
       1,804, 1,199 and 1,041)
   * - Detailed placement, end
     - clk_core -1.215 ns (171, -73.7); clk_link -0.138 (2); pclk +9.325;
       half-perimeter wire 7.132 m (full-12 7.616, full-9 9.212); 54% of
       the core

Builders in their guides after legalization: 0 and 2 99.8%, 1 99.6%, 3
99.0%, 4 99.1%, 5 99.7%, 6 98.5%, 7 99.2% (full-12: 97.5 to 99.6%); each
is a listed miss.

Global-routing probe
====================

Global routing alone (the flow's layer adjustments, two rounds, no clock
tree) on a scratch legalization of the stitch stage's database followed by
the improvement pass, as for the probes of runs/full11.rst: 10.74 m of
wire and an overflow of 66,073 (met1 23,822, met2 17,118, met3 16,660,
met4 8,473), against 11.37 m and 99,793 for full-11's placement with the
pass. Of the report's 43,372, summed over tiles of 480 by 200 um (25,292 in
tiles without capacity)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0     10      4      7      3      0      6      2
   1200       48    131    286    324    311    196    221     25
   1000     1198   1910   2324   2187   1507   1513   1810    997
    800      316    633   1017    876   2597   2011    769    285
    600      110    176    265    579   4721   3591    151    100
    400        0      2     28    776   3785   2622      3      0
    200        0      0      0     18   1236   1099      0      0
      0        0      0      0     13    565      8      0      0

What is left lies along the top edges of the row U queues (y 1,000 to
1,200), most of it in tiles without capacity at the queues' pins, and in
the stitch channel and beside the output buffer (x 1,920 to 2,880, y 400
to 800), where the packer, the stitch engine and the queues' logic meet.
