==================================================
Run full-18: the packer in the row U gap (trial)
==================================================

Run full-18 repeats run full-16 (runs/full16.rst) with the packer's guide
moved from the stitch channel over the output buffer into the row U gap
between queues 2 and 4, from the bottom of the stitch channel up to the
builders' guides (x 1,699.3 to 2,144.1, y 540.2 to 884.6, 445 by 344 um).
It ran from the floorplan at 14 threads on full-15's synthesis (commit
30f697f), with the flow of commit 0d311da and that change to
flow/floorplan.tcl, up to global routing. The change is in the flow since
the commit that records run full-21.

Why
===

In full-16 the packer's wiring spilled out of its box of 900 by 131 um in
the stitch channel, where the box held cells on 44% of its area, and the
tiles over the output buffer overflowed most (runs/full16.rst). The
buffer's write port lies at its upper left corner when mirrored
(``din0`` from 116 to 296 um along the edge, ``addr0``, ``csb0`` and
``clk0`` on the left edge), next to the gap. The records of the eight
builders and the stitch engine reach the packer there, and the new box is
nearer square, with cells on 31% of it after detailed placement.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-18
     - full-16
   * - Stitch
     - clk_core -1.579 ns (57), pclk -0.328 ns
     - -1.233 ns (92), pclk +1.908 ns
   * - Detailed placement
     - -0.128 ns (18)
     - -0.115 ns (20)
   * - Repair after the trees
     - +0.283 ns
     - -0.356 ns (39)
   * - Global-routing probe on the legal placement
     - overflow 31,360, 10.63 m
     - 31,182, 10.63 m
   * - Global routing, two rounds, after antenna repair
     - overflow 26,340 (met1 6,112, met2 9,973, met3 6,154, met4 4,101);
       clk_core -1.042 ns (182), pclk -2.026 ns (5)
     - 25,459; -1.310 ns (192), pclk +0.739 ns

Of the flow's congestion report, summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      8    136    109    101     32      0      0
   1200       60    104    655    892    820    357    331      1
   1000      960    520    820   1535    827    675   3714    209
    800      121    274    831    559    492    260   2619    352
    600       34     53    840   1660   1076    659     63    203
    400        0      5     13   1992    346    139      4      0
    200        0      0      0    657     78     29      0      0
      0        0      0      0     14     28     14      0      0

The tiles over the buffer cleared (x 1,920 to 2,400, y 200 to 600: 424
against 4,266), but builder 6's column overflowed over the gap between
queues 4 and 6 (x 2,880 to 3,360, y 800 to 1,200: 6,333 against 604), with
the builder's own nets, queue write data and records. The total did not
fall, and the next runs kept the change (runs/full19.rst).

Builder density
===============

After detailed placement each builder's guide holds cells on 55 to 60% of
its free area (the guide less the SRAM and its halo), where the rest of the
core holds about 16%. In builder 3's guide the builder's own group grew from
103,099 um2 at global placement to 121,797 um2 by sizing, and the stitch
stage's gain buffers (16,910 um2), wire-length buffers (5,208 um2) and taps
(4,359 um2) came on top, 152,000 um2 in all. Each trial so far has moved
the worst tile from one builder column's lower part to another's (full-17:
builder 5's; full-18: builder 6's).

Builders' guides down to the bottom of row U
============================================

A second trial, from the flow of commit 0d311da with the builders' guides
starting at the bottom of row U instead of its middle (``guide_bottom``,
packer box as in full-16), was stopped by the global placer itself. Builder
1's region stayed at an overflow of 0.110 from about iteration 2,000 to
3,110 while its penalty factor grew to 1e29, and the placer then failed::

   [INFO GPL-1014] Final placement area: 2561401.88 (+136.46%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

Full-10 had guides from 15 um above the bottom of row U and was placed,
with the packer mapped into its box after global placement
(runs/full10.rst).

Cell density
============

After detailed placement of full-18, summed in tiles of 160 um over the
free area (the core less the SRAMs and their halos), the tiles of the
builders' guides from y 800 to 1,120 (the upper halves of the row U gaps
and the foot of the builder band) hold cells on up to 94% of it, most of
them 55 to 90%, and the band's upper tiles 18 to 82%, while the link band
and the ends of row L hold 2 to 5%. Full-16 shows the same pattern (up to
89% at the foot of the guides).
