=======================================================
Trial full-30: builders 3 and 4 out of the row U gap
=======================================================

Cause
=====

Full-25's routing left most of its markers over queues 2 and 4 and in the
gap between them (runs/violations_full25.png). There 1,286 nets leave the
gap, 982 of them up into the builder band, against about 1,370 vertical
tracks of met2 and met4 across the gap's top edge, and about 500 of them are
builders 3 and 4's own nets from the cells that their guides put in the
gap's upper half (runs/full23.rst). The columns of builders 3 and 4 lie
over the gap (x 1,443.25 to 1,920.96 and 1,920.96 to 2,398.67 um, the gap
1,684.14 to 2,158.78 um), and their guides reached down to the middle of
row U (y 837.05 um) like every builder's.

Change
======

A trial copy of ``flow/floorplan.tcl`` ended the guides of the columns that
overlap the gap at the builder band (y 1,050.8 um); the other six builders,
the packer's box in the gap's lower half and every other stage were those of
the current flow (full-26's). The run took full-25's synthesis and went
from the floorplan to global routing with ``make global-route
FLOW_THREADS=6`` (the target added for such trials), beside the ECO run
full-29.

Result
======

Global routing (``logs/global_route.log``, before its antenna repair):
9,323 overflows against full-26's 9,231 with the same flow otherwise, 10.84
m of wire (full-26: 10.79 m), clk_core -0.566 ns (full-26: -0.728 ns) and
hold -0.026 ns. The overflow moved rather than fell. Summed from the
router's congestion report over boxes of the floorplan (x and y in um) by
``runs/congestion_boxes.py``,
against trial full-28, which took full-26's detailed placement and
changed only the clk_core trunk (full-26's own report was overwritten):

.. list-table::
   :header-rows: 1

   * - Box
     - full-28
     - full-30
   * - Row U gap (x 1,684 to 2,159, y 638 to 1,036)
     - 223
     - 91
   * - Builder band over the gap (y 1,036 to 1,540)
     - 1,022
     - 587
   * - Builder band over columns 3 and 4 (x 1,443 to 2,399)
     - 1,233
     - 2,453
   * - Whole builder band
     - 2,193
     - 4,282
   * - Over queue 2 (x 1,203 to 1,684, y 638 to 1,036)
     - 2,446
     - 2,296
   * - Over queue 4 (x 2,159 to 2,640)
     - 1,501
     - 1,240
   * - Stitch channel (y 470 to 638)
     - 1,201
     - 877
   * - Row L and the link band (y below 470)
     - 1,027
     - 357
   * - Sum of the report
     - 8,705
     - 9,284

The gap and the band over it cleared, but the cells of the two builders'
feet now crowd columns 3 and 4 of the band, whose overflow doubled, and
over queue 2 the overflow stayed near 2,300: nets from the band to the
stitch channel and the packer still cross the queue's outline, which blocks
met1 to met4. The change was not kept, and the floorplan stays as it was.
What the row U crossing needs is fewer nets between the band and the
stitch channel, not a different place for the same cells.
