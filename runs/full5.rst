==========================================
Run full-5: one make from a clean checkout
==========================================

Run full-5 is the first run that took the frozen RTL (commit d52c141) from
an empty build folder to the GDS and the whole sign-off with ``make``, in a
fresh clone of the repository. ``make place`` ran at commit 65a19ba with
8 threads; ``make signoff`` went on at 12 threads from commit 08f08cf, which
changes only stages after detailed placement, and from the ECO stage on at
commit 5b02384, which changes only ``flow/eco.tcl``. Each stage's stamp is
named by the content of its inputs, so the stages that had run stood for the
later commits. The constraints of commit 5e4bb35, which set the bound on
``scan_out`` only once a register reaches it, came after the run; at the
final netlist they give the same constraints.

What changed against run full-4
===============================

- Scan stitching rebuilds the fan-out trees of ``scan_en`` and the three
  domain resets by location (see the floorplan document, Scan chains). In
  full-4 the trees grouped their loads by name, so a buffer could serve
  flip-flops across the die, and sign-off found 1,234 pins over the slew
  limit on the ``scan_en`` fan-out.
- The stitching stage moves the gates that feed only the D pin of
  ``u_frame_control.running``, up to four levels back, onto the register.
  In this run it moved one gate (an inverter): the half adder behind it also
  feeds the ``start`` register, so the walk stopped there, and the
  comparison with ``ENABLE`` stayed at the left edge, where placement put it
  beside the APB synchronizer of ``running``.
- The clock controllers' flip-flops hang on a ``clkbuf_4`` of their own.
- The clk_link tree is driven from a ``clkbuf_16`` beside its mux (see
  below).
- A stage between the clock tree and its repair, ``flow/test_balance.tcl``,
  balances the three trees in shift (see below).
- ``scan_out`` has an output delay and a bound outside shift, with a
  ``[[crossing]]`` entry.
- Detailed routing runs to the end; a stage of its own counts the antenna
  violations; the ECO stage repairs setup and hold on the extracted
  parasitics.

Scan stitching
==============

The stage took 69 min 24 s at 8 threads (62 min in full-4); the electrical
repair is most of it::

    scan_stitch: scan_en fans out by location through 1170 buffers in 4 levels to 16566 loads
    scan_stitch: core_reset_n fans out by location through 292 buffers in 3 levels to 3427 loads
    [INFO RSZ-0034] Found 14266 slew violations.
    [INFO RSZ-0038] Inserted 11058 buffers in 12008 nets.

The repair found 14,266 slew violations against 14,826 in full-4, so most
of them lie elsewhere than in the rebuilt trees, on nets that synthesis
drives with small cells across the placed die.

Clock trees
===========

The clk_link tree was tried on the detailed placement of full-4 in a build
folder of its own, with latencies from the placement at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - clk_link root
     - Largest latency (ns)
     - Slew at the mux output (ns)
   * - The mux drives the tree's third level (full-4)
     - 2.83
     - 1.05
   * - The mux drives the tool's first buffer
     - 3.28
     - 0.76
   * - A ``clkbuf_16`` beside the mux drives the third level (kept)
     - 2.61
     - under 0.75

The tool puts its first buffer at the middle of the sinks, far from the mux
at the bottom edge, so the mux drove a long wire either way.

In shift, ``scan_clk`` reached the registers of the three trees at these
mean times (run full-5, estimated wires)::

    test_balance: before, mean scan_clk arrival at ss: core 4.924 ns link 3.816 ns apb 2.444 ns
    test_balance: link tree 1.107 ns early, 1 delay cells of 0.889 ns
    test_balance: apb tree 2.479 ns early, 3 delay cells of 0.893 ns
    test_balance: after, mean scan_clk arrival at ss: core 4.921 ns link 4.705 ns apb 5.047 ns
    test_balance: after, mean scan_clk arrival at ff: core 1.836 ns link 1.738 ns apb 1.874 ns

Setup after the tree and its repair, with estimated wires: clk_core -0.058 ns
(4 endpoints), clk_link +0.90 ns; hold +0.057 ns.

Global and detailed routing
===========================

Global routing took 5 min 11 s and left 149 overflows (met1 3, met2 86,
met3 34, met4 26), against 229 in full-4, with 9.29 m of wire. clk_core
setup read -1.244 ns there (250 endpoints), with the global routes'
estimates.

Detailed routing ran to the end at 12 threads in 57 min 36 s (65 min 38 s
for the stage):

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 66,496
     - 29,613
     - 26,788
     - 3,633
     - 603
     - 163
     - 67
     - 26
     - 9
     - 6
     - 0

Wire: met1 2.15 m, met2 2.39 m, met3 1.88 m, met4 0.70 m; 935,973 vias.

Antennas
========

1,035 nets break an antenna rule after detailed routing (1,141 at global
routing). The antenna stage only counts them: on the capped route of
full-4, repair after detailed routing inserted 2,709 diodes, moved 639
cells in legalization, and the router then reported DRT-1231 and 10,436
violations in its first round.

After the run, the global-route stage was tried on this run's clock-tree
database in a build folder of its own, with ``repair_antennas -ratio_margin
30 -allow_congestion``. Without ``-allow_congestion`` the repair had kept
ripping up nets near the overflow at the SRAM pins for over 20 minutes; with
it the stage finished in 3 minutes::

    [INFO GRT-0012] Found 1935 antenna violations.
    [INFO GRT-0302] Inserted 426 jumpers for 390 nets.
    [INFO GRT-0015] Inserted 4354 diodes.
    [INFO ANT-0002] Found 100 net violations.
    summary 5_1_global_route clk_core -1.228 -113.570 251 0.076 0.000 0

The detailed router then took that database, at 10 threads in a build
folder of its own, to 0 violations in 12 rounds (65.9 min; 67,737, 30,983,
28,012, 4,219, 578, 163, 131, 67, 21, 10, 2, 0), and 217 nets broke an
antenna rule after it, against 1,035 without the repair::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 217 net violations.

The global-route stage now runs that repair (commit after this run); no
whole run with sign-off has used it yet.

ECO
===

With OpenRCX parasitics the routed design had clk_core setup -0.290 ns
(23 endpoints, -1.93 ns in all) and hold +0.020 ns::

    summary 6_0_eco clk_core -0.290 -1.929 23 0.020 0.000 0
    [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    eco: 64 nets to route again

The hold repair added one buffer and the setup repair, which only sizes
gates and swaps pins, reached +0.001 ns on the placement's estimates of the
changed wires. The detailed router then stopped when its first round read
the stored wires of 142 nets that the repair had not touched::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3691.73, 773.33) end=(3704.61, 772.99), layer met1 on net core_reset_n_fanout_1_248_net
    (145 such lines, spread over the whole width of the die)

The same error had stopped the ECO rehearsals on the capped route of
full-4, so it does not come from an unfinished route. In the database the
net above holds a met1 path from (3691.73, 773.33) to (3704.61, 773.33) and
a separate 0.34 um vertical path from (3704.61, 772.99) to
(3704.61, 773.33); the router reads the start of the one and the start of
the other as one segment. The cause in the database's wire encoding was not
found. The run therefore went on with ``FLOW_ECO_REPAIR=0``: the ECO stage
extracted and reported, and the final database is the routed one without
the repair, at clk_core -0.290 ns (23 endpoints) and hold +0.020 ns with
OpenRCX parasitics.

Sign-off
========

``make signoff`` ran ``signoff run`` from 12:35 to about 14:01 (5,203 s for
the rtl check); :doc:`signoff` has its lines. SIGNOFF FAIL, 18 checks
passed. Against full-4, structure, crossings, constrained, LVS, the clock
tree's structure and the shift-mode port skew now pass, and the router's own
count is 0. What fails is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - full-4
     - full-5
   * - Setup, func and capture, ss
     - -0.568 ns, 62 endpoints
     - -0.687 ns, 45 endpoints (builder 6 to the packer); no repair after
       routing
   * - Hold, shift
     - -2.56 ns at ss
     - -0.125 ns at ss, -0.127 at tt, -0.114 at ff
   * - Hold, capture
     - pass
     - -0.006 ns at ff, one APB input
   * - Output hold in shift, output setup in capture
     - -2.02 ns, -13.6 ns
     - pass
   * - Slew, capacitance at ss
     - 1,234 and 11 pins
     - 1,071 and 13 pins
   * - Antenna
     - 1,034 nets
     - 1,034 nets
   * - Clock slew at tt (limit 150 ps)
     - 505 ps, 49 pins
     - 363 ps, 42 pins
   * - LVS
     - 41 shorts
     - clean
   * - Routing check
     - 272 met1 shorts, 3,715 met3 minimum area
     - 3,489 met3 minimum area, 3 NS_Metal
   * - KLayout DRC
     - 3,926 markers
     - 3,517 markers (3,489 m3.6)
   * - rtl
     - 7,662 registers differ
     - 7,662 registers differ

The power of the workload is 173.4 mW.

Own checks
==========

``make own-checks`` ran on the final database with the sign-off's
parasitics:

- ``scripts/scan_chains.sh``: PASS, 8 chains of 2,070 and 2,071 flip-flops,
  2 lockup latches, no chain ending on a synchronizer.
- ``scripts/scan_shift_sim.sh``: PASS, 0 mismatches in every chain.
- ``scripts/pulse_sdf.sh`` and ``scripts/pulse_test.sh``: PASS at ss and ff,
  2 full-width pulses per trigger at every probe for 10 phases of each
  domain; ``runs/pulse_test.txt`` is its result.
- ``scripts/utilization.sh``: 50.89% (cells, taps and macros over the core);
  repair and the trees added 14,179 cells.
- ``scripts/clock_tree.sh``: FAIL, as listed:

.. list-table:: Insertion delay and skew, late with derate, func and capture
   :header-rows: 1

   * - Corner
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - clk_link insertion (ns)
     - clk_link skew (ns)
     - Worst clock-tree slew (ns)
   * - ss_100C_1v60
     - 4.446 (limit 3.5)
     - 0.946 (limit 0.6)
     - 2.754 (limit 3.0)
     - 0.527 (limit 0.5)
     - 0.653 (limit 0.75)
   * - tt_025C_1v80
     - 2.460
     - 0.542
     - 1.528
     - 0.276
     - 0.426
   * - ff_n40C_1v95
     - 1.605
     - 0.347
     - 1.000
     - 0.169
     - 0.302

In full-4 clk_link took 3.126 ns at ss and seven clock-tree pins were over
0.75 ns; the driver beside the clk_link mux brought both under their limits.
In shift, ``scan_clk`` reaches its 16,565 registers between 4.597 and
5.929 ns at ss after the test-mode balance.

``runs/routed.png`` shows met1 to met4 of this run's GDS, drawn by
``scripts/layout_picture.py``.
