=====================================================================
Runs full-31 and full-32: RTL ed234bd and 42c3b79, both stopped early
=====================================================================

Run full-31 took the RTL of commit ed234bd (the first of the region-port
changes) from an empty build folder through the flow of commit 72cf008 at
12 threads (``make final FLOW_THREADS=12 FLOW_DRT_END_ITER=5
FLOW_ECO_REPAIR=0``). It was stopped in the third round of detailed routing
when the bench found that the boundary sides still lost a cycle at the exit
from column 0. Run full-32 (below) and run full-33 (runs/full33.rst) took
the RTL with two attempts at that change from synthesis again.

Stage timing at ss with the flow's estimates (``reports/*.rpt``), clk_core
WNS / TNS in ns with the failing endpoints::

    stage                  clk_core                   hold (ff)
    detailed placement     -0.144 / -8.36 (120)       +0.130
    clock trees, repaired  -0.011 / -0.02 (2)         +0.058
    global routing         -1.376 / -106.9 (705)      -0.074 (10)
    after antenna repair   -1.353 / -101.3 (583)      -0.065 (11)

The worst clk_core paths at global routing ran from queue 4's head
registers to its SRAM's read pins (-1.35 ns), the stitch loop, and from
``test_mode`` to the packer's write pointers (-0.99 ns).

Global routing overflowed by 17,678 (met1 7,310, met2 5,652, met3 3,337,
met4 1,379) with 11.23 m of wire, against 9,031 and 10.86 m in full-25 and
9,231 in full-26, whose flow before routing was the same. By the boxes of
``runs/congestion_boxes.py`` the overflow rose everywhere, not in one
place: builder band 5,052 (full-28: 2,193), over queue 2 3,420 (2,446),
over queue 4 2,848 (1,501), stitch channel 2,134 (1,201), row L and the
link band 3,557 (1,027). The netlist differs from full-25's by a few gates
in each builder, so the rise comes from the placement that a new synthesis
gives; its cause was not traced further.

Detailed routing ended round 0 at 174,105 and round 1 at 111,529
violations (14.5 and 14 minutes; full-25: 133,341 and 80,184) before the
run was stopped. The builders lay 99.8 to 99.9% inside their guides after
detailed placement (``scripts/check_floorplan.sh``), builders 3 and 7 pass.

Run full-32
===========

Run full-32 took the RTL of commit 42c3b79, in which the boundary sides
take their room from the words that the post stage is pushing, through the
same flow with ``FLOW_DRT_END_ITER=3``. After stitching its worst clk_core
path ran from ``g_region[7].u_builder/g_left.u_runs.first_row[0]`` to the
ghosts' ``view_touch`` at -4.74 ns (full-31: -2.41 ns at that stage, TNS
-8,519 against -5,071), and the placement's setup repair started at -1.83
ns on ``u_runs.length``: the run's row and anchor compare now lay in front
of the builder loop's stall logic. The run was stopped in detailed
placement, and commit 7ca88ac went back to the reservation with queues of
three words.
