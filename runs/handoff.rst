==================================================
Hand-off views of runs full-25, full-21 and full-5
==================================================

The views of run full-25 come first, then those of run full-21 and of run
full-5. None of the runs is signed off.

Run full-25
===========

Run full-25 (RTL of commit 30f697f, flow of commit 873137c, see
runs/full25.rst) ran from an empty build folder to the GDS, the sign-off,
the project's own checks and the views in one command line::

   make signoff FLOW_THREADS=12 FLOW_DRT_END_ITER=5 FLOW_ECO_REPAIR=0 SIGNOFF_JOBS=14
   make handoff FLOW_THREADS=4

The make of the views ran from 00:48 to 01:12 UTC on 2026-12-29, after
the sign-off, with the view scripts of commit 873137c (unchanged since),
and passed with its view check (``PASS check_views``): the same ports in
LEF, Liberty, both netlists and each SDC, every view loaded, the GDS
outline as in the LEF, the pulse test passed on the hand-off netlist
(sha256 9fe0cc6838a8094f), and the block timed from its own models within
the check's tolerance of the sign-off's port figures at every corner, for
example at ff the clk_core inputs' hold slack 0.560 ns in the model
against 0.503 in the sign-off and the pclk outputs' hold 0.305 against
0.288. Each of the nine view runs loads one corner, so the models keep
their own corner's delays: ``link_valid`` leaves 1.00 ns after the clock
in the ff model and 2.88 ns in the ss model, at the smallest load. Sizes
and checksums are in doc/release.rst. The layout still has 20,608 router
violations and 505 nets over an antenna rule, and every timing figure
comes from the sign-off's extraction of that unfinished routing.

Run full-21
===========

Run full-21 (RTL of commit 30f697f, flow of commit 280fc02, see
runs/full21.rst) reached a GDS with its detailed router capped at six
rounds (``make final FLOW_THREADS=10 FLOW_DRT_END_ITER=5
FLOW_ECO_REPAIR=0``). Its layout still has 28,794 router violations,
shorts and spacing, and 522 nets over an antenna rule. Every timing figure
below comes from the sign-off's extraction of that unfinished routing.

The views were built in the build folder of run full-21, from its final
database and the parasitics of its sign-off (``make signoff`` with the
same variables, started at 03:41 UTC on 2026-12-28), while that sign-off
was still running its later checks:

::

   make handoff FLOW_THREADS=3

``FLOW_BUILD`` and ``SIGNOFF_OUT`` kept their defaults, ``build/flow`` and
``build/signoff/full``. The flow, the constraints and the view scripts were
those of commit 280fc02. The make ran from 04:14 to 04:44 UTC, 30 minutes
at 3 threads beside the sign-off. The nine OpenROAD runs, one for each mode
and corner, took 2 to 4 minutes each and ended at 04:37. The pulse test
ended at 04:41, and the check took 3 minutes. The make ended in a failure
of the check. The SDC writer was then changed, and the make passed as a
whole (see Check and Fix below).

The GDS is a byte copy (the same sha256) of ``build/flow/6_final.gds``,
which the sign-off's configuration names with the database
``build/flow/db/6_final.odb`` (sha256 b328e16cb858965f...). The netlist is
a byte copy of ``build/flow/6_final.v``, the netlist of the project's own
checks at the end of the sign-off. Sizes are in decimal units:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size, sha256
   * - GDS
     - ``lavalier_hcl.gds``
     - 224.1 MB, sha256
       572e82d11654ce6217eee77359e739cbc64f857576a176d6c618cf56b380b09d
   * - LEF
     - ``lavalier_hcl.lef``
     - 56.3 kB, 269 signal pins, VDD and VSS with 168 met5 shapes each;
       sha256
       b9d975149ea6422951ec9a1de86a8287dd638a364039e31e480b17a7c33fa344
   * - Liberty
     - ``lavalier_hcl_<corner>.lib``
     - 173.8, 173.9 and 173.9 kB at ss, tt and ff
   * - Netlist
     - ``lavalier_hcl.v``
     - 42.9 MB (519,916 instances), sha256
       ce0d182366c09fadaeba68857b612484e94a62213327425ead354bfdfecd70ca
   * - Netlist without fillers and taps
     - ``lavalier_hcl_logic.v``
     - 23.7 MB (112,293 instances)
   * - SPEF
     - ``lavalier_hcl_<corner>.spef``
     - 182.8, 179.8 and 177.4 MB at ss, tt and ff
   * - SDC
     - ``lavalier_hcl_<mode>.sdc``
     - 131.3, 33.0 and 132.6 kB for func, shift and capture, as written
       again after the fix below
   * - Pulse test
     - ``lavalier_hcl_pulse_test.txt``
     - 8.6 kB, Result: PASS

The func and capture SDCs are nearly four times the size of full-5's
because of one line of 96.9 kB, the read chain's bound (see Check below).

Port budgets at the pins
------------------------

The clock arrivals that the SDCs add to the budgets, read from the
``.arrivals`` files of ``build/handoff/work`` for this record, were compared
with the sign-off's reference arrivals in its ``timing/<mode>/<corner>/sta.tsv``.
In all 21 combinations of mode, corner and clock the reference register is
the same, and the midpoint of its early and late arrival equals the
sign-off's figure to 0.01 ps, for example::

   func ss_100C_1v60 clk_core same 3.0919 3.4211 mid 3.2565 signoff 3.2565
   func ss_100C_1v60 clk_link same 1.7360 1.9210 mid 1.8285 signoff 1.8285
   shift ss_100C_1v60 scan_clk same 4.5245 5.0044 mid 4.7645 signoff 4.7645

Check
-----

``scripts/check_views.sh``, which ``make handoff`` runs as ``make
check-views``, failed. Its lines in ``build/handoff.out``, abridged:

::

   PASS  netlists: 519916 instances, 112293 without the 407623 fillers and taps
   spef lavalier_hcl_ss_100C_1v60.spef: 952 drivers unannotated
   PASS  ports: ports_lef, 269 bits as in the netlist
   PASS  ports: ports_lib_ss_100C_1v60, 269 bits as in the netlist
   PASS  supplies: VDD power VSS ground in the LEF and every Liberty
   FAIL  sdc func ss_100C_1v60: Warning 349: lavalier_hcl_func.sdc line 14, instance 'g_region[0].u_counters.u_clusters.snapshot_value[0]$_DFFE_PN0P_' not found.
   FAIL  sdc capture ff_n40C_1v95: Warning 349: lavalier_hcl_capture.sdc line 18, instance 'u_apb.prdata[9]$_DFFE_PN0P_' not found.
   PASS  timing ss_100C_1v60: input clk_core -max 8.421, 137 ports (137 with a sign-off figure), slack 1.126 ns in the model, 0.705 in the sign-off (-0.050 to +1.040)
   PASS  timing ss_100C_1v60: input pclk -max 21.727, 47 ports (3 with a sign-off figure), slack 0.688 ns in the model, -0.956 in the sign-off (-0.050 to +2.709)
   PASS  timing ss_100C_1v60: output clk_link -max 2.579, 17 ports (17 with a sign-off figure), slack 3.590 ns in the model, 3.616 in the sign-off (-0.050 to +0.050)
   PASS  sdc shift ss_100C_1v60: read on the model, 269 ports named, each in the netlist with its direction
   PASS  gds: lavalier_hcl, outline as in the LEF
   PASS  pulse test: Result: PASS on netlist ce0d182366c09fad
   FAIL  check_views (/work/main/build/handoff/work/check)
   make[1]: *** [Makefile:88: check-views] Error 1
   make: *** [Makefile:72: handoff] Error 2

Every item passed except the reading of the func and capture SDCs on the
timing model. Each of these SDCs holds one ``set_max_delay 50.0
-ignore_clock_latency`` (func line 14, capture line 18) from 1,248 counter
snapshot registers to the 32 ``u_apb.prdata`` registers, each named by
``get_cells``. It is the bound on the read chain that
``constraints/lavalier_hcl.sdc`` has held in func, flow and capture since
commit 777f788, which came after the view scripts (commit 811452a), so
full-5's SDCs did not have it. The timing model is one cell without
internal instances, so each of the 1,280 names gives Warning 349, and the
check fails on each: 1,280 FAIL lines in each of the six runs of func and
capture, 7,680 in all. The shift SDC names no cell and passed at all three
corners. As the line stood, a chip-level tool that read the func or
capture SDC on the block's timing model would have given the same
warnings.

The check went on after those lines and timed each model with the func SDC
of its corner. All 30 budget comparisons passed; the figures are in the
integration document (Chip integration, Port budgets). The outputs agree
with the sign-off within 27 ps. The inputs show up to 0.42 ns more slack at
ss for the region inputs and 1.64 ns more for the APB inputs (setup), where
the sign-off misses by 0.956 ns on the path from ``paddr[2]`` through the
read chain to ``u_apb.prdata[9]`` and the model shows +0.688 ns. Both lie
inside the check's tolerance for inputs (Chip integration, Views), which
allows for the derate that the models leave out (Run full-5, Timing
models). Each SPEF left 952 drivers unannotated, the same at every corner
(full-5: 2,221). The sign-off found all 107,961 loaded nets annotated at
every corner; which drivers the 952 are was not looked at.

The three Liberty models give the supplies as pg pins and the same 269
port bits as the netlist. Their insertion delays are in the integration
document (Chip integration, Clocks). Whether ``write_timing_model`` still
leaves the derate out was not tried again for this run.

Fix
---

Since commit f877c8b, ``flow/view_sdc.tcl`` writes a line that names the
block's own cells or pins behind a test for its first object::

   if {[llength [get_cells -quiet {g_region[0].u_counters.u_clusters.snapshot_value[0]$_DFFE_PN0P_}]]} {
     set_max_delay -ignore_clock_latency -from [list ...] -to [list ...] 50.0000
   }

On the timing model the test finds no cell and the bound is left out, as
the model holds the block's inner paths itself. On the netlist it holds:
OpenSTA with ``lavalier_hcl_logic.v`` and the func SDC found the first
register and timed the path from it to ``u_apb.prdata[0]`` against a
required time of 49.33 ns, the bound less the register's setup. The three
SDCs were written again by the make's own ``view_sdc.tcl`` command for
each mode, and ``make check-views`` then passed in 2 min 55 s::

   PASS  gds: lavalier_hcl, outline as in the LEF
   PASS  pulse test: Result: PASS on netlist ce0d182366c09fad
   PASS  check_views (/work/main/build/handoff/work/check)

The other views are those of the first make.

``make handoff FLOW_THREADS=4`` then ran once more as a whole, at commit
8c34e62, and passed in 1,364 s with the view check at its end. Every view
came out byte for byte as before except the pulse-test result, whose
header carries the time it was written.

Pulse test
----------

The pulse test of the hand-off netlist (``lavalier_hcl.v``, sha256
ce0d182366c09fad), with SDF written from the final database and the
sign-off's parasitics, gave ``Result: PASS`` at ss_100C_1v60 and
ff_n40C_1v95. Its trace found the clk_core mux driving 16,726 flip-flop
clock pins through 5 buffers and the clk_link mux 500 through 3. At each of
the 10 phases of the ``scan_en`` fall in each domain, 20 triggers gave two
pulses at every probe of the selected controller and none at the other::

   clock     scan_en fall           pulses  high min  high max  low gap   first     mux   sinks  other
   clk_core        +0.000        2 2 2 2 2     5.984     6.318    5.682    4.06   0.711   3.425      0
   clk_link        +0.000        2 2 2 2 2     4.980     5.266    4.734    4.07   0.713   1.866      0

The high times were 5.984 to 6.318 ns for clk_core and 4.980 to 5.266 ns
for clk_link at ss, and 6.012 to 6.106 ns and 5.011 to 5.069 ns at ff.

Not checked
-----------

The damaged-view runs of full-5 were not repeated. The models were not
timed in shift or capture, and no chip-level timing was run. The GDS was
compared with the LEF by outline and top cell only. The views stand for a
layout with router violations and antenna nets and for no other.

Run full-5
==========

The hand-off views were built from the final database of run full-5 and the
parasitics of its sign-off, with the view scripts of commit 811452a, and
checked by ``scripts/check_views.sh`` (``FULL5`` is the build folder of run
full-5):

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
------------------------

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
-------------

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
-----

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
-------------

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
-----------

The models were not timed in shift or capture, no chip-level timing was
run, the GDS was compared with the LEF by outline and top cell only, and the
drop along the met5 straps was estimated, not analysed.
