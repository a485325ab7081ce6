====
Runs
====

Each row is one run of the implementation flow. Timing is at ss_100C_1v60
with max RC for setup and at ff_n40C_1v95 with min RC for hold, with ideal
clocks, 5% derate and the clock uncertainty, and with wires estimated from
the placement. Every figure rests in part on the typical-only SRAM model and
is an estimate. Area is the standard-cell area without taps, and utilization
counts cells, taps and macros over the core. From the clock tree on, clocks
are propagated through the built trees, and from global routing on, wires
are estimated from the global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - clk_core WNS / TNS (ns)
     - clk_link WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - dev-1
     - Interim RTL with stand-ins for queue and stitch, ABC area script, 105,024 cells
     - Floorplan, global placement failed (GPL-0304), see :doc:`regions`
     - -
     - -
     - -
     - -
     - -
     - -
   * - dev-2
     - Interim RTL, ABC speed script, 71,745 cells
     - Global placement, repair stopped by hand after a stall, see :doc:`fanout`
     - -
     - -
     - -
     - 0.10
     - -
     - -
   * - dev-3
     - As dev-2, fan-out trees, slew limit 0.75 ns
     - Global placement and repair (41 min), not legalized
     - -3.60 / -249.9
     - +0.60 / 0
     - +0.11
     - 0.10
     - -
     - -
   * - full-1
     - Full RTL, ABC area script, 111,116 cells
     - Stopped in global placement to free the machine, see :doc:`synthesis`
     - -
     - -
     - -
     - -
     - -
     - -
   * - full-2
     - Full RTL, ABC speed script, 75,840 cells
     - Global placement and repair (50 min), lost to an error in the stage
       report
     - -
     - -
     - -
     - 0.10
     - -
     - -
   * - full-3
     - RTL of commit 4a3a677 (builder at its first full version), ABC speed
       script, 82,586 cells at synthesis
     - Global placement and repair (48 min); builders 5 and 6 outside their
       columns, see the floorplan check
     - -2.40 / -97.8 (133 endpoints)
     - +1.67 / 0
     - +0.13
     - 0.10
     - -
     - 2,957,597 with macros, 50%
   * - full-3
     - As above
     - Detailed placement with setup repair (5 min), see :doc:`placement`;
       builder guides not met
     - -0.246 / -3.71 (33 endpoints)
     - +1.49 / 0
     - +0.13
     - 0.10
     - -
     - 1,271,826 in 96,255 cells, 2,959,085 with macros and taps, 50.5%
   * - cts-dev-1 to cts-dev-4
     - Scan-stitched copy of full-3's detailed placement
     - Clock tree and repair, in a build folder of their own, see
       :doc:`clock_tree`
     - -0.12 to -0.23 after repair
     - +0.61 to +1.37
     - +0.06 to +0.10
     - -
     - -
     - -
   * - full-4
     - RTL of commit d52c141 (frozen), 80,941 cells at synthesis
     - Global placement (7 min), scan stitching and repair (62 min), detailed
       placement (3.5 min), clock tree and repair (3.5 min), global routing
       (9 min, see :doc:`routing`), detailed routing capped at rounds 0 to 4
       (54 min), ECO stage without repair, fill and GDS
     - -0.141 / -1.31 (22) placed; -0.050 / -0.07 (4) after the tree;
       -1.228 / -133.7 (268) at global routing; -0.313 / -3.03 (29)
       routed and extracted
     - +1.05 placed; +0.94 after the tree; +0.31 at global routing; +1.05
       routed
     - +0.06 after the tree; -0.003 (1 endpoint) routed
     - 229 at global routing
     - 553 router violations; 3,926 KLayout markers at sign-off
     - 2,982,059 with macros and taps, 51% after the tree
   * - full-5
     - RTL of commit d52c141 (frozen), 80,941 cells at synthesis; one make
       from an empty build folder in a fresh clone, see :doc:`full5`
     - Synthesis (9.7 min), global placement (5.8 min), scan stitching and
       repair (69 min), detailed placement (4.4 min), clock tree, test-mode
       balance and repair (9.7 min), global routing (7.9 min), detailed
       routing to 0 violations (65.6 min), ECO stage without repair, fill
       and GDS; sign-off, see :doc:`signoff`; hand-off views, see
       :doc:`handoff`
     - -0.197 / -1.14 (15) placed; -0.058 / -0.09 (4) after the tree;
       -1.244 / -114.7 (250) at global routing; -0.290 / -1.93 (23)
       routed and extracted
     - +1.05 placed; +0.90 after the tree; +0.26 at global routing; +0.96
       routed
     - +0.057 after the tree; +0.020 routed
     - 149 at global routing
     - 0 router violations; 3,517 KLayout markers at sign-off
     - 2,972,911 with macros and taps, 50.9% final
   * - full-6
     - RTL of commit 8e591cf (changes after the freeze), 80,448 cells at
       synthesis; see :doc:`full6`
     - Synthesis (8.8 min); from commit 18df7f2 at 8 threads: floorplan,
       global placement with the groups spread over their guides (3.3
       min), scan stitching and repair (11.6 min), detailed placement and
       repair (12.7 min), trees, test-mode balance and repair (20.6 min),
       hold in shift and capture (5.9 min); global routing stopped after
       32 min
     - -9.020 / -340.6 (149) stitched; -1.662 / -93.8 (258) placed;
       -1.139 / -40.4 (129) after the tree
     - +1.429 stitched; +0.921 placed; +0.713 after the tree
     - +0.054 after the tree; scan_clk in shift -0.153 before and +0.050
       after its repair
     - -
     - -
     - 3,211,457 with macros and taps, 55% after the tree
   * - full-7
     - As full-6; flow of commit 2c27cfa (stitch channel 130 um); see
       :doc:`full7`
     - Floorplan, global placement (3.7 min), scan stitching (9.5 min) at
       4 threads; detailed placement (7.2 min), trees, balance and repair
       (16.3 min), hold in the test modes and global routing (4.4 min,
       commit 3e9c897) at 12 threads; stopped in the antenna repair
     - -2.580 / -228.8 (212) stitched; -0.343 / -19.2 (127) placed;
       -0.762 / -23.5 (67) after the tree; -3.611 / -536.0 (857) at global
       routing
     - +1.497 stitched; +1.297 placed; +0.961 after the tree; +0.245 at
       global routing
     - +0.053 after the tree; -0.093 (27) at global routing
     - 235,643
     - -
     - 3,234,897 with macros and taps, 55% at global routing
   * - full-8
     - As full-6; flow of commit beafe35 (guide insets 15, 10 and 5 um);
       see :doc:`full8`
     - Floorplan to global routing at 12 threads; stopped in the antenna
       repair of the global-route stage
     - -2.647 / -251.6 (215) stitched; -0.391 / -11.9 (72) placed; -0.322
       / -7.2 (48) after the tree; -2.589 / -250.6 (457) at global routing
     - +1.497 stitched; +0.270 placed; -5.909 / -59.9 (58) at global
       routing
     - +0.059 after the tree; -0.047 (13) at global routing
     - 191,443
     - -
     - 1,585,579 of standard cells placed, 80% of it in the builder band
   * - full-9
     - As full-6; builders' columns down between the row U queues, spread
       over their free area, link band 80 um; see :doc:`full9`
     - Floorplan to global routing at 12 threads; detailed routing at 9
       threads stopped in its first round (285,148 violations at 40%)
     - -3.773 / -224.0 (165) stitched; -0.643 / -37.6 (169) placed;
       -0.649 / -19.8 (51) after the tree; -3.341 / -268.9 (507) at global
       routing, -2.876 / -312.6 (577) after its antenna repair
     - +1.275 stitched; -0.171 (1) placed; +0.031 after the tree; -2.167 /
       -21.3 (31) at global routing
     - +0.069 (scan_clk in shift) after the tree
     - 165,530
     - -
     - 55% after detailed placement; half-perimeter wire 8.641 m at global
       placement
   * - full-10
     - As full-6; builders placed by the global placer in their guides
       from 15 above the bottom of row U; see :doc:`full10`
     - Floorplan to the stitch stage at 6 threads, stopped in detailed
       placement at 14
     - -2.474 / -116.5 (99) stitched
     - +1.636 stitched
     - -
     - probe 235,155
     - -
     - half-perimeter wire 7.301 m at global placement
   * - full-11
     - As full-10, guides from the middle of row U; see :doc:`full11`
     - Floorplan to the stitch stage at 7 threads, stopped in detailed
       placement at 14
     - -3.767 / -144.4 (82) stitched
     - +1.550 stitched
     - -
     - probe 229,835; 99,793 with the improvement pass
     - -
     - half-perimeter wire 6.492 m at global placement
   * - full-12
     - As full-11, with the improvement pass after legalization; see
       :doc:`full12`
     - Detailed placement to global routing at 14 threads, from full-11's
       stitch database; stopped after global routing
     - -0.846 / -38.4 (94) placed; -2.362 / -170.4 (277) after the tree;
       -4.912 / -677.3 (358) after its repair; -14.997 / -3,039.1 (696) at
       global routing
     - +0.844 placed; +0.171 after the tree's repair; -6.543 / -54.5 (38)
       at global routing
     - +0.051 after the tree; scan_clk +0.050 in shift
     - 229,017
     - -
     - 54% after detailed placement; half-perimeter wire 7.616 m placed
   * - full-13
     - As full-12, global placement without cell padding; see
       :doc:`full13`
     - Global placement to global routing at 14 threads; stopped after
       global routing
     - -2.606 / -125.6 (76) stitched; -1.215 / -73.7 (171) placed; -3.996
       / -597.5 (307) after the tree's repair; -15.394 / -2,488.3 (597) at
       global routing
     - +1.410 stitched; -0.138 (2) placed; +0.239 after the tree's
       repair; -4.809 / -89.4 (46) at global routing
     - +0.048 after the tree; scan_clk +0.050; -0.006 (1) at global
       routing
     - 146,452 (probe on the legal placement 66,073)
     - -
     - 54% after detailed placement; half-perimeter wire 6.496 m at
       global placement, 7.132 m placed
   * - full-14
     - As full-13, no placement blockage; see :doc:`full14`
     - Floorplan to global routing at 8 threads; stopped after global
       routing
     - -2.898 / -126.3 (81) stitched; -1.058 / -54.6 (102) placed; -5.532
       / -526.2 (326) after the tree's repair; -14.142 / -3,382.6 (695) at
       global routing
     - +1.525 stitched; +0.765 placed; +0.157 after the tree's repair;
       -5.268 / -12.1 (13) at global routing
     - +0.053 after the tree; scan_clk +0.057; -0.115 (18) at global
       routing
     - 137,393 (probe on a scratch legal placement 56,677)
     - -
     - 54% after detailed placement; half-perimeter wire 6.656 m at
       global placement, 6.908 m placed
   * - full-15
     - RTL of commit 30f697f (packer change after the second freeze),
       80,611 cells; the packer's guide kept by the global placer, the read
       chain bounded by one pclk period; see :doc:`full15`
     - Floorplan to global routing at 8 threads, three rounds of detailed
       routing at 12 threads (171,177, 98,388, 90,428 violations), stopped
     - -1.233 / -47.9 (92) stitched; -0.178 / -3.7 (47) placed; -0.580 /
       -32.1 (119) with the trees; +0.029 after the tree's repair; -1.169 /
       -50.8 (155) at global routing
     - +1.489 stitched; +1.290 placed; +1.104 after the tree's repair;
       +0.445 at global routing
     - +0.076 after the tree; scan_clk +0.052 (shift), +0.061 (capture);
       +0.009 at global routing
     - 27,123 (probes on trial placements of full-14's netlist: 27,840 to
       38,678)
     - 90,428 router violations after three rounds
     - 54% after detailed placement
   * - full-16
     - As full-15, the framer held under the output buffer with the link
       counters; see :doc:`full16`
     - Floorplan to global routing at 6 threads, then detailed routing
       at 6 threads (165,610 and 103,009 violations in two rounds), stopped;
       again at 12 threads, four rounds (165,610, 103,009, 96,013, 85,242
       at 30% of the fourth), stopped
     - -1.233 / -47.9 (92) stitched; -0.115 / -1.2 (20) placed; -0.754 /
       -33.0 (119) with the trees; -0.356 / -6.5 (39) after the tree's
       repair; -1.176 / -66.3 (182) at global routing
     - +1.361 stitched; +1.721 placed; +1.648 after the tree's repair;
       +1.253 at global routing
     - +0.050 after the tree; scan_clk +0.050 (shift), +0.053 (capture);
       -0.113 (16) at global routing
     - 25,459 (probe on its legal placement 31,182)
     - 96,013 router violations after three rounds
     - 54% after detailed placement
   * - full-17
     - As full-16, queue 5 mirrored (undone after the run); see
       :doc:`full17`
     - Floorplan to global routing at 8 threads, stopped
     - -1.618 / -58.3 (122) stitched; -0.190 / -3.4 (36) placed; -0.009 (1)
       after the tree's repair; -0.433 (2) after the shift mode's hold repair;
       -2.263 / -33.3 (119) at global routing
     - +1.129 at global routing
     - +0.053 after the tree; -0.161 (29) at global routing
     - 27,951
     - -
     - -
   * - full-18
     - As full-16, the packer's guide in the row U gap between queues 2
       and 4; see :doc:`full18`
     - Floorplan to global routing at 14 threads, stopped
     - -1.579 / -37.2 (57) stitched; -0.128 / -1.5 (18) placed; -0.580 /
       -11.7 (66) with the trees; +0.283 after the tree's repair; -1.042 /
       -52.8 (182) at global routing
     - +1.250 stitched; +1.662 placed; +1.620 after the tree's repair;
       +1.126 at global routing; pclk -2.026 / -5.3 (5) at global routing
     - +0.058 after the tree; scan_clk +0.346 (shift), +0.053 (capture);
       +0.018 at global routing
     - 26,340 (probe on its legal placement 31,360)
     - -
     - builder guides 55 to 60% after detailed placement
   * - full-19
     - As full-18, stitch channel 80 um; see :doc:`full19`
     - Floorplan to global routing at 14 threads, stopped
     - -1.586 / -43.6 (68) stitched; -0.158 / -2.2 (23) placed; -0.384 /
       -10.0 (50) with the trees; +0.320 after the tree's repair; -0.675 /
       -26.8 (113) at global routing
     - +0.995 stitched; +1.421 placed; +1.267 after the tree's repair;
       +0.853 at global routing; pclk -1.923 / -5.1 (5) at global routing
     - +0.051 after the tree; scan_clk +0.051 (shift), +0.142 (capture);
       +0.047 at global routing
     - 23,697
     - -
     - builder guides up to 87% at their foot after detailed placement
   * - full-20
     - As full-19 with a core 8% larger each way, 6,938,473 um2 of die
       (trial, not committed); see :doc:`full20`
     - Floorplan to global routing at 7 threads, then detailed routing
     - -3.466 / -195.5 (196) stitched; -0.099 / -0.6 (25) placed; -0.361 /
       -7.4 (35) after the tree's repair; -1.001 / -76.2 (237) at global
       routing
     - +1.264 stitched; +1.414 placed; +1.398 after the tree's repair;
       +0.859 at global routing; pclk -2.180 / -4.2 (4) at global routing
     - +0.051 after the tree; scan_clk +0.050 (shift), +0.054 (capture);
       +0.087 at global routing
     - 9,932
     - see :doc:`full20`
     - 38.8% at the floorplan
   * - full-21
     - As full-19, the row L queues 40 um lower; see :doc:`full21`
     - Floorplan to global routing at 6 threads, then detailed routing
       at 6 threads (149,445, 82,586 and 79,752 violations in three
       rounds), stopped; again from global routing at 10 threads with six
       rounds (28,794 left, 2 h 37 min), ECO stage without repair, GDS and
       the whole sign-off (SIGNOFF FAIL, 22 checks passed, runs/signoff.rst)
     - -1.644 / -40.3 (70) stitched; -0.116 / -0.8 (22) placed; -0.448 /
       -9.0 (64) with the trees; +0.457 after the tree's repair; -0.949 /
       -19.5 (83) at global routing; -0.608 at the sign-off (ss, func)
     - +1.137 stitched; +1.565 placed; +1.460 after the tree's repair;
       +0.824 at global routing; pclk -2.345 / -8.9 (6) at global routing,
       -0.956 at the sign-off (func), -1.671 (shift)
     - +0.078 after the tree; scan_clk +0.051 (shift), +0.054 (capture);
       +0.021 at global routing; -0.121 (shift, ff) at the sign-off
     - 17,979 (probe on its legal placement 22,208)
     - 28,794 router violations after six rounds; the sign-off's routing
       check 23,733 markers, DRC about 10,680, LVS 204 shorts
     - 45.2% at the floorplan, 54.9% final
   * - full-22
     - As full-21 without the builders' guides (a measurement); see
       :doc:`full22`
     - Global placement to detailed placement at 5 threads on full-21's
       scan database, then a global-routing probe; stopped there
     - -3.359 / -78.9 (112) stitched; -0.066 / -0.4 (10) placed
     - +1.230 stitched; +1.554 placed
     - -
     - probe on its legal placement 12,595, 8,132 of it over the SRAMs
     - -
     - 45.2% at the floorplan; the floorplan check fails its APB-column
       item (119 builder registers there)
   * - full-21 routing, 30 rounds
     - full-21's database after the trees (a trial); see
       :doc:`global_route_rounds`
     - Global routing with 30 rounds and no non-default rules, 4 threads
       (51 min)
     - -5.86 (all clocks, func constraints) with the global routes
     - -
     - -
     - 14,991 (full-21: 17,979), 12.96 m
     - -
     - -
   * - full-21 routing, beyond six rounds
     - full-21's global routing and routed database (trials); see
       :doc:`routing_continue`
     - Uncapped detailed routing at 10 threads, stopped in round 9;
       single steps at 5 threads from the routed database
     - -
     - -
     - -
     - -
     - 24,410 after round 8; 24,466 after four single steps
     - -
   * - full-23
     - full-21's netlist and global placement, cells moved off the SRAM
       rows, global-routing shares 0.20, 0.15, 0.05 and 0.05; see
       :doc:`full23`
     - Stitch to global routing at 14 threads, then detailed routing,
       stopped in its fourth round (151,114, 104,957 and 101,150)
     - -1.644 / -41.0 (70) stitched; -0.094 / -0.6 (7) placed; -0.298 /
       -8.0 (57) with the trees; -0.472 / -21.8 (121) at global routing,
       -0.787 / -24.5 (127) after the antenna repair
     - +1.648 placed; +1.082 at global routing; pclk -1.611 / -5.5 (5)
     - +0.060 at global routing
     - 2,718 (1,620 over the SRAMs), 10.41 m; with full-21's shares
       15,544
     - stopped at 74,913 in round 3 (full-21: 43,419)
     - -
   * - full-24
     - As full-23 with met1's share back at 0.45 and met2 at 0.20; see
       :doc:`full24`
     - Global routing and detailed routing at 14 threads from full-23's
       database after the trees
     - -0.553 / -19.3 (100) at global routing, -0.654 / -22.5 (107)
       after the antenna repair
     - +1.088 at global routing; pclk -1.763 / -6.2 (5) after the antenna
       repair
     - +0.057 at global routing
     - 9,140 (5,631 over the SRAMs), 10.79 m
     - 133,658, 78,380, 75,262, 38,264 and 25,226 after rounds 0 to 4;
       cut off in round 5 with its machine, no routed database
     - -
   * - full-25
     - RTL 30f697f from synthesis in an empty build folder; the flow of
       full-24 with the clk_core taps held under 0.3 ns and a pclk branch
       level; see :doc:`full25`
     - Synthesis to sign-off and hand-off at 12 threads, detailed routing
       capped at six rounds
     - -0.094 / -0.6 (7) placed; -0.444 / -17.9 (121) at global routing,
       -0.516 / -15.4 (96) after the antenna repair
     - +1.087 at global routing; pclk -1.811 / -6.5 (5) after the antenna
       repair
     - +0.052 at global routing
     - 9,031 (5,418 over the SRAMs), 10.86 m
     - 20,608 router violations after six rounds; sign-off 19,818
       routing and 6,580 DRC markers
     - -
   * - full-26
     - As full-25 with a buffer beside each weak gate of a long net at
       stitching; see :doc:`full26`
     - Stitch to global routing at 3 threads from full-25's global
       placement, stopped before detailed routing
     - -0.163 / -1.8 (34) placed; -0.728 / -23.6 (107) at global
       routing, -0.657 / -21.4 (100) after the antenna repair
     - +0.988 at global routing; pclk +8.621 after the antenna repair
     - +0.021 at global routing
     - 9,231, 10.79 m
     - -
     - -
   * - full-27
     - As full-26 with every gate at its largest size and the SRAM read
       pins buffered (a trial, not kept); see :doc:`full26`
     - Stitch to global routing at 3 threads, stopped before detailed
       routing
     - -0.300 / -4.6 (34) placed; -0.693 / -39.6 (124) at global
       routing, -0.659 / -37.3 (111) after the antenna repair
     - +0.957 at global routing; pclk +8.438 after the antenna repair
     - +0.028 at global routing
     - 9,393, 10.78 m
     - -
     - -
   * - full-28
     - As full-26 with the clk_core trunk inverters halfway to their taps
       under two roots (a trial, not kept); see :doc:`full28`
     - Tree to global routing at 3 threads from full-26's detailed
       placement, stopped before detailed routing
     - -0.489 / -16.7 (64) after the tree; -0.651 / -35.0 (110) after the
       antenna repair
     - +0.989 at global routing; pclk +8.441 after the antenna repair
     - -0.025 (9) at global routing
     - 8,746, 10.79 m
     - -
     - -
   * - full-29
     - full-25's routed database through the ECO stage of commit 2507c68;
       see :doc:`full29`
     - ECO repair in three modes, six rounds of routing, final stage and
       sign-off at 12 threads
     - -0.124 (1 endpoint) after the ECO's extraction; sign-off func
       -0.287 on the pclk read chain, clk_core -0.124
     - -
     - +0.106 after the ECO's extraction; sign-off shift -0.025 at ss
     - (full-25's)
     - 13,911 router violations after six rounds; sign-off 519 open nets,
       175 LVS shorts
     - -
   * - full-30
     - As full-26 with the guides of builders 3 and 4 ended at the builder
       band, out of the row U gap (a trial, not kept); see :doc:`full30`
     - Floorplan to global routing at 6 threads from full-25's synthesis,
       stopped in the antenna repair of global routing
     - -0.132 / -0.8 (13) placed; +0.040 after the trees' repair; -0.566 /
       -28.4 (119) at global routing
     - +1.153 at global routing
     - -0.026 (8) at global routing
     - 9,323, 10.84 m
     - -
     - -
   * - full-31
     - RTL ed234bd from synthesis in an empty build folder, the flow of
       commit 72cf008; see :doc:`full31`
     - Synthesis to round 2 of detailed routing at 12 threads, stopped
     - -0.144 / -8.4 (120) placed; -0.011 / -0.0 (2) after the trees'
       repair; -1.353 / -101.3 (583) after the antenna repair
     - +1.113 at global routing
     - -0.065 (11) after the antenna repair
     - 17,678, 11.23 m
     - 174,105 and 111,529 after rounds 0 and 1
     - -
   * - full-32
     - RTL 42c3b79, same flow; see :doc:`full31`
     - Synthesis to detailed placement, stopped
     - -4.740 / -8,519 (5,939) after stitching
     - -
     - -
     - -
     - -
     - -
   * - full-33
     - RTL 7ca88ac from synthesis in an empty build folder, same flow,
       detailed routing capped at four rounds; see :doc:`full33`
     - Synthesis to sign-off at 12 threads
     - -0.082 / -2.8 (117) placed; -0.122 / -0.4 (7) after the trees'
       repair; -1.394 / -134.1 (685) after the antenna repair; -0.587 /
       -29.5 (202) after extraction
     - +1.417 after extraction
     - -0.083 (38) after extraction
     - 20,250, 11.45 m
     - 70,556 router violations after four rounds; sign-off 43,598
       routing and 22,709 DRC markers
     - 943,104 at synthesis
