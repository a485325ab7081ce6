==================================================
Run full-11: builders' guides from the middle of row U
==================================================

Run full-11 repeats run full-10 (runs/full10.rst; RTL of commit 8e591cf)
with each builder's guide ending at the middle of row U (y 885.35) instead
of 15 above its bottom, so that the lower half of each channel between the
row U queues is left to the logic that is not a builder's: the queues'
logic, the stitch engine and the packer had only the stitch channel in
full-10. It ran at 7 threads to the stitch stage and at 14 in detailed
placement, and was stopped in detailed placement's pull-back rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - half-perimeter wire 6.492 m (``scripts/hpwl.tcl``; full-10 7.301 m,
       full-9 8.641 m); the placer's own count 5.79 m
   * - Scan stitching and repair
     - clk_core -3.767 ns (82 endpoints, -144.4); clk_link +1.550; pclk
       +6.489
   * - First legalization
     - mean move 19.8 um, largest 379.0 um; half-perimeter wire from 6.72 to
       8.72 m by the placer's count (+30%)
   * - Pull-back rounds
     - 1,548, 1,220 and 1,078 members pulled back into their guides

The same netlist placed with no guide at all (a scratch copy of the global
placement stage, every guide left out) has 5.443 m, so the builders'
columns cost about 1 m of half-perimeter wire in the placer's own result,
and the mapping of full-9 about 3 m.

Legalization
============

A scratch legalization of the stitch stage's database (``detailed_placement``
alone) moves, by group:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Mean move, um
     - Over 100 um
   * - Gain buffers of the stitch stage
     - 10,337
     - 43.6
     - 1,824
   * - Wire buffers of the repairs
     - 4,021
     - 55.0
     - 915
   * - Flattened gates (``_N_``: counters, link counters, APB block)
     - 6,021
     - 51.9
     - 1,323
   * - Scan enable and reset fan-out buffers
     - 1,172
     - 42.4
     - 209
   * - Packer
     - 1,468
     - 34.0
     - 141
   * - Framer
     - 588
     - 37.4
     - 28
   * - Stitch engine
     - 1,914
     - 8.5
     - 1
   * - Builders and the rest
     - 54,268
     - 0.4
     - 71

The builders themselves stay where the placer put them; the buffers that the
stitch stage adds inside the full columns, and the counters' gates, find no
room there and move by about 50 um.

Global-routing probes
=====================

Global routing alone (the flow's layer adjustments, two rounds, no clock
tree, ideal clocks) on placements of one netlist:

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire, m
     - Overflow
   * - full-9, legal placement with its repairs (``3_3_detail_place``)
     - 13.88
     - 144,413
   * - full-10, scratch legalization of the stitch stage's database
     - 14.13
     - 235,155
   * - full-11, scratch legalization of the stitch stage's database
     - 13.61
     - 229,835
   * - full-11, the same with the placer's improvement pass
       (``improve_placement``)
     - 11.37
     - 99,793

The improvement pass took the legal placement's half-perimeter wire from
8.72 to 6.96 m (-20.1%). On full-9's legal placement it stopped with an
internal error (DPL-0400, a cell that it could not assign to a row
segment). Full-11's remaining overflow lies along the top edges of the row
U queues (y 1,000 to 1,200 in every column), where the queues' write pins
face the builders and the builders' cells ring the macros after
legalization, and in the stitch channel and the channels beside the
output buffer.

Run full-12 adds the improvement pass to detailed placement.
