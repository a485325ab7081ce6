=================================================================
Run full-33: the region-port RTL of commit 7ca88ac, to sign-off
=================================================================

Run full-33 takes the RTL of commit 7ca88ac (region ports: ``ready`` from
the skid buffer and the lead limit alone, the idle rule of 33 cycles after
the last strobe, and boundary run queues of three words) from an empty
build folder through the flow of commit 72cf008 to the GDS, in a worktree
of commit 7ca88ac at 12 threads::

    make final FLOW_THREADS=12 FLOW_DRT_END_ITER=3 FLOW_ECO_REPAIR=0

Detailed routing is capped at four rounds and the ECO stage does not
repair, so that the sign-off could run in the same working day; the flow's
default (``FLOW_ECO_REPAIR=1``) was not run on this RTL. The sign-off ran
afterwards in the project's checkout with its build folder pointing at the
run (runs/signoff.rst, Run full-33).

Stages
======

Timing at ss with the flow's estimates (``reports/*.rpt``), clk_core WNS /
TNS in ns with the failing endpoints, against run full-31 (RTL ed234bd, the
same flow)::

    stage                     full-33                  full-31
    synthesis, cell area      943,104 um2              917,192 um2
    after stitching           -2.630 / -4,507 (4,979)  -2.413 / -5,071 (5,259)
    detailed placement        -0.082 / -2.77 (117)     -0.144 / -8.36 (120)
    clock trees, repaired     -0.122 / -0.37 (7)       -0.011 / -0.02 (2)
    global routing            -1.649 / -248.7 (1,443)  -1.376 / -106.9 (705)
    after antenna repair      -1.394 / -134.1 (685)    -1.353 / -101.3 (583)
    hold at ff, antenna       -0.029 (5)               -0.065 (11)

The three-word run queues add about 26,000 um2 of cells (14 sides of 32
flip-flops with their write select). The worst clk_core paths at global
routing run from queues 3 and 2's head registers to their SRAMs' read pins
(-1.39 and -1.10 ns), the stitch loop, as in full-31.

Global routing overflowed by 20,250 (met1 8,173, met2 7,020, met3 3,130,
met4 1,927) with 11.45 m of wire (full-31: 17,678 and 11.23 m; full-25:
9,031 and 10.86 m). By the boxes of ``runs/congestion_boxes.py``: row U
gap 1,208, builder band 3,533, over queue 2 4,570, over queue 4 2,811,
stitch channel 2,521, row L and the link band 5,145. As in full-31 the
overflow is higher everywhere than in full-25, whose netlist came from
another synthesis; the cause was not traced.

Stage times: synthesis 5 min 31 s, stitching 6 min 43 s, detailed
placement 6 min 22 s, clock trees and their repair 8 min, hold repair 3 min,
global routing 3 min 56 s.

Detailed routing
================

The router's counts after each of its four rounds at 12 threads
(``logs/detail_route.log``), with full-25's first four rounds::

    round   full-33   minutes   full-25
    0       189,773     13.5    133,341
    1       117,089     14      80,184
    2       111,262     13.5    74,243
    3        70,556     29      36,413

The stage took 1 h 15 min with pin access. The last round's violations, by
layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         94      0     19      0     25      0     20      0
    Metal Spacing        0   7032      0   3962      0   4013      0   2057
    Min Hole             0     10      0      2      0      0      0      0
    NS Metal             0      3      0      1      0      0      0      0
    Short                0  26896     48  15763     20   6935     44   3612

The routed database has 8.84 m of wire (met1 2.47, met2 3.20, met3 2.06,
met4 1.11 m; full-25: 8.36 m). The antenna stage only counts after
detailed routing: 547 nets and 670 pins break a rule.

After the extraction (``reports/6_0_eco.rpt``) clk_core reads -0.587 ns of
setup (TNS -29.5, 202 endpoints), led by queue 3's head registers to its
SRAM's read pins and queue 6's SRAM to its head registers, and -0.083 ns of
hold at ff (38 endpoints); clk_link +1.417 and pclk +1.306 ns.

The ECO sessions ran without repair (``FLOW_ECO_REPAIR=0``). At the first
try the ``eco_flow`` session saved its database and then stopped the make,
because ``flow/eco_repair.tcl`` ended with ``return`` outside a procedure;
it now ends with ``exit`` (commit f3d29ad), and the make went on from that
stage. The final stage and the GDS took under a minute each.

The builders lie 99.5 to 100% inside their guides after legalization
(``scripts/check_floorplan.sh ... legal``): builders 0, 6 and 7 pass, 1 to
5 miss (99.7, 99.5, 99.7, 99.7 and 99.7%). The same check fails its item
that no clk_core or clk_link register lies in the APB column: one does,
``g_boundary[0].u_queue/buffer[0][55]``. The check on the global placement,
which CI runs, passes.

.. image:: routed_full33.png

The picture is the GDS, met1 to met4, drawn by ``scripts/layout_picture.py``.

Sign-off and own checks
=======================

The sign-off and the pending rows it led to are in runs/signoff.rst, Run
full-33: SIGNOFF OPEN with 22 checks passed, once the rows were written
from its first pass. The project's own checks (``make own-checks`` with the sign-off's
parasitics) gave:

- ``scripts/clock_tree.sh``: FAIL. clk_core insertion 3.982 ns at ss
  (limit 3.5), skew 1.187 ns at ss and 0.703 ns at tt (limit 0.6), 0.468
  ns at ff; 31 clock-tree pins over the 0.75 ns slew limit at ss, worst
  1.335 ns at ``clk_core_tap_1/A``, and 7 at tt. clk_link 2.007 ns and
  0.277 ns pass.
- ``scripts/scan_chains.sh``: PASS, 8 chains of 2,221 and 2,222, 2 lockup
  latches in chain 7.
- ``scripts/scan_shift_sim.sh``: PASS, 0 mismatches.
- ``scripts/pulse_test.sh``: PASS at ss and ff; free-running high times at
  ss of 5.979 to 6.361 ns (clk_core) and 4.980 to 5.265 ns (clk_link).
- ``scripts/utilization.sh``: 114,585 standard cells (9,236 of repair and
  trees), 55.6% of the core with taps and macros.

Outcome
=======

Full-33 is the layout of the RTL with the region-port changes, but it is
worse than full-25 in routing (70,556 router violations after four rounds,
against 20,608 after six), setup (-0.587 against -0.378 ns, now on the
stitch loop), hold (misses at every corner in shift) and the clk_core tree
(3.982 ns, 1.187 ns). With the same flow, the new netlist's global
routing overflowed by twice full-25's, and the rest follows from that and
from the capped routing. Release 1.0 stays on full-25.
