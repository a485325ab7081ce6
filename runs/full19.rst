============================================================
Run full-19: the packer in the row U gap, stitch channel 80
============================================================

Run full-19 repeats run full-18 (runs/full18.rst), with the packer's guide
in the row U gap between queues 2 and 4, and a stitch channel of 80 um
instead of 130 (``set channel`` in flow/floorplan.tcl), so that row U and
the builders' guides move 50 um down and the builder band is 489 um tall
instead of 440. It ran from the floorplan at 14 threads on full-15's
synthesis (commit 30f697f) with the flow of commit 0d311da and these two
changes, up to global routing. Both are in the flow since the commit that
records run full-21.

Why
===

In full-18 the tiles over the output buffer cleared, and the overflow
moved into the builders' guides, which held cells on up to 94% of their
free area at their foot after detailed placement (runs/full18.rst). With
the packer out of the stitch channel, the channel had room to give to the
builder band.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-19
     - full-18
     - full-16
   * - Stitch
     - clk_core -1.586 ns (68), pclk -0.743 ns
     - -1.579 ns (57), pclk -0.328 ns
     - -1.233 ns (92), pclk +1.908 ns
   * - Detailed placement
     - -0.158 ns (23)
     - -0.128 ns (18)
     - -0.115 ns (20)
   * - Repair after the trees
     - +0.320 ns
     - +0.283 ns
     - -0.356 ns (39)
   * - Global routing, two rounds
     - overflow 23,697 (met1 8,361, met2 8,307, met3 4,261, met4 2,768),
       11.25 m
     - 26,340
     - 25,459, 11.29 m
   * - After the antenna repair (2,446 violations, 6,319 diodes, 419 nets
       left)
     - clk_core -0.675 ns (113), clk_link +0.853 ns, pclk -1.923 ns (5)
     - -1.042 ns (182), pclk -2.026 ns
     - -1.310 ns (192), pclk +0.739 ns

Of the flow's congestion report, summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      0     19     47     30     23      0      0
   1200       31      6    254    249    356    494     66      0
   1000      308    199    805   1123    599   1200    234     28
    800      127    485   1310   1182    581    413    136     69
    600       48     98    606   1535   1440    387      0     48
    400        0     17    140   2241   1632    911      4      0
    200        0      0      0   2472    937    287      0      0
      0        0      0      0    162    224     77      0      0

The builders' tiles (y 800 and up) fell from 18,374 in full-18 to 10,374,
and the tiles below rose from 7,907 to 13,266. After detailed placement
the foot of the builders' guides held cells on up to 87% of the free area
(94% in full-18). The worst tiles now lie over queue 3 and the buffer's
left half (x 1,440 to 2,400, y 200 to 600: 7,282, of which 6,060 lie in
cells without capacity over the two SRAMs): the stitch engine's own nets (``u_stitch/link``
and its gates), queue 3's write data and the builders' run data. The
stitch engine's cells lie along the 80 um channel from x 992 to 3,068
(10th to 90th percentile), and the packer's in the upper part of its box
(y 675 to 821), away from the buffer's write port. The global-routing
probe on the legal placement stopped with GRT-0229 (an edge usage of 65,535)
in its first extra round, so there is no probe figure.

A channel of 105 um
===================

The same flow with a stitch channel of 105 um (halfway between full-18's
and full-19's) stopped in global placement after its routability rounds
had inflated the cells by 34%::

   [INFO GPL-1014] Final placement area: 1456080.80 (+34.42%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
   and increasing relative to minimum, and the HPWL has significantly
   worsened.

With the guides held by the global placer, it has now failed in three of
the ten floorplans tried since run full-15 (GPL-0307 with the packer's box
over queue 4, GPL-0305 with the builders' guides down to the bottom of row
U, and here).

``runs/placed_full19.png`` is the legal placement, drawn with
``scripts/dump_instances.tcl`` and ``scripts/layout_png.py``.
