=====================================================
Run full-12: the placer's improvement pass after legalization
=====================================================

Run full-12 repeats run full-11 (runs/full11.rst; RTL of commit 8e591cf)
with ``improve_placement`` after the first legalization of detailed
placement, as the global-routing probe on full-11's placement suggested.
It starts from full-11's stitch-stage database (the stages before are
unchanged), in a build folder of its own at 14 threads, with the flow of
the commit that records it.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, ns (endpoints, total)
     - Other
   * - First legalization
     - -
     - half-perimeter wire 6.72 to 8.72 m by the placer's count (+30%), as
       in full-11
   * - Improvement pass
     - -
     - 8.72 to 6.98 m (-20.0%)
   * - Repair after legalization
     - before it: worst -6.306 at ``u_apb.prdata[10]`` (path delay)
     - the read chain's clk_core to pclk path from a region's snapshot,
       bound to 12 ns, through about 30 wire buffers
   * - Pull-back rounds
     - before the second repair: -2.254 (145, -636.2) at the packer's
       ``pending[25]``
     - 1,804, 1,199 and 1,041 members moved back into their guides
   * - Detailed placement, end
     - -0.846 (94, -38.4)
     - clk_link +0.844, pclk +10.696; half-perimeter wire 7.616 m
       (``scripts/hpwl.tcl``; full-9 9.212 m)
   * - Trees, test-mode balance
     - -2.362 (277, -170.4)
     - clk_core latest sink 3.217 ns, spread 0.602 ns (0.717 before the
       balance); clk_link 2.231 and 0.337 ns (estimated wires)

Builders in their guides after legalization (``scripts/check_floorplan.sh
... legal``): 0 and 2 99.6%, 1 97.5%, 3 and 4 98.3%, 5 99.4%, 6 97.9%, 7
99.2%; every builder fails the legal check and has a pending row. Full-9,
spread after placement at 0.36 to 0.38 of its columns, kept 0, 1, 2, 6 and
7 at 100%.

After the trees
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, ns (endpoints, total)
     - Other
   * - Repair after the trees, before its legalization
     - -0.597 with the stage's 0.65 ns margin (245), by the repair's own
       count
     - 315 buffers and 816 resized cells for slew, 200 buffers and 1,362
       resized cells for setup
   * - Repair after the trees, legalized
     - -4.912 (358, -677.3)
     - legalization moved cells by up to 223.4 um; clk_link +0.171; hold
       +0.051
   * - Hold in shift
     - -
     - scan_clk -0.079 (63) before, +0.050 after
   * - Global routing, two rounds
     - -14.997 (696, -3,039.1)
     - overflow 229,017 (met1 69,366, met2 82,850, met3 42,868, met4
       33,933), 13.8 m of wire; clk_link -6.543 (38)
   * - After the antenna repair at global routing
     - -14.112 (658, -2,875.4)
     - 3,839 antenna violations found, 3,464 after the first round

Overflow of the congestion report (72,749 of the 229,017), summed over
tiles of 480 by 200 um::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400        0      0      0      1      1      2      1      0
   1200      669    734   1437   1379    877   1385   1055    932
   1000     2163   2664   2458   2736   3155   2875   2530   2523
    800      719   1153   1092   1408   3180   3264   1096   1226
    600       87    133    326    620   2909   3712    117     19
    400        0      1    119    770   2977   5821     51      0
    200        0      0      0    380   3477   7145     37      0
      0        0      0      0     34   1037    262      0      0

The probe on full-11's placement with the improvement pass had 99,793; the
flow's own placement, after its repairs, pull-back rounds and the trees'
repair, each legalized in the full columns, has 229,017, and the setup that
the repair after the trees had reached was lost in its legalization. The
run was stopped after global routing.

Cause
=====

The global placer's summary for each builder's guide in full-11
(GPL-1002 to GPL-1004) reads 135,000 um2 of placed cells (with the padding
of one site a side) in 174,927 um2 of free area, a minimum feasible density
of 0.74 to 0.78 against the target of 0.60. The free area is the guide's
312,504 um2 less 137,577 um2 that the placer counts as fixed in every
guide, where the queue SRAM and its halo take about 55,000 um2 of each
(the same 137,577 um2 stood in full-10's larger guides). The placer then
fills the columns to about 0.78, and every later buffer and upsized cell
has to be legalized far from its place. Run full-13 places without the
padding, which brings the builders' placed area to about 96,000 um2,
under 0.6 of even the placer's count of free area.
