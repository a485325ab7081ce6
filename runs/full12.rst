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
