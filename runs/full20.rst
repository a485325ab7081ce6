=========================================================
Run full-20: an outline 8% larger each way (trial)
=========================================================

Run full-20 measures how far the current RTL is from routing when the
outline is not the limit. It repeats run full-19 (runs/full19.rst) with a
core of 4,127.58 x 1,651.04 um instead of 3,821.68 x 1,528.64, 8% larger
each way at the same aspect ratio of 2.5 (a die of 6,938,473 um2 against
the specification's 5,956,513, and 38.8% utilization at the floorplan).
Each region is 515.95 wide, row L's queues 3 and 5 move apart by 125.72
each, and the builder band is 611 tall (1,050.8 to 1,661.92). It ran from
the floorplan at 7 threads on full-15's synthesis (commit 30f697f), with the
flow of commit 0d311da and the changes of full-19 and of the core size
(not committed). The outline misses the specification's die area and the
floorplan check's utilization, so the run is a measurement only.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-20
     - full-19
   * - Stitch
     - clk_core -3.466 ns (196)
     - -1.586 ns (68)
   * - Detailed placement
     - -0.099 ns (25)
     - -0.158 ns (23)
   * - Repair after the trees
     - -0.361 ns (35)
     - +0.320 ns
   * - Global routing, two rounds
     - overflow 9,932 (met1 2,519, met2 3,611, met3 2,206, met4 1,596),
       11.60 m
     - 23,697, 11.25 m
   * - After the antenna repair (2,668 violations, 6,373 diodes, 368 nets
       left)
     - clk_core -1.001 ns (237), pclk -2.180 ns (4)
     - -0.675 ns (113), pclk -1.923 ns (5)

Of the flow's congestion report, summed over tiles of 480 by 200 um (the
last column, x 3,840 to 4,148, is left out)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      0      0     74    155    654     20     84      0
   1200      0     97    560    189    595     31     36     14
   1000     42     41    733    503    302    203     51     83
    800     34      0    483    128     49    306     15      3
    600      0      2    320    600    254    306      0      0
    400      0      2     34   1347    454    301     11      0
    200      0      0      0    365     67    203      0      0
      0      0      0      0      0      0     98      0      0

An outline 16.5% larger still leaves 9,932 overflows. Of the congestion
report's 9,850, 4,542 lie in cells without capacity over the SRAMs, and the
worst tile again lies over queue 3 (x 1,440 to 1,920, y 400 to 600: 1,347).
