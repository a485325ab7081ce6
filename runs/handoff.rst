============================
Hand-off views of run full-5
============================

The hand-off views were built from the final database of run full-5 and the
parasitics of its sign-off, with the view scripts of the commit that adds
this record, and checked by ``scripts/check_views.sh`` (``FULL5`` is the
build folder of run full-5):

::

   make handoff FLOW_BUILD=FULL5/flow \
     SIGNOFF_OUT=FULL5/signoff/full FLOW_THREADS=2

The database and GDS are the ones that the sign-off of full-5 read
(``6_final.odb`` sha256 23d6b32d..., ``6_final.gds`` a09c34a9...), the
netlist is the one of its own checks (``6_final.v`` 7d20a807...), and the
parasitics are the sign-off's ``parasitics/<corner>.spef``. The make took
24 minutes at 2 threads: nine OpenROAD runs of 2 to 3 minutes, one for each
mode and corner, then the pulse test and the check.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size
   * - GDS
     - ``lavalier_hcl.gds``
     - 215.6 MB
   * - LEF
     - ``lavalier_hcl.lef``
     - 56 kB, 269 signal pins, VDD and VSS with 168 met5 shapes each
   * - Liberty
     - ``lavalier_hcl_<corner>.lib``
     - 174 kB each
   * - Netlist
     - ``lavalier_hcl.v``, ``lavalier_hcl_logic.v``
     - 45.3 MB (536,092 instances), 24.7 MB (96,576)
   * - SPEF
     - ``lavalier_hcl_<corner>.spef``
     - 159.0, 156.6 and 154.7 MB at ss, tt and ff
   * - SDC
     - ``lavalier_hcl_<mode>.sdc``
     - 34.3, 33.0 and 35.5 kB for func, shift and capture
   * - Pulse test
     - ``lavalier_hcl_pulse_test.txt``
     - 8.8 kB, Result: PASS

Port budgets at the pins
========================

The SDCs give each budget at the pin as the budget plus or minus the clock
arrival at the reference register that the constraints choose. Halfway
between early and late, these arrivals equal the sign-off's reference
figures in all 21 combinations of mode, corner and clock, to 0.1 ps. In 20
of them the register is the same, and in shift at ss another register of the
same arrival was chosen::

   func ss_100C_1v60 clk_core same pin 3.5435 3.9201 mid 3.7318 signoff 3.7318
   func ss_100C_1v60 clk_link same pin 2.3271 2.5753 mid 2.4512 signoff 2.4512
   shift ss_100C_1v60 scan_clk other pin 4.8731 5.3888 mid 5.1310 signoff 5.1310

The first version of ``flow/views.tcl`` added the arrival to the output
delays as well. The check's timing of the models found it at once:

::

   FAIL  timing ss_100C_1v60: output clk_core -max 9.320, 8 ports, slack -3.319 ns in the model, 4.240 in the sign-off

A reference pin on an output delay moves the capture edge later, so the
delay at the pin is the budget less the arrival. With that change the
outputs agree with the sign-off within 20 ps at every corner.

Timing models
=============

``write_timing_model`` gave the same Liberty at ss with the constraints'
derates, with none, and with 1.5 late and 0.5 early, so the models are
nominal. Through them, with the derates of the func SDC, the outputs match
the sign-off because the derate acts on their clock-to-output arcs. The
inputs show up to 0.49 ns more slack at ss (region inputs, setup), because
their setup and hold arcs hold the internal data and clock paths without a
derate. The check's tolerance for inputs bounds that difference, and the
integration document gives the figures.

The models gave the supply ports as plain inputs (``pin("VDD")``, direction
input). ``flow/views.tcl`` turns them into pg pins with a voltage map, so the
models and the LEF name the same supplies.

Check
=====

``make check-views`` on these views, abridged:

::

   PASS  netlists: 536092 instances, 96576 without the 439516 fillers and taps
   PASS  ports: ports_lef, 269 bits as in the netlist
   PASS  ports: ports_lib_ss_100C_1v60, 269 bits as in the netlist
   PASS  supplies: VDD power VSS ground in the LEF and every Liberty
   PASS  sdc capture ff_n40C_1v95: read on the model, 269 ports named, each in the netlist with its direction
   PASS  timing ss_100C_1v60: input clk_core -max 8.920, 137 ports (136 with a sign-off figure), slack 1.716 ns in the model, 1.225 in the sign-off (-0.050 to +1.065)
   PASS  timing ss_100C_1v60: output clk_link -max 1.925, 17 ports (17 with a sign-off figure), slack 3.480 ns in the model, 3.478 in the sign-off (-0.050 to +0.050)
   PASS  gds: lavalier_hcl, outline as in the LEF
   PASS  pulse test: Result: PASS on netlist 7d20a8078dccb615
   PASS  check_views (build/handoff/work/check)

It took 3 minutes. Each SPEF left 2,221 drivers unannotated, none of which
drives a load.

Damaged views
=============

The check was run on copies of the hand-off folder with one view damaged in
each. Every run failed (exit 1):

.. list-table::
   :header-rows: 1

   * - Damage
     - Failure lines
   * - ``lavalier_hcl_shift.sdc`` removed
     - ``FAIL  check_views: missing view .../lavalier_hcl_shift.sdc``
   * - LEF without ``PIN scan_out[7]``
     - ``FAIL  ports: ports_lef differs from the netlist``, ``< scan_out[7]
       output``
   * - ss Liberty with ``region3_valid`` renamed ``region3_vld``
     - ``FAIL  ports: ports_lib_ss_100C_1v60 differs from the netlist``,
       ``< region3_valid input``, ``> region3_vld input``, and in each ss
       timing run ``the model does not take the netlist's ports:
       Warning 201: ... instance u_block port region3_valid not found.``
   * - capture SDC with ``region3_valid`` renamed ``region3_vld``
     - ``FAIL  sdc capture ss_100C_1v60: Warning 366:
       lavalier_hcl_capture.sdc line 36, port 'region3_vld' not found.``, and
       ``FAIL  sdc capture: port region3_vld is not in the netlist`` at each
       corner
   * - ff Liberty renamed as the ss one
     - All ten ss budgets, for example ``FAIL  timing ss_100C_1v60: output
       clk_core -max 1.480, 8 ports (8 with a sign-off figure), slack 8.058
       ns in the model, 4.240 in the sign-off (-0.050 to +0.050)``

Before the check read the link messages of its timing runs, the renamed
Liberty port failed only the port comparison, and the ss timing passed with
``region3_valid`` unconnected. The timing runs now fail on any link
warning.

Not checked
===========

The models were not timed in shift or capture, no chip-level timing was
run, the GDS was compared with the LEF by outline and top cell only, and the
drop along the met5 straps was estimated, not analysed.
