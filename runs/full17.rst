=============================================
Run full-17: queue 5 mirrored (trial, undone)
=============================================

Run full-17 repeats run full-16 (runs/full16.rst) with queue 5's SRAM
mirrored (MY, commit 3f8efe7), from the floorplan at 8 threads on full-15's
synthesis (commit 30f697f), up to global routing.

Why
===

A queue SRAM of row L keeps ``dout1`` on top, toward the stitch channel,
and so has port 0 below it: in R0 ``addr0``, ``csb0`` and ``web0`` on the
left edge and ``din0``, ``wmask0`` and ``clk0`` on the bottom, near the left
corner. Queue 5's port 0 therefore faced the 60 um channel between the
output buffer and queue 5, which full-15 and full-16 overflowed (1,657 and
1,226 in the tiles x 2,400 to 2,880, y 200 to 600). Mirrored, it faces the
551 um gap at the right end of row L, and only seven address pins of port
1 face the channel.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup
     - Other figures
   * - Stitch (8.3 min)
     - -1.618 ns (122)
     -
   * - Detailed placement (6.5 min)
     - -0.190 ns (36)
     -
   * - Repair after the trees, legalized (3.9 min)
     - -0.009 ns (1)
     - hold +0.053
   * - Hold in shift, then capture
     - -0.433 ns (2) after the shift mode's hold repair
     -
   * - Global routing, two rounds
     - -2.263 ns (119, -33.3)
     - overflow 27,951, 11.35 m; hold -0.161 ns (29); pclk -1.229 ns (2)

Of the congestion report's 27,855 (14,311 in cells without capacity)::

   y      x 0-480  -960  -1440  -1920  -2400  -2880  -3360  -3840
   1400       10      2     22    107    158      7      0      0
   1200       14     18    140   1631   1130   1152    639     32
   1000       84    189    611   1877    875   2740   1009    258
    800       15     32    304    543   1224   1186    292    223
    600        0     18    472   1291   2231    488     51    102
    400        0      4    383   1422   2654    456      6      0
    200        0      0      0    220   1041    380      0      0
      0        0      0      0     56     56      0      0      0

The two tiles right of the buffer eased (836 against full-16's 1,226), but
row U over builder 5's column got worse (x 2,400 to 2,880, y 1,000 to
1,200: 3,892 against 1,038), and the total rose from 25,459 to 27,951.
The change was undone (commit aace507), and the run was stopped after
global routing.
