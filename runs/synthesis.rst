=======================
ABC script at synthesis
=======================

Synthesis maps with ABC against ss_100C_1v60, hierarchically, with Yosys's own
ABC pass off (``-noabc``). ORFS offers two ABC scripts. The area script also
maps for delay, with buffering and sizing, and on this RTL it maps to many
small gates.

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script
     - Cells
     - Area with macros (um2)
     - Run time
   * - Interim RTL, stand-ins for queue and stitch
     - area
     - 105,024
     - 2,485,244
     - 7 min 56 s
   * - Interim RTL, stand-ins for queue and stitch
     - speed
     - 71,745
     - 2,441,008
     - 9 min 49 s
   * - Full RTL
     - area
     - 111,116
     - 2,560,043
     - 9 min 27 s
   * - Full RTL
     - speed
     - 75,840
     - 2,510,966
     - 10 min 53 s
   * - Full RTL two hours later
     - speed
     - 82,586
     - 2,531,868
     - 9 min 33 s

The planned size is 72,000 cells, and the synthesized netlist may hold 1.5
times that, 108,000. The area script's 111,116 cells (about 107,000 without
buffers) leave no room for the RTL to grow, so the flow uses the speed script.
Its netlist is also 2% smaller. The placed timing of the two netlists was not
compared, because the area script's run was stopped to free the machine.
Synthesis takes about 10 minutes and 0.5 GB in either case.
