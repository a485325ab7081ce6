===============================================================
Run full-25: the whole flow from a clean build folder, to sign-off
===============================================================

Run full-25 takes the RTL of commit 30f697f from synthesis to the GDS and
the sign-off in an empty build folder, with the flow of commit 873137c
(``make signoff FLOW_THREADS=12 FLOW_DRT_END_ITER=5 FLOW_ECO_REPAIR=0
SIGNOFF_JOBS=14``, then ``make handoff FLOW_THREADS=4``). Its flow is that
of full-24 (runs/full24.rst: cells off the SRAM rows, global-routing shares
0.45, 0.20, 0.05 and 0.05) with two changes to the clock trees, each from
full-21's routed trees (doc/clocking.rst):

- the balance keeps a clk_core tap's output slew at ss under 0.3 ns on the
  placement's estimate instead of 0.5 ns, since routing raised the tap
  loads by up to 1.64 times; 4 taps were made smaller, against 24 in
  full-21;
- the pclk leaves hang on 5 ``clkbuf_16`` branches instead of all 11 on the
  mux, whose inputs saw 1.039 ns of slew at ss in full-21.

Detailed routing was capped at six rounds as in full-21, so that the run
reaches the sign-off within a working day.

Stages
======

From the flow's stage summaries (ss, func, wires estimated from the
placement and later from the global routes; WNS in ns with the failing
endpoints):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core
     - pclk
     - Wall time
   * - Synthesis
     - -
     - -
     - 7:04
   * - Stitch
     - -1.644 (70)
     - -2.043 (4)
     - 8:01
   * - Detailed placement
     - -0.094 (7)
     - -0.106 (1)
     - 6:44
   * - Trees
     - -0.282 (63)
     - -0.224 (1)
     - 3:01
   * - Repair after the trees
     - +0.040
     - +0.661
     - 4:27
   * - Global routing
     - -0.444 (121); overflow 9,031, 5,418 in gcells over the SRAMs,
       10.86 m
     - -1.972 (6)
     - 5:30
   * - After the antenna repair (2,040 violations found)
     - -0.516 (96)
     - -1.811 (5)
     -

Up to detailed placement the stages repeat full-23's figures exactly
(runs/full23.rst), as the same netlist and flow should. The clk_core tree
after its balance: latest sink 3.192 ns, spread 0.705 ns at ss on the
placement's estimate (``logs/cts_tree.log``). Global routing gave 9,031
overflows against full-24's 9,140 with the same shares.

Read chain
==========

The ``pclk`` misses of global routing are the read chain again, and they
were traced on this run's stitch database (``3_2_scan_stitch``) with
OpenROAD at one thread, the chain of region 6's word gate ``_06804_``
(``a222oi_1``) removed and ``repair_design -slew_margin 10 -cap_margin 10``
run again on the whole design:

.. list-table::
   :header-rows: 1

   * - Probe
     - Buffers on the net after the repair
   * - As the stitch stage left it
     - 67 ``clkbuf_1`` and ``clkbuf_2``, 33.3 and 32.5 um apart, the first
       2.7 um from the gate
   * - Removed and repaired again
     - the same 67 at the same places (77 s)
   * - ``-max_wire_length 5000``
     - the same 67
   * - ``set_max_transition 1.5`` before the repair
     - 33: ``clkbuf_2`` 76.3 um apart and ``buf_6`` 63.6 um apart
   * - ``set_max_transition 3.0`` before the repair
     - the same 33
   * - A ``buf_8`` at the gate's location before the repair
     - 2: the repair made it a ``clkbuf_16`` and put one ``buf_16`` 797 um
       further on

Without the chain the gate drives 0.418 pF with a slew of 20.85 ns at ss,
and the path from ``paddr`` misses by 3.647 ns. The stage length follows
the slew limit and not the wire length limit, and it does not follow the
buffer's strength: a stage's wire and the next buffer's pin came to about
8.4 fF at a limit of 0.675 ns (0.75 ns less the 10% margin) for
``clkbuf_1`` and ``clkbuf_2`` alike, and to about 16.8 fF at twice the
limit for ``clkbuf_2`` and ``buf_6`` alike, with 0.194 fF/um of signal wire
at ss (``est::wire_signal_capacitance``). The repair therefore sizes every
stage as if the weak gate drove it; given a strong driver beside the gate,
it sizes that driver up and needs one repeater. An ``a222oi_1`` has no
stronger size in the library, so the repair could not size it up first.

Across the stitch database the repair's ``wire`` buffers form 1,414 chains
with 4,664 buffers; 289 chains have five or more (2,717 buffers). The eight
longest, 35 to 67 stages, follow the ``a222oi_1`` word gates of the read
chain; the next are 12 to 15 stages behind ``_4`` gates. On the global
placement 23 nets of more than 100 um had a driver of size 1 or 2 with no
stronger size, 15 of them outside the tie cells and the clock controllers
(which ``flow/drive.tcl`` leaves out), against 11,566 driven by
size-1 gates that the repair can size up. The fix, a buffer beside each such
gate before the repair (``flow/drive.tcl``), was run as full-26
(runs/full26.rst).

Detailed routing
================

The router's counts after each round at 12 threads (``logs/detail_route.log``),
against full-24's and full-21's::

    round   full-25   minutes   full-24   full-21
    0       133,341   19        133,658   149,445
    1        80,184   18         78,380    82,586
    2        74,243   17         75,262    79,752
    3        36,413   23         38,264    43,419
    4        24,802   18         25,226    32,800
    5        20,608   20            -      28,794

The stage took 2 h 03 min with pin access. The last round's violations, by
layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         22      0      1      0      5      0      5      0
    Metal Spacing        0   1706      0   1159      0   1566      0    771
    Min Hole             0      1      0      1      0      0      0      0
    Short                0   7301      2   4665      1   2331      3   1068

The routed database has 8.36 m of wire (met1 2.28, met2 3.06, met3 2.00,
met4 1.02 m) and 505 nets over an antenna rule (the stage after routing
counts them and, as in full-21, does not repair them). Of the 15,243
markers of ``route_drc.rpt``, 5,532 lie inside an SRAM's outline and 1,728
within 15 um of one (full-21: 9,081 and 1,582 of 17,305), nearly all of
them over queues 2 and 4 and in the row U gap between them, where the
packer sits (``runs/violations_full25.png``). The sixth round still took
off 17%.

``runs/routed_full25.png`` is the GDS, met1 to met4, drawn by
``scripts/layout_picture.py``.

Sign-off and views
==================

The sign-off gave SIGNOFF FAIL with 23 checks passed (runs/signoff.rst):
setup at ss -0.378 ns in func, -0.658 in capture and -0.696 in shift, all
led by the read chain; clk_core's worst -0.242 ns; hold only in shift,
-0.012 ns at ff; 19,818 routing markers, 6,580 DRC markers, 306 LVS
shorts, 505 antenna nets and 3,159 pins over the slew limit at ss. The
project's own checks: scan chains and scan shift pass, the pulse test
passes at ss and ff, and the clock-tree check misses clk_core's insertion
(3.692 ns against 3.5), skew (0.935 ns against 0.6) and slew at the taps'
inputs (1.035 ns, 19 pins) at ss, against full-21's 3.830 ns, 1.018 ns and
1.039 ns at the pclk leaves, which now pass. ``make handoff`` and its
view check pass (runs/handoff.rst), and release 1.0 is built from this run
(doc/release.rst).
