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

The changed RTL
===============

Run full-6 (RTL of commit 8e591cf, counters beside their builders, records
registered at both ends across the die) brought three more findings at
global placement and stitching.

- The first mapping spread every group over its whole box less the insets.
  A trial of the flow with it on the RTL before the counters moved reached
  clk_core -7.02 ns at detailed placement, on a builder path through a
  chain of ``clkbuf_1`` repeaters with slews of 2 ns inside builder 1. The
  mapping now keeps each group's scale where it fits. Whether the stretch
  was the whole cause was not measured.
- With the counters in their builders' groups (prefix ``g_region[k].``), the
  copy pulse and the read chain pulled the counters away from the builders,
  and each group's span grew to 2.6 to 8 times its box in x. With
  ``FLOW_MAP_GUIDES=0`` the read chain pulled 492 counter registers of
  region 0 into the APB column. The counters now have guides of their own
  over their builders' columns.
- With ``FLOW_MAP_GUIDES=0`` the stitch stage ended at clk_core -9.02 ns,
  on the packer's arbitration: the packer's offer registers sat near the
  builders, and the path from them through its multiplexers to
  ``buffer_write_data`` ran through 40 ``clkbuf_1`` repeaters in one cycle.
  The packer now has a guide in the stitch channel over the output buffer,
  900 um wide.

At global placement of full-6 the builders' clouds (2nd to 98th percentile)
were 1.4 to 2.4 times their rooms in x and up to 1.8 times in y, and the
packer's 1.7 times its room in x and 14 times in y, so every group was
mapped onto its whole room.
