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

After the trees
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, ns (endpoints, total)
     - Other
   * - Trees, test-mode balance
     - -3.108 (325, -294.7)
     - clk_core latest sink 3.262 ns, spread 0.720 ns; clk_link 2.139 and
       0.344 ns (estimated wires)
   * - Repair after the trees, legalized
     - -3.996 (307, -597.5)
     - clk_link +0.239; hold +0.048
   * - Hold in shift and capture
     - -3.996 (307)
     - scan_clk +0.050
   * - Global routing, two rounds
     - -15.394 (597, -2,488.3)
     - overflow 146,452 (met1 48,303, met2 46,223, met3 28,778, met4
       23,148), 12.7 m of wire; clk_link -4.809 (46); hold -0.006 (1)
   * - After the antenna repair at global routing
     - -12.515 (668, -2,763.8)
     - 3,092 antenna violations found, 2,714 after the first round;
       clk_link -2.386

The run was stopped after global routing. Of the congestion report's
69,557 (44,170 in tiles without capacity), summed over tiles of 480 by
200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      2      1      1      0      2      1      0
   1200       94    284    250    325    258    193    170      4
   1000     1416   1557   1577   1627   1993   2018   1107    700
    800      369    496    500    832   3082   3956    869    308
    600      107    134    198    511   3792   6152     22     69
    400        0      1     38    747   4968   8853     89      0
    200        0      0      0    144   5710  11502     73      0
      0        0      0      0     20   2030    405      0      0

Against the probe on the legal placement (66,073), the repairs and their
legalizations after detailed placement's first step (the repair of the
read chain, the pull-back rounds, the trees' repair) double the
overflow, and the clock trees add their own wires; most of the increase
lies around the output buffer (x 1,920 to 2,880, y 0 to 800), where the
stitch channel's logic, the packer and the link band meet and the
channels beside the buffer are 60 um. The repair after the trees reached
its target with its margin and its legalization in the columns, still
filled to 0.63 by the placer's count, left -3.996 ns, as in full-12.
