====================================================
Trial full-28: clk_core trunk inverters near their taps
====================================================

Cause
=====

In full-25's sign-off the clk_core tree misses its insertion delay (3.692
ns against 3.5), its skew (0.935 ns against 0.6) and the slew limit at 19
tap inputs (1.035 ns against 0.75). A probe on full-25's final database
with the sign-off's ss parasitics (``runs/trunk_slew_probe.tcl``) read the
slew at each trunk and tap pin.
The eight trunk inverters (``clkinv_16``) all stand at the middle of the
die, at the foot of the vertical trunk, and each drives one group of three
or four taps. The groups of trunks 0, 6 and 7 lie 1.3 to 1.7 mm away, at
either end of the die:

.. list-table:: full-25, routed, ss_100C_1v60
   :header-rows: 1

   * - Trunk
     - Taps at x (um)
     - Trunk output slew (ns)
     - Tap input slew (ns)
   * - 0
     - 3,425 to 3,694
     - 0.691
     - 0.976 to 0.999
   * - 6
     - 235 to 884
     - 0.737
     - 0.955 to 1.005
   * - 7
     - 459 to 1,067
     - 0.826
     - 1.011 to 1.035
   * - 3, 4 and 5 (middle)
     - 1,204 to 2,375
     - 0.449 to 0.530
     - 0.451 to 0.550

The latest sinks lie behind these far taps, and the near ones are early, so
the long trunk nets set both the insertion delay and the skew.

Change
======

A trial copy of ``flow/cts.tcl`` placed each trunk inverter halfway from
the foot of the vertical trunk to the centre of its taps, and split the
root into two ``clkinv_16`` beside the mux, each driving four trunk
inverters (those of one half of the die). One root driving all eight moved
trunks was tried first, on the placement estimate of the tree stage: its
output slew rose from 0.416 to 0.839 ns and the sinks came 0.35 to 0.50
ns later. Four roots loaded the mux (``mux2_8``) until its output slew
reached 0.46 ns, and the latest sink was 3.360 ns (3.339 ns with the trunk
inverters 70% of the way to their taps). Two roots kept the mux at 0.26 ns
and every trunk and tap input under 0.52 ns on the estimate, with the
latest sink at 3.262 ns and a spread of 0.526 ns, so full-28 was run with
two.

Full-28 took full-26's detailed placement (the same synthesis, floorplan,
placement and stitch) through the tree, its repair, the two hold stages
and global routing, at 3 threads beside full-26's detailed routing, and
stopped there. The tree was measured on both runs by
runs/clock_tree_gr_probe.tcl, which routes the hold stage's database
globally as the flow does (without the antenna repair) and times the tree
with the global routes' parasitics at ss.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - full-28
     - full-26
   * - Tree stage, placement estimate: clk_core sinks after the balance
     - 2.736 to 3.262 ns, spread 0.526
     - 2.587 to 3.248 ns, spread 0.661
   * - clk_core setup after the tree, after its repair (ns)
     - -0.489 (64), +0.144
     - -0.369 (69), +0.264
   * - Global routing, after the antenna repair: clk_core setup, TNS
     - -0.651 ns, -35.0 ns (110 endpoints)
     - -0.657 ns, -21.4 ns (100 endpoints)
   * - Hold at ff at global routing
     - -0.025 ns (9 endpoints)
     - +0.024 ns
   * - Global-route overflow and wire
     - 8,746; 10.794 m
     - 9,231; 10.793 m
   * - Probe: mux output slew; root output slews
     - 0.266; 0.536 and 0.698 ns
     - 0.163; 0.443 ns
   * - Probe: trunk output slews
     - 0.334 to 0.646 ns
     - 0.389 to 0.865 ns
   * - Probe: tap input slews, worst; pins over 0.75 ns
     - 0.647 ns; 0
     - 0.885 ns; 12
   * - Probe: tap output arrivals
     - 2.309 to 2.907 ns
     - 2.088 to 2.755 ns
   * - Probe: sinks under the leaves (16,742)
     - 2.970 to 3.809 ns, spread 0.838
     - 2.753 to 3.641 ns, spread 0.888

The probe's figures for full-26 lie close to full-25's sign-off (3.692 ns
and 0.935 ns), so the global routes' estimate serves to judge the tree.

Verdict
=======

The change removes every tap input over the slew limit and narrows the
spread by 0.05 ns, but the latest sink comes 0.17 ns later, because the
root nets now carry the long wires: the second root's output slew is
0.698 ns, and the mux's rose from 0.163 to 0.266 ns. Setup TNS at global
routing grew from -21.4 to -35.0 ns and hold at ff began to miss. The
change was not kept; ``flow/cts.tcl`` is unchanged. What it shows is that
the wire from the middle of the die to its ends costs about the same
whether the root or the trunk inverters drive it: the insertion delay can
fall only with more drive along that wire (a repeater stage whose delay is
less than the slew it saves) or with fewer levels below it, and the skew
only with the near taps delayed to meet the far ones.

The trial was run from a worktree; its build folder began as hard links to
full-26's, so the stage reports and ``.time`` files of full-26's tree,
hold and global-route stages in that build folder were overwritten by
full-28's. Full-26's figures in runs/full26.rst come from its stage logs
and were taken before.

Two probes on full-26's hold-stage database
===========================================

The same probe was run twice more on full-26's database, each with one
setting changed before global routing (``runs/clock_tree_gr_probe.tcl``
with one line added; nothing of it is in the flow):

.. list-table::
   :header-rows: 1

   * - Probe
     - Sinks under the leaves (ns)
     - Tap inputs over 0.75 ns
   * - full-26 as routed (clock nets on met3 and met4)
     - 2.753 to 3.641, spread 0.888
     - 12, worst 0.885 ns
   * - Root and trunk nets at three times the width instead of two
     - 2.750 to 3.628, spread 0.878
     - 12, worst 0.873 ns
   * - Clock nets allowed on met3 to met5
     - 2.712 to 3.302, spread 0.590
     - 0, worst 0.668 ns

Wider trunk wires change almost nothing, so the resistance of the trunk
wires on met3 and met4 is not what delays the far taps. Letting the global
router use met5 for the clock nets brings the latest sink under 3.5 ns and
the spread under 0.6 ns on this estimate. The specification keeps signals
on met1 to met4 and gives met5 to the grid (Floorplan and budgets, Power
grid), and the sign-off's limits name met4 as the top routing layer, so
met5 is not open to the clock trees and this was not pursued. Why the estimate improves
over the whole tree, and not only on the few trunk segments that the
router put on met5, was not looked into.
