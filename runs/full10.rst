=======================================================
Run full-10: global placement in the builders' guides
=======================================================

Run full-10 repeats run full-9 (runs/full9.rst; RTL of commit 8e591cf, the
same netlist) with the builders placed by the global placer inside their
guides:

- Each builder and its counters form one group in one guide, the builder's
  column from 15 above the bottom of row U to the top of the core. Two
  groups over one box had counted each other as fixed area (GPL-0302, run
  full-6).
- The global placer keeps the eight builders' guides; the apb, link and
  packer guides leave for it and are mapped afterwards as before. With
  them kept, the placer gave the packer and link regions the fixed area of
  the first builder's column (137,577 um2, where they hold none), found a
  negative target density (GPL-0302) and diverged (GPL-0305), in a scratch
  copy of the stage.
- The APB guide ends at the bottom of row U, below builder 0's column.

It ran at 6 threads from the floorplan to the stitch stage and at 14 from
detailed placement, and was stopped in detailed placement's second repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - every builder 100% inside its column (``scripts/check_floorplan.sh``
       passes every item); half-perimeter wire 7.301 m against full-9's
       8.641 m (``scripts/hpwl.tcl``)
   * - Scan stitching and repair
     - clk_core -2.474 ns (99 endpoints, -116.5), full-9 -3.773; clk_link
       +1.636; pclk +1.486 (full-9 +10.925, the APB block now lies below
       row U, 400 um from its upper pins)
   * - First legalization of detailed placement
     - mean move 14.1 um, largest 447.8 um; half-perimeter wire from 7.55 to
       8.93 m by the placer's count (+18%; full-9: +6%, 8.34 to 8.82 m)
   * - Repair after legalization
     - worst -9.285 ns at ``u_apb.prdata[15]`` before the repair
   * - Pull-back rounds
     - 2,340, 2,208 and 2,186 members pulled back into their guides
       (full-9: 138, 120, 118), then -6.561 ns at the packer's
       ``low_word[15]`` before the second repair

A scratch legalization of the stitch stage's database
(``detailed_placement`` alone, as the stage's first step) gives the moves
by group:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Mean move, um
     - Over 100 um
   * - Packer
     - 1,467
     - 73.0
     - 470
   * - Framer
     - 587
     - 46.0
     - 80
   * - Wire buffers of the repairs
     - 4,005
     - 45.4
     - 689
   * - Gain buffers of the stitch stage
     - 10,546
     - 31.5
     - 1,291
   * - Stitch engine
     - 2,056
     - 21.1
     - 159
   * - Builders and the rest
     - 61,629
     - 3.5
     - 765

.. figure:: placed_full10.png

   The scratch legalization of full-10 (colours as in runs/placed_full8.png):
   every builder fills its column, and the queues' logic (green), the
   stitch engine (orange) and the packer (red) share the stitch channel
   alone. Builder cells that the placer had put over a queue SRAM's halo
   ring the macros after legalization.

Cause: the placer keeps every cell that is not a builder's out of the
columns, so the queues' logic, the stitch engine, the packer and the gain
buffers of the channel's nets have only the 130 um channel, and the
packer, mapped into its 870 um box after placement, lands on cells that
are already there. Run full-11 ends the builders' guides at the middle of
row U, so that the lower half of each channel between the row U queues
belongs to that logic.
