=========================
Sign-off of run full-4
=========================

``signoff run signoff/lavalier_hcl.toml --record`` on the final database and
GDS of run full-4 (RTL of commit d52c141, flow of commit fbb62af), in all
three modes and at the three corners. The checks below had finished when
each part of this record was written; the lines are the command's own.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  bench        17 of 17 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 97 s
    FAIL  structure    4 of 6 items passed, 141 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_7_1, scan_lockup_7_2
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": pwdata[10], pwdata[11], pwdata[12], pwdata[13], pwdata[14] and 19 more
    PASS  equiv        6 of 6 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  gatesim      22 of 22 items passed, 735 s
    PASS  grid         7 of 7 items passed, 896 s
    PASS  placement    4 of 4 items passed, 948 s
    PASS  power        6 of 6 items passed, 1175 s
    FAIL  electrical   9 of 28 items passed, 2024 s
            fail slew/func/ss_100C_1v60: 1234 pins over; worst g_boundary[3].u_queue/_527_/A0 2.607 ns (at most 0.75), g_region[6].u_builder/a_column[0]$_DFFE_PP_/SCE 2.561 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 11 pins over; worst g_boundary[3].u_queue/_387_/X 312.6 fF (at most 187.7), g_boundary[3].u_queue/_525_/X 309 fF (at most 187.7)
    FAIL  slack        55 of 66 items passed, 2036 s
            fail setup/func/ss_100C_1v60: -0.56803 ns (at least 0), u_frame_control.running$_DFF_PN0_/Q to u_frame_control.running$_DFF_PN0_/D; 62 of 44922 endpoints miss, by 10.02 ns in all
            fail hold/shift/ss_100C_1v60: -2.5626 ns (at least 0), u_apb/snapshot_request$_DFFE_PN0P_/Q to u_apb/u_core_counters/u_request_sync.stage1$_DFF_P_/D; 49 of 44918 endpoints miss, by 45.78 ns in all
            fail output_hold/shift/ss_100C_1v60: -2.0237 ns (at least 0), u_apb/prdata[21]$_DFFE_PN0P_/Q to prdata[21]; 35 of 67 endpoints miss, by 63.67 ns in all
            fail output_setup/capture/ss_100C_1v60: -13.635 ns (at least 0), g_region[7].u_builder/g_ghost[2].u_ghost.prior_bits[5]$_DFFE_PP_/Q to scan_out[5]; 7 of 67 endpoints miss, by 85.35 ns in all
            fail setup/capture/ss_100C_1v60: -0.56803 ns (at least 0), u_frame_control.running$_DFF_PN0_/Q to u_frame_control.running$_DFF_PN0_/D; 62 of 44923 endpoints miss, by 10.02 ns in all
    PASS  corners      15 of 15 items passed, 2047 s
    FAIL  crossings    10 of 11 items passed, 2138 s
            fail unlisted/capture: 7 crossings with no [[crossing]] entry: g_boundary[0].u_queue.buffer[0][105] (clk_core) to scan_out[2] (scan_clk), ...
    FAIL  antenna      0 of 1 items passed, 2322 s
            fail nets: 1034 nets break an antenna rule: buffer_read_data[10] on met3 at u_framer/read_word[10]$_DFF_P_/D (ratio 685.23, at most 400.00), ...

Later in the same run:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 2023 s
    PASS  ir           2 of 2 items passed, 3070 s
    PASS  macros       11 of 11 items passed, 3070 s
    PASS  exceptions   3 of 3 items passed, 3257 s
    FAIL  clocks       19 of 27 items passed, 3259 s
            fail tree/func: clk_core, clk_link: drives 5 registers with no tree between
            fail slew/func/tt_025C_1v80: 505.25 ps (at most 150), u_apb/u_link_counters.u_records.snapshot_value[25]$_DFFE_PN0P_/CLK; 49 of 16575 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 3.0471 ns (at most 1.5), u_apb/control_tag[3]$_DFFE_PP_/CLK at 2.247, mean 5.294; 64 of 858 port registers over
    FAIL  constrained  25 of 26 items passed, 3260 s
            fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  sdc          32 of 32 items passed, 3263 s
    FAIL  lvs          10 of 11 items passed, 3307 s
            fail shorts: 41 shorts: VDD [_15_/VPB (22.54, 858.16)] with g_region[4].u_builder/net6277 ...

.. code-block:: text

    FAIL  routing      4 of 13 items passed, 4506 s
            fail rules/Metal_Spacing/met1: 236 in .../routing/violations.txt
            fail rules/Min_Area/met3: 3715 in .../routing/violations.txt: _05_ at 27.038 220.660 um, _05_ at 27.242 669.460 um, apb_reset_n at 28.878 426.020 um and 3712 more
            fail rules/Short/met1: 272 in .../routing/violations.txt
            fail shorts: 65 shorts: g_region[1].u_builder/entry_bitmap[196] to scan_en_fanout_1_179_net on met1 at 125.390 1415.570 um, ...

.. code-block:: text

    FAIL  drc          3 of 13 items passed, 5957 s
            fail rule/m1.2: 168 of 'm1.2 : min. m1 spacing : 0.14um' ...
            fail rule/m3.6: 3715 of 'm3.6 : min. m3 area : 0.240um²' at (3747.72, 783.70) in lavalier_hcl, (2875.36, 1320.22) in lavalier_hcl, ...
            fail rule/m4.1: 7 of 'm4.1 : min. m4 width : 0.3um' at (723.55, 106.97) in lavalier_hcl, ...
            fail rule/m4.2: 7 of 'm4.2 : min. m4 spacing : 0.3um' at (3333.81, 106.97) in lavalier_hcl, ...
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (392.92, 322.45) in lavalier_hcl, ...
            (and ct.2 5, m1.1 8, m1.7 4, m2.2 8, m3.2 2)

The router's own count after its fifth round was 553. The checker of the
sign-off command also finds 3,715 met3 minimum-area markers, which the
router's report did not list, and the KLayout deck finds the same number
(m3.6) across the die. The m4 width and spacing markers lie in one row at
a height of 107 um. The cause of neither group was looked into.

Hold in shift at tt and ff, and output hold in shift and output setup in
capture at tt and ff, fail the same way as at ss (the full lists are in the
command's report). The setup miss is the loop that the placed runs already
showed (frame control's start decision through the eight ``port_idle``
inputs), with no timing repair after the clock tree. The shift-mode hold
misses come from paths between clock domains that shift on one
``scan_clk``, and the capture-mode ``scan_out`` misses from an output delay
that the constraints give ``scan_out`` in capture, where the tester does not
read it. The slew misses sit on the ``scan_en`` fan-out trees, which were
built at the scan stage and not repaired after routing. Each is listed in
``signoff/pending``.

The run ended at 08:23, after 6,623 s for its longest check:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 6623 s
            fail registers: 7662 of 16986 registers' next states differ from the RTL: g_region[0].u_builder.a_block_above[1], ... and 7657 more
            note: 79 registers of the RTL have no partner: g_region[7].u_builder.a_block_above[0], ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lavalier_hcl (not signed off): 18 passed; failed: rtl, structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults, record

The ``rtl`` miss stands against ``equiv``, which proved the final netlist
equal to the synthesized one, and ``gatesim``, which ran the whole bench on
the final netlist. Its cause is not found yet. The power of the workload is
173.5 mW, nearly six times the plan's 30 mW, and the static IR drop passes
at that power. ``runs/signoff.csv`` holds the figures that this run
recorded (written by ``signoff run --record``).

The two structure items lacked entries in the configuration: the lockup
latches of the scan chains and the upper write-data bits, which no register
holds. Both are now listed under ``[[allow]]`` with their reasons, and the
next run will show whether that settles them.

The project's own checks ran beside it, on the same database, netlist and
parasitics (``build/signoff/own``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_chains.sh``
     - PASS: 8 chains of 2,070 and 2,071 flip-flops, 2 lockup latches
   * - ``scripts/scan_shift_sim.sh``
     - PASS: 0 mismatches and no X on every chain
   * - ``scripts/pulse_test.sh``
     - PASS at ss_100C_1v60 and ff_n40C_1v95 (``runs/pulse_test.txt``)
   * - ``scripts/utilization.sh``
     - 51.05% (cells 1,295,126 um2, taps 67,407 um2, macros 1,619,526 um2)
   * - ``scripts/clock_tree.sh``
     - FAIL: clk_core insertion 4.568 ns and skew 1.020 ns, clk_link
       3.126 ns and 0.588 ns, 7 clock-tree pins over 0.75 ns of slew, all at
       ss_100C_1v60; tt and ff pass
