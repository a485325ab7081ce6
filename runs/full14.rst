=====================================
Run full-14: no placement blockages
=====================================

Run full-14 repeats run full-13 (runs/full13.rst; RTL of commit 8e591cf)
without the three soft blockages in row L's channels, the floorplan's last
placement blockages.

Why
===

The global placer's report for each builder's guide in full-10 to full-13
read 137,577 um2 of fixed area (GPL-0017) in every guide, though the queue
SRAM and its halo take about 101,000 um2 of a full-10 guide and 55,000 of
a full-11 one. Two scratch trials on full-13's scan database, each a global
placement of the stage, found where the figure comes from:

.. list-table::
   :header-rows: 1

   * - Blockages on the die
     - Fixed area in builder 1's guide, um2
     - Placer's target density there
   * - Row L's three soft blockages (the flow of full-13)
     - 137,577
     - 0.63 (adjusted up from 0.60, GPL-0302)
   * - The same and four strips of 20 um over the row U queues
     - 181,980
     - 0.81 to 0.85
   * - None
     - 0
     - 0.60 (utilization 35.2%, no adjustment)

Row L's three blockages cover 112,047, 12,028 and 12,028 um2, 136,103 in
all, about the placer's figure; the four strips added 44,403. The placer
counts every blockage on the die as fixed area inside each guide, wherever
it lies, and raises its target density in the guides to what is left.

Probe
=====

The scratch trial without blockages was carried on through the stitch
stage (at 6 threads), a legalization with the improvement pass and global
routing alone (the probes of runs/full11.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without blockages
     - full-13
   * - Half-perimeter wire at global placement (``scripts/hpwl.tcl``)
     - 6.656 m
     - 6.496 m
   * - clk_core after stitching
     - -2.898 ns (81, -126.3)
     - -2.606 ns (76, -125.6)
   * - First legalization, mean move
     - 8.5 um
     - 13.0 um
   * - Half-perimeter wire added by it (placer's count)
     - +12%
     - +20%
   * - After the improvement pass
     - 6.48 m
     - 6.67 m
   * - Global-routing probe, wire
     - 10.53 m
     - 10.74 m
   * - Global-routing probe, overflow
     - 56,677 (met1 21,565, met2 13,082, met3 16,281, met4 5,749)
     - 66,073

Of the probe's report (42,896, 26,471 in tiles without capacity), summed
over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400       64     20    162     90    178     40     22      5
   1200       50    212    470    634    539    186    209     41
   1000      117    778   1208   1683   1391   1035    887    444
    800      141    247    534    884   2229   2198    442    158
    600       63     90    207   1191   5419   4782     41     25
    400        0      0     45   1133   4412   4387      5      0
    200        0      0      0     21   1620   1653      0      0
      0        0      0      0     14    454     36      0      0

The row U queues' top edges carry less than in full-13; most of what is
left lies in the middle of the stitch channel and beside the output
buffer (x 1,920 to 2,880, y 400 to 800), where the stitch engine, the
packer, the queues' logic and the wires to the link band meet.

The flow
========

Full-14 itself runs the flow of the commit that records it from the
floorplan at 8 threads, in a build folder of its own. Its stages up to
the stitch stage give the trial's figures above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - First legalization
     - mean move 8.6 um; +13% of half-perimeter wire by the placer's
       count; 6.48 m after the improvement pass
   * - Pull-back rounds
     - 863, 468 and 396 members moved back into their guides (full-13:
       1,142, 655 and 579)
   * - Detailed placement, end
     - clk_core -1.058 ns (102, -54.6); clk_link +0.765; pclk +10.651;
       half-perimeter wire 6.908 m (``scripts/hpwl.tcl``; full-13 7.132);
       54% of the core
   * - Trees, test-mode balance
     - clk_core -3.613 ns (231, -262.1); latest sink 3.324 ns, spread
       0.705 ns; clk_link 2.098 and 0.328 ns (estimated wires)
   * - Repair after the trees, legalized
     - clk_core -5.532 ns (326, -526.2); clk_link +0.157; hold +0.053
   * - Global routing, two rounds
     - overflow 137,393 (met1 45,831, met2 43,988, met3 26,766, met4
       20,808), 12.3 m of wire; clk_core -14.142 ns (695, -3,382.6);
       clk_link -5.268 (13); hold -0.115 (18)

.. figure:: placed_full14.png

   The legal placement of full-14 (``3_3_detail_place``, colours as in
   runs/placed_full8.png): the builders fill their columns down to the
   middle of row U, the queues' logic (green) the lower half of row U's
   channels, and the stitch engine (orange) and the packer (red) the
   stitch channel over the output buffer.

Builders in their guides after legalization: 0 and 3 99.4%, 1 and 2
99.6%, 4 99.8%, 5 99.3%, 6 99.7%, 7 99.9% (full-13: 98.5 to 99.8%); each
is a listed miss.

The run was stopped after global routing, before its antenna repair. Of
the congestion report's 85,550 (60,585 in tiles without capacity), summed
over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        7      3     44     23     24      4      0      0
   1200        1    166    366    565    499     59    102     17
   1000      115    289    545    799   1720   1391    296    264
    800      119    107    172    610   3806   6703    120    124
    600      104     75    168    952   5486   8631     41     49
    400        0      1     51   1163   7011  13261    291      0
    200        0      0      0    225   7131  19438    263      0
      0        0      0      0     35   1558    535     21      0

The builder band and the row U queues' edges are nearly clear. What is
left lies around the output buffer and over the stitch channel's middle
(x 1,920 to 2,880, y 0 to 1,000), most of it in tiles without capacity
beside the buffer and the queues 3 and 5: the 60 um channels beside the
output buffer, which carry the wires between the stitch channel and the
link band, and the packer's box over the buffer. That region is the next
floorplan step. The repairs after placement, legalized in place, still
lose setup: -1.058 ns at the end of detailed placement, -5.532 ns after the
trees' repair, -14.142 ns with the global routes.
