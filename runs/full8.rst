=====================================
Run full-8: narrower guide insets
=====================================

Run full-8 repeats run full-7 (RTL of commit 8e591cf, the same netlist)
with the flow of commit beafe35: the guides' insets are 15 um at the
sides, 10 at the bottom and 5 at the top instead of 35, 20 and 10, so that
each builder with its counters is spread at 0.49 to 0.52 of its box
instead of 0.56 to 0.59 (runs/full7.rst, Global routing). It ran in the
same worktree build folder at 12 threads from the floorplan to global
routing, and was stopped in the global-route stage's antenna repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, ns (endpoints, total)
     - Other
   * - Scan stitching and repair
     - -2.647 (215, -251.6)
     - clk_link +1.497
   * - Detailed placement and repair
     - -0.391 (72, -11.9)
     - mean displacement 5.6 um, largest 292 um; clk_link +0.270
   * - Trees, test-mode balance
     - -0.966 (335, -89.9)
     - clk_core latest sink 3.292 ns, spread 0.633 ns (estimated wires);
       clk_link 2.159 and 0.351
   * - Repair after the trees
     - -0.322 (48, -7.2)
     - hold +0.059; scan_clk in shift -0.191 (116) before its repair,
       +0.052 after
   * - Global routing, two rounds
     - -2.589 (457, -250.6)
     - overflow 191,443 (met1 69,543, met2 55,803, met3 41,564, met4
       24,533), 14.5 m of wire; clk_link -5.909 (58); hold -0.047 (13)

``scripts/check_floorplan.sh`` passed every item on the global placement.

.. figure:: placed_full8.png

   The legal placement of full-8 (``3_3_detail_place``), drawn by
   ``scripts/dump_instances.tcl`` and ``scripts/layout_png.py``: builders
   blue, boundary queues green, stitch engine orange, packer red, framer
   purple, APB block yellow, other cells grey, macros dark grey.

On the legal placement builders 0 to 3 and 7 lie 100% inside their
columns, builders 4 and 5 99.9% and builder 6 99.4% (1 failed: builder 4,
which has no pending row).

The congestion report's overflow, summed over tiles of 480 by 200 um as
for full-7 (20,172 of the 54,750 in tiles without capacity)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400      273   1173    961    706   1332    255   1069    293
   1200      185   1391   2296   3775   3225   2223   1342    313
   1000       66   1345   2516   3260   2893   1924    880    459
    800      297    682    688   1089   1207    820    412    314
    600       48    220    267    591    984    660    115     89
    400        0    262     90    631   1122    687      0      0
    200        0     75     61    619   2393   2007      0      0
      0        0     27     22     77   2288   1751      0      0

The builder band still carries most of it, and the link band of 60 um,
under the output buffer, now overflows too; clk_link fell from +1.297 ns
after placement in full-7 to +0.270 here and to -5.909 ns at global
routing.

What fills the builder band
===========================

The legal placement's cells with centres in the builder band add up to
1,265,183 of 1,585,579 um2 (80%), 0.64 to 0.76 of each column's area, as
in full-7. By name:

.. list-table::
   :header-rows: 1

   * - Cells
     - um2
   * - Builders' own cells
     - 859,567
   * - Gain buffers of the stitch stage (``gainN``)
     - 80,889
   * - Counters, with their gates
     - 75,205
   * - Repair buffers inside the builders
     - 64,101
   * - Boundary queues' logic
     - 61,802
   * - Other flattened gates (``_N_``)
     - 48,084
   * - Taps
     - 29,526
   * - Wire buffers of the repairs (``wireN``)
     - 29,374
   * - Scan enable and reset trees, port buffers and the rest
     - 16,635

At the floorplan the builders were 84,000 to 89,000 um2 each; sizing in the
stitch and placement repairs brings them to about 107,000 each. The band,
477.71 by 461.12 um a column, cannot hold that at a routable density with
the other cells. The next floorplan step is to give the builders more of
the die: the spaces between the row U SRAMs (about 445 by 400 um each,
soft-blocked today) lie directly under the columns.

Plain repair at stitching
=========================

With the stitch stage's gain pass left out, on full-8's global placement
at 2 threads (a scratch copy of the stage), the plain repair had reached
72,000 of 86,000 drivers after 36 minutes, with 11,880 buffers and 8.0%
more area, and then stalled for six minutes on the next 1,000; it was
stopped. The gain pass stays.
