==============================================================
Run full-23: cells off the SRAM rows, honest routing resources
==============================================================

Run full-23 takes full-21's synthesis, floorplan and global placement
(RTL 30f697f, runs/full21.rst) through the flow of commit 5de8214, which
adds two changes, each from a reading of full-21's reports. It ran at 14
threads in a build folder that held full-21's stages up to global placement.
The stitch and placement stages ran with an earlier wording of the comment
at the head of ``flow/unspan.tcl``; the commands are those of the commit.

Why
===

Full-21's detailed router stopped at 28,794 violations after six rounds.
Of the 17,305 markers in its last report (``route_drc.rpt``), 9,081 lie
inside an SRAM's outline and 1,582 within 15 um of one
(``runs/violations_full21.png``, drawn by ``scripts/overflow_map.py``). The
macros block met1 to met4, so a wire there is a short with the macro's
obstruction that no rip-up can mend: the global router had sent those nets
across the macros, 9,423 of its 17,979 overflows lay in cells without
capacity (``runs/overflow_full21.png``), and the detailed router follows
the global routes.

Two causes put the nets there.

- **Cells beside a macro on both sides.** After detailed placement 389 nets
  had pins left and right of an SRAM, all within its height, so that any
  route had to go round through the channel above or below the row, 340 um
  or more out of the way. Global placement had drawn the outer builders'
  record registers into the row U gaps toward the packer (254 of the 317
  such nets after global placement ran from builders 0, 1, 6 and 7 to the
  packer across queues 2 and 4), and the electrical repair put its buffers
  on the straight line between pins, across the macros, where legalization
  pushed each out to the nearer side.
- **Routing resources.** The global router kept 45, 35, 10 and 10% of met1
  to met4 back for the detailed router's pin access. The cells' pins are on
  li1, and the detailed router reaches them through mcon, so that share
  left the router short of tracks in the channels, and the overflow that it
  could not place there went over the macros, at the same cost to the
  router as an overflow in a channel.

Fixes
=====

``flow/unspan.tcl`` moves such cells up or down, keeping x, to the nearer
long edge of the row: first every movable cell whose centre lies over a
macro, then, for each net that spans a macro within its height, the cells on
the side with fewer of the net's pins. A builder's cell goes into the
builder band and a packer cell toward the stitch channel, each inside its
own guide. The stitch stage runs it before the chains are stitched and
after its repair, and detailed placement after each of its two setup
repairs. ``flow/global_route.tcl`` keeps back 20, 15, 5 and 5% of met1 to
met4.

The layer shares were chosen from global-routing probes on full-23's legal
placement (the flow's settings, two rounds, before the trees):

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4 kept back
     - Overflow
     - Over the SRAMs
     - Wire
   * - 0.45, 0.35, 0.10, 0.10 (full-21's flow)
     - 20,806
     - 10,546
     - 10.41 m
   * - 0.20, 0.20, 0.20, 0.20 (the platform's default)
     - 9,064
     - 4,944
     - 10.32 m
   * - 0.20, 0.15, 0.05, 0.05
     - 4,787
     - 2,703
     - 10.18 m
   * - 0, 0, 0, 0
     - 665
     - 366
     - 9.94 m

The probe on full-21's legal placement with full-21's shares gave 22,208.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-23
     - full-21
   * - Nets spanning a macro within its height, after global placement
     - 317 before the move, 0 after (2,652 cells moved off the macros and
       358 off the rows)
     - 317
   * - After detailed placement
     - 0; clk_core -0.094 ns (7), pclk -0.106 ns (1); 6.500 m
     - 389; -0.116 ns (22), pclk +0.177 ns; 6.529 m
   * - Global routing with the old shares (0.45, 0.35, 0.10, 0.10),
       stopped in its antenna repair
     - overflow 15,544 (met1 4,766, met2 6,041, met3 2,706, met4 2,031),
       8,577 over the SRAMs, 10.96 m; clk_core -0.570 ns
     - 17,979, 9,423 over the SRAMs, 10.96 m; -0.827 ns
   * - Global routing with the new shares
     - overflow 2,718 (met1 615, met2 1,252, met3 452, met4 399), 1,620
       over the SRAMs, 10.41 m; clk_core -0.472 ns (121), clk_link +1.082,
       pclk -1.611 ns (5)
     - -
   * - After the antenna repair (1,396 violations, 831 jumpers, 5,150
       diodes)
     - clk_core -0.787 ns (127), clk_link +1.081, pclk -1.517 ns (5)
     - -0.949 ns (83), pclk -2.345 ns (6)

Moving the cells alone took 13.5% off the flow's overflow; the routing
resources took the rest. What overflow remains lies where the band's
builders meet the packer's gap and over queue 3
(``runs/overflow_full23.png``)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1200      0      1     26     54      4      5      1      0
   1000      0      1    144    374    121    112     29      6
    800      0      0    263    225     66     38      0      0
    600      0      0    216    375     36      1      0      0
    400      0      2      1    323     83     49      3      0
    200      0      0      0      0     29     58      0      0
      0      0      0      0      0     14     28      0      0

Of the gap between queues 2 and 4, 1,286 nets leave it, 982 of them
upward into the builder band, against about 1,370 vertical tracks of met2
and met4 across the gap's 476 um top edge at the new shares (1,140 at the
old). About 500 of those
are builders 3 and 4's own nets between their feet in the gap and the rest
of their columns, and about 300 are the packer's inputs.

Detailed routing
================

The detailed router ran at 14 threads on the new global routes, capped at
seven rounds, and was stopped in its fourth round, because it fell more
slowly than full-21's:

.. list-table::
   :header-rows: 1

   * - Round
     - full-23
     - full-21
   * - 0
     - 151,114 (21 min 39 s)
     - 149,445
   * - 1
     - 104,957
     - 82,586
   * - 2
     - 101,150
     - 79,752
   * - 3
     - 74,913 at 70%, stopped
     - 43,419

Met1 carries the difference. After round 2 the router counted 56,707 met1
shorts and 13,501 met1 spacing violations (full-21 after round 2: 30,200
and 8,687), and 3,633 met3 and 918 met4 shorts (full-21: 9,613 and 6,022).
The router laid 2.60 m of met1 against full-21's 2.25 m. The cells' pins
are on li1, but every access lands on met1 through an mcon, and that
landing is what the 45% share had kept free. The overflow that the old
shares put over the macros has gone, and met1 in the channels now holds
it. The next run (full-24) keeps met1 at 0.45 and lowers the others to
0.20, 0.05 and 0.05, which gave 13,242 overflows, 7,395 of them over the
SRAMs, in the probe on this placement, and 0.60, 0.20, 0.05, 0.05 gave
23,456.

Read chain
==========

The stitch stage's repair builds the same chain of 67 ``clkbuf_1`` and
``clkbuf_2`` wire buffers, 31 um apart, on the net of ``_06804_``
(``a222oi_1``) along the stitch channel as in full-21. On full-23's stitch
database, with the chain removed (``remove_buffers``) and the repair run
again at one thread, a plain ``repair_design -slew_margin 10 -cap_margin
10`` rebuilt 67 buffers at the same places, and so did ``-max_wire_length
800``. With ``clkbuf_1``, ``clkbuf_2`` and ``buf_1`` barred it built a
longer one, a ``dlymetal6s2s_1`` and then ``buf_2`` and ``buf_6`` stages 19
to 34 um apart, over 100 of them. The repair reports no maximum wire length
(no RSZ-0058) in these runs, and the Liberty capacitance limits of these
buffers (81 to 495 fF at ss) are far above a 31 um stage, so what sets the
stage length is not found. The chain stays, and the ``pclk`` path through
it is a pending row.
