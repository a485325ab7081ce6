==================================================
Global routing with 30 rounds on full-21 (trial)
==================================================

The flow's global routing stops after two rounds against overflow
(``flow/global_route.tcl``), because with more rounds the router began them
again each time it took the non-default rule off a clock trunk. In run
full-21 it took the rule off all nine ``clk_core`` trunk and root nets
(GRT-0273) and still left 17,979 overflows, about half of them in cells
without capacity over the SRAMs, where nets run straight across a macro
(runs/full21.rst, runs/full22.rst). Since the router drops those rules in
every run anyway, the trial took them off the ten nets that carry one
before routing, so that further rounds could run without restarts, and
asked whether more rounds move the nets off the SRAMs.

How it ran
==========

A scratch script outside the flow loaded full-21's ``4_3_hold_capture``
database (RTL 30f697f, flow 280fc02), set the flow's layer adjustments
(0.45, 0.35, 0.10 and 0.10 on met1 to met4) and routing layers, set the
non-default rule of every net to none (10 nets), and ran ``global_route
-congestion_iterations 30 -allow_congestion`` at 4 threads, without the
antenna repair.

Figures
=======

.. list-table::
   :header-rows: 1

   * - 
     - full-21, 2 rounds
     - Trial, 30 rounds
   * - Overflow (met1, met2, met3, met4)
     - 17,979 (5,301, 6,174, 3,957, 2,547)
     - 14,991 (4,829, 6,808, 1,845, 1,509)
   * - Of it in cells without capacity (from the congestion report)
     - 9,423 of 17,889
     - 9,702 of 14,703
   * - Wire
     - 10.96 m
     - 12.96 m
   * - Run time of the router
     - about 6 minutes
     - 51 min 37 s
   * - Worst setup slack with the global routes
     - -0.949 ns (clk_core, after the antenna repair)
     - -5.86 ns (all clocks, under the func mode's constraints, before any
       antenna repair)

Of the trial's congestion report, summed over tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      0      0     45     18     10     29      0      0
   1200      0      6    170    518    581    195      0      0
   1000    281    182    180    684    710    243    115     63
    800    279    408    473    669    838    466    119     39
    600      0     24    325    655    551    347      0      0
    400      0      5      7    829   1187    210      0      0
    200      0      0      0    926   1155    159      0      0
      0      0      0      0    417    501     84      0      0

The overflow outside the cells without capacity fell from 8,466 to 5,001,
but the overflow inside them did not fall at all (9,423 to 9,702), and the
detours added 18% of wire, which cost about 5 ns of setup slack. The nets
that stay over a macro run between the row U channels: for instance
``net19532`` goes from ``wire19533`` at x 1,150 um (the channel left of
queue 2) to the packer register ``offer_data[115]`` at x 1,717 um (the
channel right of it), and ``_03372_`` from ``_06130_`` at x 953 to
``gain13257`` at x 1,698, both at the height of the row U SRAMs
(y 638 to 1,036), which block met1 to met4 over 96 to 99% of their area
(the macro's LEF). Going round a row U SRAM costs 340 um or more, and the
way round, over the builder band or through the stitch channel, is full.

Conclusion
==========

More rounds of global routing do not take the nets off the SRAMs; they
trade overflow for wire and setup slack. The flow keeps its two rounds. The
cause lies in the placement: cells whose nets cross a row U SRAM, such as
packer input registers placed in the row U channels, are fed from the
channel on the other side of the macro.
