===========================================
Run full-21: the row L queues 40 um lower
===========================================

Run full-21 repeats run full-19 (runs/full19.rst) with the row L queue
SRAMs (1, 3 and 5) 40 um lower than the output buffer: their bottom edge
lies 40 + 15 above the core instead of 80 + 15, at y 72.5, and their top at
470.0. Only the buffer keeps the link band under it, for the framer and the
link counters. It ran from the floorplan at 6 threads on full-15's
synthesis (commit 30f697f) with the flow of commit 0d311da and the changes
of full-19, up to global routing; these changes are the flow of the commit
that adds this record.

Why
===

In full-19 the worst tiles lay over queue 3, in cells without capacity,
with the nets of the stitch engine spread along the 80 um channel above it
and queue 3's write data (runs/full19.rst). A row L queue has its write
port on its bottom edge and its left edge near the bottom, and needs about
45 wires there, which 55 um of routing carry. The channel over queues 1, 3
and 5 grows from 98 to 138 um, while row U and the builder band stay where
they were in full-19.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-21
     - full-19
     - full-16
   * - Stitch
     - clk_core -1.644 ns (70), pclk -2.074 ns (5)
     - -1.586 ns (68), pclk -0.743 ns
     - -1.233 ns (92), pclk +1.908 ns
   * - Detailed placement
     - -0.116 ns (22), pclk +0.177 ns
     - -0.158 ns (23)
     - -0.115 ns (20)
   * - Repair after the trees
     - +0.457 ns
     - +0.320 ns
     - -0.356 ns (39)
   * - Global routing, two rounds
     - overflow 17,979 (met1 5,301, met2 6,174, met3 3,957, met4 2,547),
       10.96 m
     - 23,697, 11.25 m
     - 25,459, 11.29 m
   * - After the antenna repair (2,488 violations, 7,036 diodes, 337 nets
       left)
     - clk_core -0.949 ns (83), clk_link +0.824 ns, pclk -2.345 ns (6)
     - -0.675 ns (113), pclk -1.923 ns (5)
     - -1.310 ns (192), pclk +0.739 ns

Of the flow's congestion report, summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      0      0     24     19     16     13      2      0
   1200      3     14    258    516    483    164     47      1
   1000    311    281    570   1096    579    549    565    105
    800    190    368    845    716    355    153    329    204
    600     72     79    484   1543    841    182     96    120
    400      0      5     47   1768   1342    384      5      0
    200      0      0      0   1631    167      0      0      0
      0      0      0      0    275     72      0      0      0

The tiles over queue 3 and the buffer's left half (x 1,440 to 2,400, y 200
to 600) fell from 7,282 to 4,908, and the builders' tiles (y 800 and up)
from 10,374 to 8,776. Queue 3's tile is still the worst (x 1,440 to 1,920,
y 200 to 600: 3,399), with the stitch engine's nets (1,441), queue write
data (568) and the builders' run data (598). Detailed placement held 99.3
to 99.9% of each builder's cells inside its guide, and the floorplan check
passes on both placements (``scripts/check_floorplan.sh``). The
global-routing probe on the legal placement (runs/full11.rst) gives 22,208
overflows and 10.64 m, against 31,182 for full-16's and 31,360 for
full-18's.

The ``pclk`` path from ``paddr`` through the read chain to ``u_apb.prdata``
misses by 2.345 ns at global routing (full-16: +0.739 ns). After the port's
20 ns budget it runs through about 60 wire buffers, ``clkbuf_1`` and
``clkbuf_2`` of 0.2 to 0.4 ns each, that the electrical repair put on a
long net (the flow's ``5_1_global_route`` report). The chain is there
before routing: with placement parasitics on the database after the trees
(``4_3_hold_capture``) the same path from ``paddr[2]`` to
``u_apb.prdata[9]`` arrives at 49.248 ns and passes by 0.656 ns, each
``clkbuf_2`` taking 0.17 to 0.22 ns at about 3 fF. Global routing adds
3.4 ns, nearly all of it in the chain's stages (0.2 to 0.4 ns each). The
repair sizes each stage for slew alone, and the setup repair after
placement does not touch it, because the path still passes there. The stitch stage's electrical repair makes the
chain: its buffers first appear in ``3_2_scan_stitch``, where ``wire17810``
to ``wire17744`` stand about 31 um apart along the stitch channel from x
3,149 to 1,088 um (y 497 to 588), ``clkbuf_1`` at the right and
``clkbuf_2`` at the left. A stage of 31 um is far shorter than a slew of
0.75 ns needs, so the repair seems to split the net by a maximum wire
length derived from its smallest buffer.

On the routed database with the sign-off parasitics (ss, func), the worst
path, ``paddr[2]`` to ``u_apb.prdata[9]`` at -0.956 ns, runs from the port
through the counter-address fan-out to the decode mux ``_06801_``
(``mux2i_4``, x 2,412, y 1,452 um), through 9 ``buf_6`` wire buffers down to
region 6's word gate ``_06804_`` (``a222oi_1``, x 2,981, y 645), then through
71 ``clkbuf_1`` and ``clkbuf_2`` wire buffers, 27 um apart on average, along
the stitch channel to ``_06805_`` (``a211o_4``, x 1,093, y 612), where the
left regions' words join, and through ``_06818_`` (``nor4_4``) and 11 more
wire buffers to ``_06820_`` (``o31ai_1``, x 116) at the APB column. The
crossing from right to left is the read chain itself: the word that
``paddr`` selects is merged region by region toward the APB column at the
left edge. Its 71 small stages take 16.1 ns of the path's 29.1 ns after the
port's budget, 8.5 ns/mm, where repeaters sized for the distance would take
a fraction of that. The chain is the electrical repair's buffering of a
weak gate's long net, not a property of the route; a repair of the stitch
stage with a stated maximum wire length and stronger repeaters is the fix
proposed, and it has not been run.

``runs/placed_full21.png`` is the legal placement, drawn with
``scripts/dump_instances.tcl`` and ``scripts/layout_png.py`` (builders blue,
queues green, stitch engine orange, packer red, framer purple, APB yellow).

Detailed routing
================

The flow went on into detailed routing at 6 threads (about 32 minutes a
round). The first three rounds ended at 149,445, 82,586 and 79,752
violations, against full-16's 165,610, 103,009 and 96,013, and the stage
was stopped. The second round's were 31,518 met1, 13,275 met2, 9,970 met3
and 5,989 met4 shorts and 21,357 metal spacing. The third took off only
3.4%, and the stage was stopped there.

The small gain of the third round did not mean that the router had
stalled. The flow then ran again from full-21's global-routed database, at 10 threads with the router's rounds capped at
six (``make final FLOW_THREADS=10 FLOW_DRT_END_ITER=5 FLOW_ECO_REPAIR=0``,
commit 280fc02), so that a routed database of the current RTL would reach
the sign-off. The first three rounds repeated the same counts, and the
fourth took off 46%::

    [INFO DRT-0199]   Number of violations = 149445.
    [INFO DRT-0199]   Number of violations = 82586.
    [INFO DRT-0199]   Number of violations = 79752.
    [INFO DRT-0199]   Number of violations = 43419.
    [INFO DRT-0199]   Number of violations = 32800.
    [INFO DRT-0199]   Number of violations = 28794.

The stage took 2 h 37 min (rounds of 21 to 23 minutes). The last round's
violations, by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         12      0      3      0     14      0     14      0
    Metal Spacing        0   1441      0    959      0   3121      0   1703
    Short                0   8588      7   6074      7   4300     14   2527

The sixth round still took off 12%, so the router had not stopped
converging; whether it would reach 0 in its 64 rounds was not measured.
The routed database has 8.52 m of wire and 522 nets over an antenna rule
(the stage after routing counts them and does not repair them).

To find whether routing can go on in steps, a second ``detailed_route``
call with two rounds (``-droute_end_iter 1``, 4 threads, a scratch script
outside the flow) ran on the saved ``5_2_detail_route`` database. It kept
the stored wires and started from them, but its rounds took the design
from 28,794 to 29,514 and then 29,540 violations, in 8 and 9 minutes (after
22 minutes of pin access). The second call does not carry on the first
one's progress, presumably because it starts its own schedule of rounds
again, so routing to the end needs one call that runs all its rounds.
