==========================
Builders in their columns
==========================

These runs took the synthesized netlist of run full-5 (RTL of commit d52c141)
through the floorplan, power grid, scan swap, global placement and a plain
legalization in a build folder of their own, with the floorplan of commit
788bc02 onward (row L centred under its boundaries). They judge the
placement only: no scan stitching, repair, clock tree or routing ran on them.
``scripts/check_floorplan.tcl`` measured each builder, at global placement by
its centre and after legalization by the share of its cells in its column.

Row L alone
===========

Centring the row L queues under their boundaries did not keep the builders
in their columns. Global placement still ran without the guides::

   MISS  builder 0: centre at 718, 1302 in its guide, 8.9% of 7508 cells inside
   MISS  builder 1: centre at 210, 1116 in its guide, 0.8% of 7845 cells inside
   MISS  builder 6: centre at 3665, 861 in its guide, 0.0% of 7961 cells inside

Builders 0 and 1 traded columns, and builder 6 slid down the free strip
between queue 6 and the right edge of the core. With the guides, the global
placer counts the other groups' cells as fixed area inside each region::

   [INFO GPL-0017] Fixed instances area:       867948.682 um^2
   [INFO GPL-0019] Utilization:                   -18.976 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

Mapping into the guides
=======================

After global placement each group is mapped into its box and held while the
rest of the design is placed again (see the floorplan document, Clock roots
and guides). The first mapping kept each group's own span where it fitted
and clamped the 2% tails to the box's edge, and the detailed placer ran with
the guides. It packed builders 3, 5 and 7 from a corner of their regions::

   builder_7      7787 mean    84.1 max   250.5
   delta HPWL                   51 %

With the detailed placer free of the guides, cells moved 2.6 um on average,
but the clamped tails and the boundary queues' logic at the column seams
pushed 1 to 3% of each builder's cells over the edges. Spreading each group
over its box less an inset, with the tails in a band inside the inset, and
pulling stray members back between rounds of the detailed placer brought
that down.

.. list-table::
   :header-rows: 1

   * - Mapping, legalization
     - Mean move
     - Wire added
     - Builders at 99.9% or more
     - Worst builder
   * - Own span, tails at the edge; with guides
     - 15.5 um
     - 47%
     - 8 (packed)
     - builder 7 moved 86 um on average
   * - Whole box less 10 um; free
     - 2.6 um
     - 6%
     - 1
     - builder 5, 97.0%
   * - Inset 25 at the sides, 10 elsewhere, tails inside; free
     - 3.2 um
     - 9%
     - 4
     - builder 5, 99.2%
   * - As above, 20 at the bottom, three pull-back rounds
     - 3.3 um
     - 9%
     - 6
     - builder 5, 99.2%
   * - Inset 35 at the sides, three pull-back rounds (the flow)
     - 3.3 um
     - 9%
     - 7
     - builder 5, 99.8%

The pull-back rounds do not converge: each round put fewer members back
(128, 121 and 119), because the detailed placer finds the edge rows full.
Builder 5 keeps 17 cells over its right edge. The flow's detailed-placement
stage also repairs and legalizes again, so its own figures come from the
next full run.
