================
Chip integration
================

Lavalier-HCL is delivered as one hard block, ``lavalier_hcl``, of
3,841.92 x 1,550.40 um in sky130hd. It sits under the end-of-column strip,
with the region ports on its top edge, the link port on its bottom edge and
the APB, reset and test pins on its left edge. It holds eight SRAM macros,
routes its signals on met1 to met4 and carries its supply straps on met5. The
chip provides four clocks and three resets.

The block is not signed off. Figures marked full-5 come from run full-5 (RTL
of commit d52c141, flow of commits 65a19ba, 08f08cf and 5b02384) and its
sign-off. Figures marked views come from the hand-off views that were built
from that run's final database (run record Hand-off views of run full-5).
The release run will renew all of them. The RTL changed after its freeze
(specification, Changes after the freeze): the counters moved beside their
own domains' logic and register stages were added across the die, so the
figures of run full-5 describe the frozen RTL.

Views
=====

``make handoff`` builds the views into ``build/handoff`` from the final
database of the flow (``FLOW_BUILD``) and the parasitics of its sign-off
(``SIGNOFF_OUT``), and then runs ``make check-views``. The views are not kept
in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``lavalier_hcl.gds``
     - The stream that the sign-off checked, with filler and tap cells in
       every row gap. It holds no metal fill.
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
     - The final netlist (536,092 instances, views), and the same netlist
       without its 439,516 filler and tap cells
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
leaves the derate out of every arc. A chip-level derate on the block's
instance acts on its clock-to-output arcs as the 5% derate does in the
sign-off. The setup and hold arcs of the inputs, however, hold the block's
internal data and clock paths without any derate, and through the models
the input budgets show up to 0.49 ns more slack at ss than in the sign-off
(see Port budgets). Shift and capture have no model and are timed on the
netlist with its SPEF and the SDC of the mode.

``scripts/check_views.sh`` (``make check-views``) reads every view in
OpenROAD, OpenSTA or KLayout, and fails when one is missing or cannot be
read. It compares the port bits and their directions in the two netlists,
the LEF and the three models, the supply pins of the LEF and the models, and
the ports that each SDC names. It also times each model with the func SDC of
its corner against the sign-off's slack of the same ports. An output budget
must come within 0.05 ns of the sign-off. An input budget must not fall more
than 0.05 ns below it, and may exceed it by at most 0.05 ns plus 10% of the
clock's latest insertion delay in the model, and for setup plus 5% of the
period, which bounds the derate that the model's check arcs leave out.

Pins
====

Coordinates are pin centres in micrometres from the lower left corner of the
block (views). A met2 pin is 0.28 um wide and a met3 pin 0.30 um high, and
each reaches 2.0 um into the block. The right edge has no pins.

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
     - Region ``k``'s 17 pins span 361 um from x = 68.3 + 477.7 k (within
       0.3 um). ``frame_strobe`` is at x = 1,916.6 and ``clk_core`` at
       1,925.8.
   * - Bottom, met2
     - From the left: ``link_data[0]`` to ``[15]``, ``link_valid``,
       ``clk_link``, ``rst_link_n``
     - x = 2,311.7 to 2,481.9
   * - Left, met3
     - From the top: ``pclk``, ``presetn``, ``psel``, ``penable``,
       ``pwrite``, ``paddr[0]`` to ``[11]``, ``pwdata[0]`` to ``[31]``,
       ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``, ``rst_core_n``,
       ``scan_clk``, ``scan_en``, ``test_mode``, ``capture_domain``,
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - y = 1,058.4 down to 26.2, at a pitch of about 10.0 um (the floorplan
       of commit beafe35; 1,031.2 down to 25.5 in the views of run full-5)

The LEF obstructs li1 and met1 to met5 over the whole outline. The chip
routes no wire across the block and reaches each pin from outside its edge.

Supplies
========

The block has two supply pins, VDD and VSS, and the SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside. Each pin is a set of 56 horizontal met5
straps, 1.6 um wide, that cross the whole width of the block at a pitch of
27.2 um. The VSS straps are centred at y = 24.48 + 27.2 n and the VDD straps
at y = 38.08 + 27.2 n, for n from 0 to 55. Every strap is pin over its full
length. The met4 straps and met1 rails below them are internal.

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
     - 173.4 mW at tt_025C_1v80 in func mode
     - Sign-off of full-5, with the activity of the testbench's workload run
       (144.4 us)
   * - By kind
     - Internal 125.7 mW, switching 31.6 mW, leakage 0.08 mW
     - Same
   * - By group
     - Clock 57.5 mW, registers 67.4 mW, logic 4.9 mW, SRAMs 43.6 mW
     - Same
   * - Current of each rail
     - 96 mA at 1.8 V
     - From the power
   * - Static IR drop inside the block
     - VDD 0.587 mV (0.033%), VSS 0.585 mV, worst at the output buffer SRAM
     - Sign-off of full-5
   * - Drop along the met5 straps
     - About 10 mV (0.6%) at the middle of a strap
     - Estimate below

The sign-off's analysis holds every met5 strap at its supply over the whole
length, so its figure covers the met4 straps, the vias and the rails only.
Divided among 56 straps, the 96 mA of a rail give 1.7 mA a strap. A strap of
3,842 um at 0.0121 ohm/um (Floorplan and budgets, Power grid) has 47 ohm, and
fed from both ends it drops 1.7 mA x 47 ohm / 8 = 10 mV at its middle. The
block therefore takes 0.7% of the specification's 3% a rail, and the chip's
grid must hold every strap end within 2.3% of the supply, which is 37 mV at
1.60 V.

Clocks
======

Each functional clock enters the block through its root, where the clock
controllers of clk_core and clk_link and the mux of pclk sit (Clocks, resets
and modes, Clocks). The insertion delay from the block pin depends on the
mode.

.. list-table:: Insertion delay in ns, mean and latest (full-5)
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - func, capture
     - 15,974 registers, 15 SRAM clock pins
     - 3.731, 4.446
     - 2.052, 2.460
     - 1.346, 1.605
   * - clk_link
     - func, capture
     - 500 registers, 1 SRAM clock pin
     - 2.449, 2.754
     - 1.360, 1.528
     - 0.893, 1.000
   * - pclk
     - func
     - 91 registers
     - 1.306, 1.383
     - 0.727, 0.770
     - 0.488, 0.518
   * - scan_clk
     - shift
     - 16,565 registers, 16 SRAM clock pins
     - 5.131, 5.929
     - 2.878, 3.333
     - 1.882, 2.171
   * - scan_clk
     - capture
     - The 91 APB registers
     - 4.966, 5.227
     - 2.768, 2.913
     - 1.838, 1.935
   * - clk_core, clk_link
     - every mode
     - The five flip-flops of each controller
     - 0.332, 0.344 (latest)
     - 0.185, 0.193
     - 0.124, 0.128

The mean is the sign-off's mean arrival at the registers, midway between
early and late, from which the port budgets count. The latest is the late
arrival with the 5% derate at the last sink, from the project's clock-tree
check. The timing models give the nominal insertion delay of each clock pin
as its earliest and latest sink (views):

.. list-table:: Insertion delay in the timing models, ns
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - 0.234 to 4.153
     - 0.131 to 2.300
     - 0.089 to 1.501
   * - clk_link
     - 0.240 to 2.591
     - 0.135 to 1.465
     - 0.091 to 0.947
   * - pclk
     - 1.230 to 1.489
     - 0.684 to 0.816
     - 0.461 to 0.521

The earliest sinks of clk_core and clk_link are the controllers' own
flip-flops. For balancing, the chip's registers that exchange data with the
block's ports should take their clock at the block pin's arrival plus the
mean insertion above, which the port budgets assume. The specification caps
the insertion delay at ss_100C_1v60 at 3.5 ns for clk_core and 3.0 ns for
clk_link, and the skew at 0.6 ns and 0.5 ns. In full-5 clk_core misses both
(4.446 ns to its latest register, 0.946 ns of skew at ss), and clk_link
misses its skew by 27 ps.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers
(Interface, Ports), so at the pins they move with the corner. In the hand-off
SDCs an input delay is the budget plus the clock arrival at a reference
register nearest the mean, late for ``-max`` and early for ``-min``, and an
output delay is the budget less that arrival. The reference arrivals of the
views equal those of the sign-off of full-5 for every mode, corner and clock.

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
with no hold check. The values at the pins in func mode are these (views):

.. list-table:: Port delays at the pins in func mode, ns (max / min)
   :header-rows: 1

   * - Ports
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Region inputs, ``frame_strobe``
     - clk_core
     - 8.920 / 3.943
     - 7.155 / 2.349
     - 6.414 / 1.679
   * - ``region<k>_ready``
     - clk_core
     - 1.480 / -3.543
     - 3.245 / -1.950
     - 3.986 / -1.279
   * - ``link_data``, ``link_valid``
     - clk_link
     - 1.925 / -2.327
     - 3.064 / -1.298
     - 3.554 / -0.855
   * - APB inputs
     - pclk
     - 21.371 / 1.239
     - 20.763 / 0.690
     - 20.513 / 0.464
   * - APB outputs, ``scan_out``
     - pclk
     - 18.629 / -1.239
     - 19.237 / -0.690
     - 19.487 / -0.464

The worst slack of each budget in func mode, in the sign-off of full-5 and
through the timing models with the func SDC (views), is given below. The
outputs agree within 20 ps. The inputs show more slack in the models, because
their check arcs carry no derate.

.. list-table:: Worst slack of each budget in func mode, ns (sign-off / model)
   :header-rows: 1

   * - Budget
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Region inputs, setup
     - 1.225 / 1.716
     - 3.869 / 4.119
     - 4.980 / 5.125
   * - Region inputs, hold
     - 0.513 / 0.722
     - 0.386 / 0.498
     - 0.362 / 0.434
   * - APB inputs, setup
     - 20.553 / 20.974
     - 24.672 / 24.891
     - 26.315 / 26.453
   * - APB inputs, hold
     - 0.541 / 0.636
     - 0.232 / 0.284
     - 0.129 / 0.164
   * - ``region<k>_ready``, setup
     - 4.240 / 4.240
     - 5.216 / 5.209
     - 5.588 / 5.581
   * - ``region<k>_ready``, hold
     - 1.124 / 1.134
     - 0.536 / 0.547
     - 0.318 / 0.328
   * - Link outputs, setup
     - 3.478 / 3.480
     - 4.334 / 4.328
     - 4.649 / 4.642
   * - Link outputs, hold
     - 1.080 / 1.088
     - 0.521 / 0.530
     - 0.311 / 0.320
   * - APB outputs, setup
     - 27.490 / 27.471
     - 28.236 / 28.221
     - 28.516 / 28.508
   * - APB outputs, hold
     - 0.869 / 0.885
     - 0.415 / 0.427
     - 0.245 / 0.255

``scan_out`` is left out of the output rows. Its bound ignores the clock
latency inside the block, which a model whose arcs include that latency
cannot do.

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
       falls until the second edge after it rises. The block stops and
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
then be released in any order. A core reset and a link reset that overlap
later must overlap for 16 cycles of each clock or not at all. In test mode
each pin drives its domain's reset directly, and it may change only while
``scan_clk`` is low and no capture is in progress.

Scan and capture
================

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. In
full-5 they hold 2,070 or 2,071 flip-flops each, 16,563 in all. Chain 7 runs
from clk_core registers through the clk_link and APB registers and holds the
block's two lockup latches. The ten flip-flops of the two clock controllers
are on no chain. The tester works to these rules:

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

The pulse test of the hand-off netlist (views, sha256 7d20a8078dccb615), with
SDF from the sign-off parasitics, passed at ss and ff. At each of 10 phases
of the ``scan_en`` fall in each domain, 20 triggers gave exactly two pulses
at every probe of the selected controller and none at the other. The high
times at ss were 5.894 to 6.225 ns for clk_core and 4.980 to 5.270 ns for
clk_link, and at ff 5.981 to 6.060 ns and 5.006 to 5.077 ns, each within
0.05 ns of the free-running clock at the same probe.

SRAM models
===========

The seven queue SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8) and the output
buffer (sky130_sram_2kbyte_1rw1r_32x512_8) have a timing view at the typical
corner only (TT_1p8V_25C). Every corner reads it, with a derate of 10% in
place of 5%. The figures that rest on it are estimates:

- Setup and hold of the paths that start or end at an SRAM. Among them are
  the stitch engine's reads, whose paths from ``dout1`` are the worst setup
  paths at tt and ff in full-5.
- The insertion delay and skew at the 16 SRAM clock pins.
- The 43.6 mW that the power of the workload counts in the SRAMs, from their
  typical view and the specification's 2 mW a macro, and the IR drop that
  follows from it.

Every port budget starts or ends at a register, so no port figure above
rests on the SRAM view.

Not checked
===========

- The block is not signed off. The sign-off of full-5 gave SIGNOFF FAIL, and
  its misses are listed in the README and ``signoff/pending``, among them
  setup at ss in func and capture (-0.687 ns), hold in shift (-0.127 ns),
  antenna, DRC, slew and capacitance, and the clock trees.
- No timing of the block within the chip, flat or through the models, has
  been run. The views were compared with the block's own sign-off only.
- The timing models cover func mode alone and carry no derate. The shift
  and capture SDCs were read on the models but not timed through them.
- The GDS was compared with the LEF by its top cell and outline only, not by
  its pin shapes.
- The stream holds no metal fill, and density was not checked at chip level.
- The drop along the met5 straps is an estimate and was not analysed.
- The SPEF of each corner leaves 2,221 drivers unannotated, the same at every
  corner. None of them drives a load (clock-tree load cells, unused adder
  and SRAM outputs, tie cells and unread ``pwdata`` bits), and the sign-off
  found every loaded net annotated.
