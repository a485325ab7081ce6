==============================
Electrical repair and fan-out
==============================

After the scan swap, ``scan_en`` has 15,128 loads, ``scan_in[7]`` 4,527 and
``core_reset_n`` 3,696. On the interim netlist of 71,745 cells, repair_design
after a plain global placement worked through 1,000 nets every 10 to 20
seconds, then stopped for more than ten minutes between 58,000 and 59,000 and
again at 60,000. The global placer's timing-driven passes call the same repair
and never showed progress.

::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       58000 |     +9.0% |   16283 |   14091 |         11760 |     16999
       59000 |     +9.2% |   16599 |   14405 |         12030 |     15999

A fan-out limit of 40 in the constraints did not help: the repair stalled at
the same nets.

Fix: the scan stage splits the enable, the eight scan inputs and the three
domain resets into buffer trees of 24 loads a buffer, with the loads in the
order of their instance names so each buffer serves the flip-flops of one
unit. scan_en then drives 720 buffers in three levels. The repair passed the
same nets without stopping and reached 62,000 nets after 7 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Largest fan-out
     - repair_design
   * - Without trees
     - 15,128
     - over 10 minutes on one net, stopped by hand
   * - With trees
     - 24 below each tree
     - no stall
