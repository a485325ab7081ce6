=====================================
Clock trees: trunk, taps and collapse
=====================================

The clock-tree stage (``flow/cts.tcl``) was developed on a scan-stitched copy
of the detailed placement of run full-3 (RTL of commit 4a3a677), in a build
folder of its own, and then run on the current RTL as run full-4. All
latencies are at ss_100C_1v60 with wires estimated from the placement, from
the clk_core or clk_link pin to the register clock pins, and they leave out
the ten flip-flops of the two controllers, which sit before the gate.

cts-dev-1
=========

The clk_core mux (``mux2_2``) drove a root buffer at the top centre, which
drove a vertical trunk to two spine buffers at the mean height of the sinks.
Each spine fed four tap buffers, and the tool built a tree below each tap.
The clk_link and APB muxes were the roots of plain trees.

The first repair after the tree stopped at paths that no register takes::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: clkload17/Y (internal path endpoint)
     1    0.30    2.34    2.04   12.36 ^ u_occ_link.u_mux.u_mux/X (sky130_fd_sc_hd__mux2_2)
                                 -5.39   slack (VIOLATED)

In the flow mode ``scan_en`` and ``test_mode`` are free, and the bound of
10 ns from them reached every clock pin through the root muxes' selects. A
false path through the three select pins, in the flow mode only, removed
these paths. The same report shows the clk_link mux driving the wire to its
tree's first buffer with a slew of 2.34 ns.

Latencies ran from 3.41 to 4.57 ns for clk_core. The worst clock path had
seven buffer stages after the mux, and two of them did nothing but repeat:
the root buffer fed only the two spine buffers, and each tap fed only the
first buffer of the tool's tree, placed beside it::

     1    0.00    0.06    0.31    0.41 ^ u_occ_core.u_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     1    0.01    0.16    0.37    0.78 ^ u_occ_core.u_mux.u_mux/X (sky130_fd_sc_hd__mux2_2)
     2    0.12    0.21    0.40    1.18 ^ clk_core_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.35    0.54    0.66    1.84 ^ clk_core_trunk_right/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.02    0.08    0.49    2.33 ^ clk_core_tap_7/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.16    0.26    0.40    2.73 ^ clkbuf_0_clk_core_tap_7_out/X (sky130_fd_sc_hd__clkbuf_16)

cts-dev-2 to cts-dev-4
======================

The root muxes are sized up to ``mux2_8`` and drive the trunk (clk_core) or
their trees (clk_link, APB) themselves, and the first buffer under each tap
is taken out. Further steps were tried one at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core latency (ns)
     - clk_link latency (ns)
   * - cts-dev-1
     - As above
     - 3.41 to 4.57
     - 2.97 to 3.47
   * - cts-dev-2
     - ``mux2_8`` roots, first tap buffer out, a buffer beside the clk_link
       mux
     - 3.07 to 4.06
     - 3.22 to 3.60
   * - cts-dev-3
     - No buffer beside the clk_link mux; every root that drives two
       buffers or fewer drives their loads
     - up to 4.10
     - up to 3.08
   * - cts-dev-4
     - As cts-dev-3, with sink clusters of 40 within 100 um
     - up to 4.11 (median 3.47)
     - up to 3.53

In cts-dev-3 tap 1 took over the 16 buffers of the tree's second level and
needed 0.97 ns with a slew of 0.69 ns, as much as the two stages it replaced.
Larger sink clusters (cts-dev-4) lengthened the leaf nets and the clk_link
tree. The stage kept the steps of cts-dev-3 with a limit of one buffer for
the taps and two for the clk_link mux, and the tool's default clusters.

full-4
======

After the tree of run full-4, before repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Median (ns)
     - 90th percentile (ns)
     - Largest (ns)
     - Limit (ns)
   * - clk_core
     - 15,979
     - 3.58
     - 3.90
     - 4.05
     - 3.5
   * - clk_link
     - 505
     - 2.76
     - 2.87
     - 2.88
     - 3.0
   * - pclk
     - 91
     - 1.37
     - 1.38
     - 1.38
     - None

clk_core misses its insertion limit by 0.55 ns, and its spread of about 1 ns
misses the skew limit of 0.6 ns. The latest sinks are the core counters in
``u_apb``, which count events from every builder and sit at the left edge,
far from the spine's centre. The clk_link tree serves the link counters at the
left edge too, from a root at the bottom right of centre. These figures rest
on estimated wires. The routed and extracted figures come from
``scripts/clock_tree.sh``.

full-5
======

Run full-5 added a ``clkbuf_16`` beside the clk_link mux, a buffer for the
controllers' own flip-flops and the test-mode balance of the three trees
(see :doc:`full5`). Routed and extracted, at ss_100C_1v60: clk_core
insertion 4.446 ns and skew 0.946 ns (limits 3.5 and 0.6), clk_link 2.754 ns
and 0.527 ns (limits 3.0 and 0.5), and no clock-tree pin over 0.75 ns. The
latest clk_core sinks are still the core counters in ``u_apb`` at the left
edge.

Own trees by location
=====================

The runs cts-dev-5 to cts-dev-8 built every tree in ``flow/cts.tcl`` without
the tool's tree builder, on a copy of run full-5's detailed placement
(``3_3_detail_place.odb``) in a build folder of their own, at 4 threads. All
figures in this section are at ss_100C_1v60, late with the 5% derate, with
wires estimated from the placement and the mode pins at their functional
values, from the pin through the controller to every register and SRAM clock
pin. Clock-pin slews at tt_025C_1v80 come from an OpenROAD run with the tt Liberty
and the nominal wire values. The budget that the runs worked towards is
derived in Clocks, resets and modes, section Clock trees.

Run full-5's tree, measured the same way, had its latest sinks 0.25 ns
earlier than the sign-off extraction gave (4.196 against 4.446 ns). Over all
clk_core pins the sign-off parasitics put the arrivals 5.2% (median) to 6.3%
(90th percentile) later and the slews within 2%, which set the estimated
budget of 3.25 ns.

cts-dev-5
=========

Leaves of 20 sinks within 150 um, branches of 10 leaves and taps of 8
branches, all ``clkbuf_16`` and grouped by location, under the two spine
buffers of full-5. The spine buffers now drove 7 and 8 taps spread over the
die, with 0.80 and 0.87 pF::

    clk_core_trunk_right/X  clkbuf_16  fanout 7  arrival 2.132 ns  slew 1.195 ns
    clk_core_tap_6/X        clkbuf_16  fanout 7  arrival 3.284 ns  slew 0.666 ns

Fewer levels did not help while each level took 0.45 to 1.2 ns.

cts-dev-6
=========

The levels above the branches became inverters. ``clk_core_root``
(``clkinv_16``) beside the mux drives a vertical trunk to six ``clkinv_16`` at
the mean height of the taps, each driving one group of taps (``clkinv_16``).
The branches stay ``clkbuf_16`` and the leaves are ``clkinv_8``, so the tree
has four inverting levels. A ``clkinv_16`` takes about 0.16 ns plus 0.8 ns/pF
at ss against 0.30 ns plus 1.0 ns/pF for a ``clkbuf_16``, and the mux, which
drove the whole trunk in full-5, now drives one inverter beside it. The
latest sink moved 1.16 ns earlier. With 20 pins a leaf reached 0.160 ns at
tt, and 137 of 1,013 leaves were over 0.12 ns, so the leaves went down to 14.

cts-dev-7
=========

Leaves of 14, eight trunk groups, and a balance that made early cells
smaller in rounds, timing after each and putting back every cell whose latest
sink had passed the tree's latest. The first version timed in the flow mode,
where the mode pins are free and their input delays reach the sinks through
the root muxes' selects. It read 4.787 ns for a latest sink at 3.352 ns and
slowed the latest path itself. With the mode pins held at their functional
values, the resized cells lost the estimated wires of their nets::

    arrival at clk_core_leaf_161/Y  3.490 ns
    after replace_cell              3.345 ns
    after estimate_parasitics       3.449 ns

With the wires estimated again after each round, putting a cell back loaded
its parent again and made its neighbours late, so the latest sink rose from
3.352 to 3.498 ns with the spread unchanged, and the stage took 15 min 25 s.

cts-dev-8
=========

The balance decides each level once, on the estimate before it: it predicts
the delay that a smaller size adds from the cell's drive resistance per pF
and the load of its net, takes the smallest size whose added delay fits the
cell's lead, applies all of them and estimates the wires again. The stage
log::

    cts: clk_core_root before balance, 15989 sinks at ss: earliest 2.592, median 2.988, 90th percentile 3.148, latest 3.352 ns, spread 0.759 ns
    cts: 26 cells of clk_core_tap made smaller
    cts: 19 cells of clk_core_branch made smaller
    cts: 250 cells of clk_core_leaf made smaller
    cts: clk_core_root after balance, 15989 sinks at ss: earliest 2.772, median 3.080, 90th percentile 3.227, latest 3.270 ns, spread 0.499 ns

The smaller taps unload the trunk nets, so the latest sink moved earlier too.
The stage took 3 min 55 s. A second round of the balance changed 26 more
cells and left the figures within 5 ps. Twelve trunk groups (3.322 and
0.614 ns), taps of 8 branches (3.323 and 0.613 ns), and one more size for
the smallest cells with a slew limit of 0.6 ns (3.329 and 0.553 ns) were
worse, and were not kept.

.. list-table:: clk_core, estimated wires
   :header-rows: 1

   * - Run
     - Earliest (ns)
     - Median (ns)
     - 90th percentile (ns)
     - Latest (ns)
     - Spread (ns)
     - Clock pins at tt (ns)
   * - full-5
     - 3.334
     - 3.711
     - 4.045
     - 4.196
     - 0.862
     - 0.208
   * - cts-dev-5
     - 3.808
     - 4.189
     - 4.318
     - 4.486
     - 0.678
     - 0.135
   * - cts-dev-6
     - 2.651
     - 3.067
     - 3.256
     - 3.321
     - 0.670
     - 0.160
   * - cts-dev-7, before the balance
     - 2.592
     - 2.988
     - 3.148
     - 3.352
     - 0.759
     - not measured
   * - cts-dev-7, rounds of resizing
     - 2.750
     - 3.060
     - 3.266
     - 3.498
     - 0.748
     - not measured
   * - cts-dev-8
     - 2.772
     - 3.080
     - 3.227
     - 3.270
     - 0.499
     - 0.130
   * - Budget
     -
     -
     -
     - 3.25
     - 0.50
     - 0.150

.. list-table:: clk_link, estimated wires
   :header-rows: 1

   * - Run
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
     - Spread (ns)
     - Clock pins at tt (ns)
   * - full-5
     - 2.240
     - 2.606
     - 2.740
     - 0.500
     - 0.324
   * - cts-dev-5
     - 2.280
     - 2.637
     - 2.671
     - 0.392
     - 0.108
   * - cts-dev-6
     - 1.956
     - 2.222
     - 2.308
     - 0.352
     - 0.120
   * - cts-dev-8
     - 1.919
     - 2.193
     - 2.296
     - 0.377
     - 0.110
   * - Budget
     -
     -
     - 2.41
     - 0.40
     - 0.150

The latest clk_core sink of cts-dev-8 is a builder 0 register at the top of
the die, and the SRAM clock pins lie between 2.797 and 3.215 ns. The latest
clk_link sinks are the link counters at the left edge, 2,400 um from the
mux, and their branch took 0.72 ns.

Test-mode balance and repair
============================

``flow/test_balance.tcl`` now walks the trees through inverters as well as
buffers. On the tree of cts-dev-8::

    test_balance: before, mean scan_clk arrival at ss: core 4.300 ns link 3.405 ns apb 2.289 ns
    test_balance: link tree 0.895 ns early, 1 delay cells of 0.888 ns
    test_balance: apb tree 2.011 ns early, 2 delay cells of 0.892 ns
    test_balance: after, mean scan_clk arrival at ss: core 4.297 ns link 4.294 ns apb 4.037 ns
    test_balance: after, mean scan_clk arrival at ff: core 1.640 ns link 1.600 ns apb 1.480 ns

Run full-5 needed four delay cells to meet a core mean of 4.921 ns. The
repair stage (``flow/cts_repair.tcl``) then left the tree as it was, with
the same latencies to 1 ps:

.. list-table:: After repair, estimated wires
   :header-rows: 1

   * - Run
     - clk_core setup at ss
     - Hold at ff
   * - full-5
     - -0.058 ns, 4 endpoints
     - +0.057 ns
   * - cts-dev-8
     - -0.103 ns, 17 endpoints (-0.561 ns in all)
     - +0.055 ns

The worst path launches at 3.20 ns and is captured at 2.90 ns, so the early
and late derates on a 3 ns tree cost it about 0.3 ns.

Global routing
==============

``flow/global_route.tcl`` ran on the repaired database in 10 min 32 s. It
left 230 overflows (met1 13, met2 152, met3 41, met4 24) with 9.27 m of wire,
against 149 and 9.29 m in full-5, and the antenna repair put 28 of its
4,274 diodes on clock nets. With the global routes' wire estimate the trees
are later by about 6%:

.. list-table:: cts-dev-8 at global routing, ss_100C_1v60, late with derate
   :header-rows: 1

   * - Clock
     - Earliest (ns)
     - Median (ns)
     - 90th percentile (ns)
     - Latest (ns)
     - Spread (ns)
   * - clk_core
     - 2.942
     - 3.260
     - 3.379
     - 3.471
     - 0.530
   * - clk_link
     - 2.008
     - 2.277
     - 2.381
     - 2.387
     - 0.379

clk_core setup read -1.488 ns there (269 endpoints), against -1.244 ns (250)
in full-5::

    summary 5_1_global_route clk_core -1.490 -124.750 269 0.042 0.000 0

Not measured
============

The latest clk_core sink of cts-dev-8 lies 0.03 ns under the insertion limit
at global routing, so the tree meets the limit only if extraction adds
nothing to the global routes' estimate. No run has routed these trees in
detail and extracted them, so the insertion, skew and slew with sign-off
parasitics are not known, and ``scripts/clock_tree.sh`` has not run on them.
The runs used full-5's placement, with the core counters at the left edge.
The RTL that places them beside their builders and the link counters beside
the framer has not been run through the trees.
