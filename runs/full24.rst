==========================================
Run full-24: met1's share for pin access
==========================================

Run full-24 routes full-23's database after the trees (runs/full23.rst)
again, with the global router keeping back 45, 20, 5 and 5% of met1 to
met4. In full-23, with 20, 15, 5 and 5%, the global routes left the SRAMs
but the detailed router's met1 shorts doubled, because met1 also takes the
mcon landings of every pin access. Met1 therefore gets its old share back,
and met2 to met4 keep less than in full-21. It ran at 14 threads with the
flow of the commit that adds this record, from global routing, with the
router capped at six rounds as in full-21 (``FLOW_DRT_END_ITER=5``).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-24
     - full-23
     - full-21
   * - Global routing, two rounds
     - overflow 9,140 (met1 3,292, met2 2,981, met3 1,841, met4 1,026),
       5,631 over the SRAMs, 10.79 m; clk_core -0.553 ns (100)
     - 2,718, 1,620 over the SRAMs, 10.41 m; -0.472 ns (121)
     - 17,979, 9,423 over the SRAMs, 10.96 m; -0.827 ns
   * - After the antenna repair
     - 2,014 violations, 713 jumpers, 5,058 diodes; clk_core -0.654 ns
       (107), pclk -1.763 ns (5)
     - 1,396, 831 jumpers, 5,150 diodes; -0.787 ns (127), pclk -1.517 ns
     - 2,488, 7,036 diodes; -0.949 ns (83), pclk -2.345 ns

The overflow map (``runs/overflow_full24.png``, ``scripts/overflow_map.py``)
summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      0      0     22      1      0      9      1      0
   1200      0      0    205    292    201    106     19      0
   1000      6      4    448    688    395    259    137     27
    800      0      0    847    391    362    193     52      0
    600      0      0    703    760    720    178      0      0
    400      0      3      4    918    449    107      4      0
    200      0      0      0    408     29     58      0      0
      0      0      0      0     57     19     28      0      0

Detailed routing
================

The router's counts after each round, from the stage log
(``logs/detail_route.log``, 14 threads), against full-21's::

    round   full-24   minutes   full-21
    0       133,658   18        149,445
    1        78,380   21         82,586
    2        75,262   19         79,752
    3        38,264   33         43,419
    4        25,226   24         32,800
    5           -      -         28,794

After round 4 the shorts were 9,333 on met1, 5,106 on met2, 2,357 on met3
and 1,255 on met4, and met1 had 2,726 spacing violations. Full-24 was below
full-21 after every round from the first, and after round 4 it was already
below full-21's last figure. The run ended in round 5, when the machine
that it ran on was shut down; its databases went with it, so round 5, the
routed database and a sign-off of it do not exist. The flow of this record
(global-routing shares 0.45, 0.20, 0.05 and 0.05, cells off the SRAM rows)
is the flow from which run full-25 starts (runs/full25.rst).
