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
