================
Chip integration
================

Lavalier-HCL is delivered as one hard block, ``lavalier_hcl``, of
3,841.92 x 1,550.40 um in sky130hd. It sits under the end-of-column strip,
with the region ports on its top edge, the link port on its bottom edge and
the APB, reset and test pins on its left edge. It holds eight SRAM macros,
routes its signals on met1 to met4 and carries its supply straps on met5. The
chip provides four clocks and three resets.

The block is not signed off. Release 1.0 is built from run full-25 (RTL
of commit 30f697f, flow of commit 873137c), which reached a GDS with its
detailed router capped at six rounds. Its layout still has 20,608 router
violations (shorts and spacing) and 505 nets over an antenna rule. Its
timing, power and IR figures come from the sign-off's extraction of that
unfinished routing, and hold for that layout only.

Figures marked full-25 come from run full-25, its sign-off and the
project's own checks (``make signoff FLOW_THREADS=12 FLOW_DRT_END_ITER=5
FLOW_ECO_REPAIR=0 SIGNOFF_JOBS=14``, 20:13 UTC on 2026-12-28 to 00:48 UTC
on 2026-12-29), and figures marked views from the hand-off views built
from the run's final database and the sign-off's parasitics (``make
handoff FLOW_THREADS=4``, 00:48 to 01:12 UTC; run record Hand-off views of
runs full-25, full-21 and full-5, Run full-25). Every such figure was
read by ``scripts/integration_figures.py`` from those folders; its output
for full-25 is kept in runs/integration_full25.txt. Figures marked full-21
(the same RTL, flow of commit 280fc02) or full-5 (RTL of commit d52c141)
are kept only where full-25 has no figure of its own, and say so.

Views
=====

``make handoff`` builds the views into ``build/handoff`` from the final
database of the flow (``FLOW_BUILD``) and the parasitics of its sign-off
(``SIGNOFF_OUT``), and then runs ``make check-views``. The views are not kept
in the repository. On the views of full-25 the check passes. (On those of
full-21 it first failed, because the func and capture SDCs named internal
registers; since commit f877c8b such a line is written behind a test for
its cells, see Port budgets.)

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``lavalier_hcl.gds``
     - The stream that the sign-off reads (views of full-25: the same
       sha256 as ``build/flow/6_final.gds``). It holds no metal fill.
   * - LEF
     - ``lavalier_hcl.lef``
     - Outline, signal pins on their edges and layers, the supply pins, and
       obstructions over the whole outline on li1 and met1 to met5
   * - Liberty
     - ``lavalier_hcl_ss_100C_1v60.lib``, ``lavalier_hcl_tt_025C_1v80.lib``,
       ``lavalier_hcl_ff_n40C_1v95.lib``
     - Timing model of func mode at each corner, from the routed design and
       the sign-off parasitics, with the insertion delay of each clock pin.
       VDD and VSS are pg pins.
   * - Netlist
     - ``lavalier_hcl.v``, ``lavalier_hcl_logic.v``
     - The final netlist (518,909 instances, views of full-25), and the same
       netlist without its 408,634 filler, decap and tap cells (110,275
       instances)
   * - SPEF
     - ``lavalier_hcl_<corner>.spef``
     - The sign-off's extraction at each corner, with max RC at ss, nominal
       RC at tt and min RC at ff
   * - SDC
     - ``lavalier_hcl_func.sdc``, ``lavalier_hcl_shift.sdc``,
       ``lavalier_hcl_capture.sdc``
     - The constraints of each mode. They read no other file and give the
       port budgets as values at the pins for each corner.
   * - Pulse test
     - ``lavalier_hcl_pulse_test.txt``
     - The gate-level pulse test of the final netlist at ss and ff

Each SDC takes its port budgets from the Tcl variable
``::lavalier_hcl_corner`` (``ss_100C_1v60``, ``tt_025C_1v80`` or
``ff_n40C_1v95``), which must be set before the file is read. Without it the
slow corner's values are used.

Each timing model was written by an OpenROAD run with one corner loaded and
without the input drivers of the constraints, so the chip's own driver of
a pin is counted once. The models are nominal, because ``write_timing_model``
leaves the derate out of every arc (tried on the views of full-5, not again
on those of full-21 or full-25). A chip-level derate on the block's instance acts on
its clock-to-output arcs as the 5% derate does in the sign-off. The setup
and hold arcs of the inputs, however, hold the block's internal data and
clock paths without any derate. Through the models of full-25 the region
inputs show 0.41 ns more setup slack at ss than the sign-off, and the APB
inputs 1.48 ns more, on a path that misses in the sign-off (see Port
budgets). Shift and capture have no model and are timed on the
netlist with its SPEF and the SDC of the mode.

``scripts/check_views.sh`` (``make check-views``) reads every view in
OpenROAD, OpenSTA or KLayout, and fails when one is missing or cannot be
read. It compares the port bits and their directions in the two netlists,
the LEF and the three models, the supply pins of the LEF and the models, and
the ports that each SDC names, and it reads each SDC on the models. It also
times each model with the func SDC of its corner against the sign-off's
slack of the same ports. An output budget must come within 0.05 ns of the
sign-off. An input budget must not fall more than 0.05 ns below it, and may
exceed it by at most 0.05 ns plus 10% of the clock's latest insertion delay
in the model, and for setup plus 5% of the period, which bounds the derate
that the model's check arcs leave out.

Pins
====

Coordinates are pin centres in micrometres from the lower left corner of the
block (LEF of the views of full-25). A met2 pin is 0.28 um wide and a met3
pin 0.30 um high, and each reaches 2.0 um into the block. The right edge has
no pins. The order of the pins is the same as for full-5 and full-21.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins in order
     - Centres
   * - Top, met2
     - From the left, for each region ``k`` from 0 to 7:
       ``region<k>_row[0]`` to ``[8]``, ``region<k>_column[0]`` to ``[5]``,
       ``region<k>_frame_end``, ``region<k>_valid``, ``region<k>_ready``.
       ``frame_strobe`` and ``clk_core`` lie between regions 3 and 4.
     - Region ``k``'s 18 pins span 361.1 um from x = 68.3 + 477.7 k (within
       0.2 um). ``frame_strobe`` is at x = 1,916.5 and ``clk_core`` at
       1,925.2 (full-5: 1,925.8).
   * - Bottom, met2
     - From the left: ``link_data[0]`` to ``[15]``, ``link_valid``,
       ``clk_link``, ``rst_link_n``
     - x = 2,313.4 to 2,483.6 (full-5: 2,311.7 to 2,481.9)
   * - Left, met3
     - From the top: ``pclk``, ``presetn``, ``psel``, ``penable``,
       ``pwrite``, ``paddr[0]`` to ``[11]``, ``pwdata[0]`` to ``[31]``,
       ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``, ``rst_core_n``,
       ``scan_clk``, ``scan_en``, ``test_mode``, ``capture_domain``,
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - y = 1,031.1 down to 25.4, at a pitch of 9.52 or 10.20 um (1,031.2
       to 25.5 in the views of full-5 and full-21)

The LEF obstructs li1 and met1 to met5 over the whole outline. The chip
routes no wire across the block and reaches each pin from outside its edge.

Supplies
========

The block has two supply pins, VDD and VSS, and the SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside. Each pin is a set of 56 horizontal met5
straps, 1.6 um wide, that cross the whole width of the block at a pitch of
27.2 um. The VSS straps are centred at y = 24.48 + 27.2 n and the VDD straps
at y = 38.08 + 27.2 n, for n from 0 to 55. Every strap is pin over its full
length (LEF of the views of full-25, 168 met5 shapes a net, as in full-5's
and full-21's).
The met4 straps and met1 rails below them are internal.

Met5 is the top metal of the kit and is obstructed over the block, so the
chip's grid can meet the block only at the ends of its straps. It must
continue every strap on met5, at the same height and at least 1.6 um wide,
from both the left and the right edge into the chip's grid. The block's drop
figures below assume that each strap is fed from both ends.

Power and IR drop
=================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power of the sustained workload
     - 155.5 mW at tt_025C_1v80 in func mode (full-21: 155.5 mW, full-5:
       173.4 mW)
     - Sign-off of full-25, with the activity of the testbench's workload
       run (144.4 us)
   * - By kind
     - Internal 105.6 mW, switching 33.8 mW, leakage 0.08 mW, from the
       Liberty of the cells and SRAMs; the sign-off adds 2 mW a macro
       (16.0 mW) on top
     - Same
   * - By group
     - Clock 36.2 mW, registers 70.0 mW, logic 5.8 mW, SRAMs 43.5 mW
     - Same
   * - Current of each rail
     - 86 mA at 1.8 V
     - From the power
   * - Static IR drop inside the block
     - VDD 0.586 mV (0.033%), worst at the output buffer SRAM; VSS
       0.611 mV (0.034%), worst at the first buffer of the clk_core trunk
       (``clk_core_trunk_1``), as in full-21
     - Sign-off of full-25
   * - Drop along the met5 straps
     - About 9 mV (0.5%) at the middle of a strap
     - Estimate below

The sign-off's analysis holds every met5 strap at its supply over the whole
length, so its figure covers the met4 straps, the vias and the rails only.
Divided among 56 straps, the 86 mA of a rail give 1.54 mA a strap. A strap
of 3,842 um at 0.0121 ohm/um (Floorplan and budgets, Power grid) has 47 ohm,
and fed from both ends it drops 1.54 mA x 47 ohm / 8 = 9.0 mV at its
middle. With the 0.6 mV inside, the block therefore takes 0.6% of the
specification's 3% a rail, and the chip's grid must hold every strap end
within 2.4% of the supply, which is 38 mV at 1.60 V.

Clocks
======

Each functional clock enters the block through its root, where the clock
controllers of clk_core and clk_link and the mux of pclk sit (Clocks, resets
and modes, Clocks). The insertion delay from the block pin depends on the
mode.

.. list-table:: Insertion delay in ns, mean and latest (full-25)
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - func, capture
     - 16,727 registers, 15 SRAM clock pins
     - 3.085, 3.692
     - 1.732, 2.092
     - 1.172, 1.403
   * - clk_link
     - func, capture
     - 501 registers, 1 SRAM clock pin
     - 1.966, 2.164
     - 1.071, 1.186
     - 0.710, 0.782
   * - pclk
     - func
     - 91 registers
     - 1.821, 1.937
     - 0.994, 1.058
     - 0.633, 0.675
   * - scan_clk
     - shift
     - 17,319 registers and lockup latches, 16 SRAM clock pins
     - 4.657, 5.361
     - 2.668, 3.086
     - 1.783, 2.053
   * - scan_clk
     - capture
     - The 91 APB registers
     - 4.627, 4.883
     - 2.558, 2.700
     - 1.664, 1.757
   * - clk_core, clk_link
     - every mode
     - The five flip-flops of each controller
     - 0.331, 0.348 (latest)
     - 0.185, 0.195
     - 0.123, 0.130

The mean is the sign-off's reference arrival of full-25, midway between
early and late at the register nearest the mean, from which the port
budgets count. The latest is the late arrival with the 5% derate at the
last register, from the project's clock-tree check of full-25. That check
leaves out the antenna diodes that the antenna repair put on the tree nets,
which time nothing (in full-21 there were 11 on clk_core's and 6 on
clk_link's; they were not counted in full-25); a run of it that counted
them took a diode for the latest sink. Its skew among the registers of
each tree is, at ss, tt and ff:

- clk_core 0.935, 0.566 and 0.373 ns
- clk_link 0.337, 0.198 and 0.136 ns
- pclk, and scan_clk in capture, 0.173, 0.102 and 0.071 ns
- scan_clk in shift 1.347, 0.823 and 0.564 ns

The SRAM clock pins do not widen any of these. The same check finds 19
clock-tree pins over the 0.75 ns slew limit at ss, worst 1.035 ns at
``clk_core_tap_28/A``, all at the inputs of the clk_core taps, and none at
tt and ff. The timing models give the nominal insertion delay of each clock
pin as its earliest and latest sink (views of full-25):

.. list-table:: Insertion delay in the timing models, ns (views of full-25)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - 0.239 to 3.828
     - 0.134 to 2.183
     - 0.090 to 1.444
   * - clk_link
     - 0.238 to 2.233
     - 0.134 to 1.224
     - 0.090 to 0.773
   * - pclk
     - 1.602 to 1.767
     - 0.869 to 0.967
     - 0.549 to 0.625

The earliest sinks of clk_core and clk_link are the controllers' own
flip-flops. For balancing, the chip's registers that exchange data with the
block's ports should take their clock at the block pin's arrival plus the
mean insertion above, which the port budgets assume. The specification caps
the insertion delay at ss_100C_1v60 at 3.5 ns for clk_core and 3.0 ns for
clk_link, and the skew at 0.6 ns and 0.5 ns. In full-25 clk_core misses
both (3.692 ns to its latest register, 0.935 ns of skew at ss), and clk_link
meets both (2.164 ns, 0.337 ns). In full-21 clk_core missed both (3.830 ns,
1.018 ns), and in full-5 as well (4.446 ns, 0.946 ns), where clk_link
missed its skew by 27 ps.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers
(Interface, Ports), so at the pins they move with the corner. In the hand-off
SDCs an input delay is the budget plus the clock arrival at a reference
register nearest the mean, late for ``-max`` and early for ``-min``, and an
output delay is the budget less that arrival. In the views of full-25 the
reference register's arrival, midway between early and late, lies within
3.6 ps of the sign-off's mean arrival for every mode, corner and clock
(the largest gap is pclk's at ss, 1.818 against 1.821 ns; in full-21 the
two agreed to 0.01 ps). The budgets below are those of the constraints.
Their func values and the bounds agree with the SDCs of the views of
full-25.

.. list-table:: Budgets by mode, ns (max / min)
   :header-rows: 1

   * - Ports
     - func
     - capture
     - shift
   * - ``region<k>_row``, ``_column``, ``_frame_end``, ``_valid``,
       ``frame_strobe``
     - clk_core, 5.0 / 0.4
     - as func
     - scan_clk, 20.0 / 0.0
   * - ``region<k>_ready``
     - clk_core, 5.4 / 0.0
     - as func
     - scan_clk, 20.0 / 0.0
   * - ``link_data``, ``link_valid``
     - clk_link, 4.5 / 0.0
     - as func
     - scan_clk, 20.0 / 0.0
   * - APB inputs and outputs
     - pclk, 20.0 / 0.0
     - scan_clk, 20.0 / 0.0
     - scan_clk, 20.0 / 0.0
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 0 and 1, scan_clk, 20.0 / 0.0
     - held at 1, scan_clk, 20.0 / 0.0
   * - ``capture_domain``
     - not timed
     - scan_clk, 20.0 / 0.0, bound of 30
     - scan_clk, 20.0 / 0.0, bound of 30
   * - ``scan_in``
     - bound of 10
     - scan_clk, 20.0 / 0.0, bound of 30
     - scan_clk, 20.0 / 0.0
   * - ``scan_out``
     - pclk, 20.0 / 0.0, bound of 30
     - scan_clk, 20.0 / 0.0, bound of 30
     - scan_clk, 20.0 / 0.0
   * - ``rst_core_n``, ``rst_link_n``, ``presetn``
     - bounds of 12, 10 and 50
     - as func
     - as func

A bound is a ``set_max_delay -ignore_clock_latency`` from the pin or to it,
with no hold check. The func and capture SDCs of full-25's views also hold
the constraints' bound of 50 ns on the read chain from the 1,248 counter
snapshot registers to the 32 ``u_apb.prdata`` registers, written as a list
of those 1,280 registers by name. The line stands behind a test for its
first register: on the timing model, which has no internal cells, the
bound is left out, and on the netlist it applies.

The values at the pins in func mode are these (views of full-25):

.. list-table:: Port delays at the pins in func mode, ns (max / min, views of full-25)
   :header-rows: 1

   * - Ports
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Region inputs, ``frame_strobe``
     - clk_core
     - 8.241 / 3.329
     - 6.820 / 2.045
     - 6.232 / 1.513
   * - ``region<k>_ready``
     - clk_core
     - 2.159 / -2.929
     - 3.580 / -1.645
     - 4.168 / -1.113
   * - ``link_data``, ``link_valid``
     - clk_link
     - 2.434 / -1.867
     - 3.374 / -1.018
     - 3.753 / -0.675
   * - APB inputs
     - pclk
     - 21.909 / 1.727
     - 21.041 / 0.942
     - 20.664 / 0.601
   * - APB outputs, ``scan_out``
     - pclk
     - 18.091 / -1.727
     - 18.959 / -0.942
     - 19.336 / -0.601

The worst slack of each budget in func mode, in the sign-off of full-25 and
through the timing models with the func SDC (views of full-25, as the view
check printed them), is given below. The outputs agree within 31 ps. The
inputs show more slack in the models, because their check arcs carry no
derate. The APB inputs' setup misses by 0.378 ns at ss in the sign-off, on
the path from ``paddr[2]`` through the read chain to ``u_apb.prdata[9]``,
and the model shows +1.098 ns for the same ports, so timing through the
model does not show this miss.

.. list-table:: Worst slack of each budget in func mode, ns (sign-off of full-25 / model of its views)
   :header-rows: 1

   * - Budget
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Region inputs, setup
     - 0.647 / 1.060
     - 3.640 / 3.857
     - 4.827 / 4.962
   * - Region inputs, hold
     - 0.901 / 1.114
     - 0.578 / 0.695
     - 0.503 / 0.560
   * - APB inputs, setup
     - -0.378 / 1.098
     - 13.165 / 13.966
     - 18.835 / 19.347
   * - APB inputs, hold
     - 0.927 / 1.043
     - 0.457 / 0.521
     - 0.275 / 0.312
   * - ``region<k>_ready``, setup
     - 4.340 / 4.341
     - 5.213 / 5.207
     - 5.581 / 5.574
   * - ``region<k>_ready``, hold
     - 0.993 / 1.020
     - 0.468 / 0.477
     - 0.283 / 0.292
   * - Link outputs, setup
     - 3.603 / 3.572
     - 4.369 / 4.343
     - 4.675 / 4.653
   * - Link outputs, hold
     - 0.955 / 0.977
     - 0.457 / 0.476
     - 0.271 / 0.287
   * - APB outputs, setup
     - 27.429 / 27.408
     - 28.192 / 28.167
     - 28.485 / 28.463
   * - APB outputs, hold
     - 0.997 / 1.022
     - 0.484 / 0.502
     - 0.288 / 0.305

The sign-off figure of a budget is the worst among its ports that start or
end an endpoint's worst path in the sign-off's figures (for the APB inputs
of full-25, 3 of 47 ports in setup and 2 in hold). ``scan_out`` is left out of the output
rows. Its bound ignores the clock latency inside the block, which a model
whose arcs include that latency cannot do.

Resets
======

Each reset pin is active low and asynchronous to its clock. A two-flip-flop
synchronizer on the domain's clock takes it in and out of reset, and its
flip-flops have no reset, so the clock must run while the pin is low (Clocks,
resets and modes, Resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum length
     - Reset of this domain alone
   * - ``rst_core_n``
     - clk_core
     - 16 clk_core cycles
     - Every ``ready`` is low from the second clk_core edge after the pin
       falls until the third edge after it rises. The block stops and
       starts again at the first ``frame_strobe`` at which every port is
       idle and ``ENABLE`` is set. Records already written to the output
       buffer are sent.
   * - ``rst_link_n``
     - clk_link
     - 16 clk_link cycles
     - The framer drops its open frame and holds ``link_valid`` low. Records
       that were not sent in full go out after the reset.
   * - ``presetn``
     - pclk
     - 4 pclk cycles
     - The APB registers return to their reset values and ``pready`` is low.
       The core keeps its control values and the block runs on.

At power-up all three pins must be low together, with every clock running,
for all three minimum lengths (200 ns at the rates of this block). They may
then be released in any order. A core reset and a link reset must either
overlap for 16 cycles of each clock or lie at least 60 ns (5 clk_core cycles)
apart at the pins. In test mode each pin drives its domain's reset directly,
and it may change only while ``scan_clk`` is low and no capture is in
progress.

Scan and capture
================

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. In
full-25 they hold 2,164 or 2,165 flip-flops each, 17,317 in all, and every
scan flip-flop is on one chain (the project's scan-chain check of full-25,
as in full-21; full-5: 2,070 or 2,071, 16,563 in all). Chain 7 runs from
1,574 clk_core registers through the 500 clk_link and 91 APB registers and
holds the block's two lockup latches. The ten flip-flops of the two clock
controllers are on no chain. The project's shift simulation of the final
netlist of full-25 (unit delay) compared 257 or 258 bits on each chain with
no mismatch and no unknown bit. The tester works to these rules:

- ``test_mode`` is high for the whole test, and ``capture_domain`` stays
  fixed during it (0 for clk_core, 1 for clk_link).
- clk_core and clk_link run at their functional periods for the whole test,
  because the controllers synchronize ``scan_en`` on them.
- Shift runs with ``scan_en`` high and ``scan_clk`` at 20 MHz, which reaches
  every scan flip-flop through the three root muxes.
- ``scan_en`` changes only while ``scan_clk`` is low and no capture is in
  progress.
- After ``scan_en`` falls, the selected controller passes a launch pulse at
  the fourth rising edge of its clock and a capture pulse at the fifth, or
  one edge later when the fall misses the setup time of the first edge. The
  other controller passes none. ``scan_clk`` stays low from the fall of
  ``scan_en`` for 8 cycles of the slower functional clock.
- The pclk domain runs on ``scan_clk`` in test mode and is captured by a
  ``scan_clk`` pulse.
- Functional use after test mode needs the power-up reset in func mode.

The pulse test of the hand-off netlist of full-25 (views, sha256
9fe0cc6838a8094f), with SDF from the final database and the sign-off's
parasitics, passed at ss and ff. At each of 10 phases of the ``scan_en``
fall in each domain, 20 triggers gave exactly two pulses at every probe of
the selected controller and none at the other. The high times at ss were
5.983 to 6.339 ns for clk_core and 4.981 to 5.260 ns for clk_link, and at
ff 6.012 to 6.118 ns and 5.011 to 5.069 ns, each within 0.05 ns of the
free-running clock at the same probe, as the test requires for a pass.
The project's own pulse test at the end of the sign-off of full-25, on the
same netlist (``build/flow/6_final.v``, the same sha256), gave the same
high times and passed.

SRAM models
===========

The seven queue SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8) and the output
buffer (sky130_sram_2kbyte_1rw1r_32x512_8) have a timing view at the typical
corner only (TT_1p8V_25C). Every corner reads it, with a derate of 10% in
place of 5%. The figures that rest on it are estimates:

- Setup and hold of the paths that start or end at an SRAM. In the
  sign-off of full-25 the worst setup paths at tt and ff start at queue 6's
  ``dout1`` and end at its ``head`` registers (+2.412 ns and +3.445 ns). At
  ss the worst clk_core path no longer touches an SRAM (queue 3's read
  pointer to builder 3's run data, -0.242 ns); in full-21 the paths from
  queue 2's ``head`` registers to its SRAM's ``addr1`` pins led clk_core,
  missing by up to 0.608 ns.
- The insertion delay and skew at the 16 SRAM clock pins.
- The 43.5 mW that the power of the workload counts in the SRAMs (full-25),
  from their typical view and the specification's 2 mW a macro, and the IR
  drop that follows from it.

Every port budget starts or ends at a register, so no port figure above
rests on the SRAM view.

Not checked
===========

- The block is not signed off. Run full-25's detailed router was stopped
  after six rounds with 20,608 violations, and 505 nets break an antenna
  rule. The sign-off of full-25 (23:14 UTC on 2026-12-28 to 00:48 UTC,
  4,651 s for its longest check, drc) gave ``SIGNOFF FAIL lavalier_hcl (not
  signed off): 23 passed; failed: slack, record; open: routing, antenna,
  drc, lvs, electrical``. Its misses are:

  - antenna: 505 nets;
  - electrical: 3,159 pins over the 0.75 ns slew limit at ss (83 at tt,
    18 at ff), worst 2.412 ns at an antenna diode (``ANTENNA_733/DIODE``),
    and 4 pins over their capacitance limit at ss (worst 210.1 fF against
    137.3 fF);
  - slack: setup at ss -0.378 ns in func (14 endpoints), -0.658 ns in
    capture (14) and -0.696 ns in shift (3), each worst from ``paddr[2]``
    through the read chain to ``u_apb.prdata[9]``; clk_core's worst is
    -0.242 ns. Hold misses only in shift, -0.012 ns at ff on one endpoint
    (``scan_in[2]`` to a builder's scan input). The check also failed on
    three pending hold rows with no miss left under them, since removed;
  - lvs: 306 shorts, and 20,666 and 487 faults at the edges of the queue
    SRAMs and of the output buffer, where a wire touches the macro's inner
    met1;
  - routing: 18 of 22 items, 19,818 markers, among them shorts on met1 to
    met4 (6,902, 4,647, 2,233 and 1,044) and metal spacing (1,645, 1,127,
    1,484 and 695);
  - drc: 18 of 21 items, 6,580 markers, among them m1.2 (2,762), m2.2
    (2,677), m3.2 (552), m4.2 (248) and m1.7 (131); density was not
    checked;
  - record: two figures differed from those recorded in runs/signoff.csv,
    which then held full-21's and now holds full-25's.

  The rtl, equiv, gatesim (24 of 24), crossings, constrained, clocks,
  power, ir and parasitics checks passed.
- Every timing, power and IR figure of full-25 comes from the extraction of
  that unfinished routing, shorts included.
- The view check of full-21 first failed on the func and capture SDCs,
  which named 1,280 internal registers that the timing model does not
  have. With the test for their cells (commit f877c8b) the whole
  ``make handoff`` passed; on full-25's views it passed at the first run.
- No timing of the block within the chip, flat or through the models, has
  been run. The views were compared with the block's own sign-off only.
- The timing models cover func mode alone and carry no derate (tried on
  full-5). The shift and capture SDCs were read on the models but not timed
  through them.
- The GDS was compared with the LEF by its top cell and outline only, not by
  its pin shapes.
- The stream holds no metal fill, and density was not checked at chip level.
- The drop along the met5 straps is an estimate and was not analysed.
- The SPEF of each corner of full-25 leaves 952 drivers unannotated, the
  same at every corner and as in full-21 (full-5: 2,221). The sign-off
  found all 107,885 loaded nets annotated at every corner; which drivers
  the 952 are was not looked at.
