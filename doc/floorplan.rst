=====================
Floorplan and budgets
=====================

Outline
=======

The core is sized at 45% utilization, counting standard cells and macros over
the core as the floorplan tool does, in a strip 2.5 times as wide as tall.
The macros are seven 479.78 x 397.5 um queue SRAMs and one 683.1 x 416.54 um
output buffer, 1.62 mm2 together. With the planned 0.46 mm2 of cells the core
is about 3,400 x 1,360 um. The outline is fixed at RTL freeze from the
scan-inserted netlist.

.. list-table:: Bands
   :header-rows: 1

   * - Band (y, um)
     - Contents
   * - 1,060 to 1,360
     - Builders 0 to 7, each under its own port pins, about 425 um wide;
       ``u_occ_core`` at the centre under ``clk_core``
   * - 620 to 1,060
     - Row U: queue SRAMs 0, 2, 4, 6 with their halos, each centred under its
       boundary
   * - 540 to 620
     - Stitch channel: stitch engine, ``dout1`` capture registers, packer
   * - 80 to 540
     - Row L: queue SRAMs 1, 3, 5 and the output buffer with their halos
   * - 0 to 80
     - Framer, FIFO read side, ``u_occ_link``, link pins
   * - x below 165, y below 1,060
     - APB registers, counters and test logic, beside their pins
