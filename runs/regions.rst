===================================
Region guides and the global placer
===================================

The first placement ran on the RTL of that time, with stand-ins for the queue
and stitch engine, and the builders, the APB registers and the clock roots in
INCLUSIVE regions from the floorplan. The global placer stopped before its
first Nesterov step.

::

   [INFO GPL-0015] Region area:                224947.940 um^2
   [INFO GPL-0017] Fixed instances area:       849556.042 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1900.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer charges each region with more fixed area than the region holds, so
its density turns negative. A region of SUGGESTED type is read the same way,
and boxes on the site and row grid changed nothing. The same netlist with the
regions of the clock roots removed ran into GPL-0307 (divergence with a low
overflow) for the builder regions instead.

Fix: the clock roots, a few cells each, are placed by the floorplan script in
the row under their pin and fixed. The builder and APB guides stay in the
floorplan database, are taken out for global placement and put back after it,
so the detailed placer legalizes each member into its region.

.. list-table::
   :header-rows: 1

   * - Run
     - Guides
     - Result
   * - Regions in global placement
     - Builders, APB, clock roots
     - GPL-0304 at the first iteration
   * - Regions out of global placement
     - Clock roots placed by hand
     - Global placement converged (overflow 0.10 after 483 iterations)

The builders then have to lie under their pins after global placement by
their connections alone, and they do not. On the full RTL the runs and
records pull them down toward the queues and the stitch channel, and the two
outer pairs swap places. ``scripts/check_floorplan.tcl`` on the global
placement of the netlist of 75,840 cells:

::

   FAIL  builder 0: centre at 765, 1333 in its guide, 1.5% of 8059 cells inside
   FAIL  builder 1: centre at 284, 1257 in its guide, 8.1% of 8416 cells inside
   PASS  builder 2: centre at 1252, 1317 in its guide, 85.2% of 8321 cells inside
   FAIL  builder 6: centre at 3649, 997 in its guide, 0.1% of 8841 cells inside
   FAIL  builder 7: centre at 3325, 1376 in its guide, 44.1% of 7895 cells inside

Two further attempts failed. Seeding every builder cell at the centre of its
guide and starting the global placer from there (``-skip_initial_place``)
left builder 6 at x 3,678, y 765, in region 7 and row U. Legalizing with the
groups in their regions stopped with DPL-0017 (cannot place instance) in
builders 4 and 6, even with a displacement limit of 2,000 by 400 um. The
detailed placement of record therefore runs without the guides, and the
builder guides are an open target of the floorplan.
