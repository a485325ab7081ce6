===========
Release 1.0
===========

Release 1.0 of Lavalier-HCL is **not signed off**. It is built from run
full-21, the best routed database of the current RTL, and the views carry
that run's unfinished routing.

Source
======

.. list-table::
   :header-rows: 0

   * - RTL
     - commit 30f697f
   * - Flow
     - commit 280fc02
   * - Hand-off scripts
     - commit f877c8b (the stand-alone SDC keeps the read chain's bound
       behind a test for its cells)
   * - Run
     - full-21, ``make signoff FLOW_THREADS=10 FLOW_DRT_END_ITER=5
       FLOW_ECO_REPAIR=0 SIGNOFF_JOBS=14``, then ``make handoff
       FLOW_THREADS=4`` at commit 8c34e62
   * - Verdict
     - SIGNOFF FAIL with 22 checks passed; failed lvs, slack, clocks and record, open routing, antenna, drc and electrical (runs/signoff.rst)

The run used the build folder in which full-21 had been placed and
globally routed. Its stages are named by the content hashes of the files
of commit 280fc02, so a clean checkout of that commit builds the same
stages, but the release run itself was not started from a clean checkout.
Detailed routing was capped at six rounds and no repair ran after routing.
``signoff run --release`` was not run, because checks fail.

Why it is not signed off
========================

The detailed router stopped at its cap with 28,794 violations, still
falling by 12% a round (runs/full21.rst). The layout therefore holds shorts
and spacing errors, which the routing, LVS and DRC checks report, and its
timing comes from extraction of unfinished wiring. Setup misses by up to
1.671 ns on the ``pclk`` read chain from ``paddr`` to ``u_apb.prdata``,
hold by up to 0.121 ns in shift, 3,746 pins exceed the slew limit at the
slow corner, and 522 nets break an antenna rule. clk_core's tree misses
its insertion delay (3.830 ns against 3.5) and skew (1.018 ns against 0.6)
at ss. The ``clocks`` check failed only because its pending row for the
clock-pin slew no longer had a miss under it, and the ``record`` check
because runs/signoff.csv still held run full-5's figures; both rows have
been brought up to date since. Every open item is a row
of signoff/pending, listed with its figure in the README.

Views
=====

``make handoff`` writes the views into ``build/handoff``; none of them is
kept in the repository. The make, with the view check at its end, passed
in 1,364 s (4 threads).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - sha256 (first 16 digits)
   * - GDS
     - ``lavalier_hcl.gds``
     - 224,057,794
     - 572e82d11654ce62
   * - LEF
     - ``lavalier_hcl.lef``
     - 56,316
     - b9d975149ea64229
   * - Liberty, ss
     - ``lavalier_hcl_ss_100C_1v60.lib``
     - 173,829
     - b3a490dea76eae35
   * - Liberty, tt
     - ``lavalier_hcl_tt_025C_1v80.lib``
     - 173,866
     - d3191aac9fb5d40a
   * - Liberty, ff
     - ``lavalier_hcl_ff_n40C_1v95.lib``
     - 173,904
     - 397b7b67d55c1588
   * - Netlist
     - ``lavalier_hcl.v``
     - 42,872,648
     - ce0d182366c09fad
   * - Netlist without physical-only cells
     - ``lavalier_hcl_logic.v``
     - 23,737,993
     - ad7d8622df3832ac
   * - SPEF, ss
     - ``lavalier_hcl_ss_100C_1v60.spef``
     - 182,770,258
     - 73343937fffa81fb
   * - SPEF, tt
     - ``lavalier_hcl_tt_025C_1v80.spef``
     - 179,793,174
     - 5c6599239b748b1b
   * - SPEF, ff
     - ``lavalier_hcl_ff_n40C_1v95.spef``
     - 177,412,405
     - 80da0e5cdc1ac163
   * - SDC, func
     - ``lavalier_hcl_func.sdc``
     - 131,325
     - dac56469e7c140e7
   * - SDC, shift
     - ``lavalier_hcl_shift.sdc``
     - 32,978
     - 72a35f0d70005d10
   * - SDC, capture
     - ``lavalier_hcl_capture.sdc``
     - 132,570
     - f997a78ee6f04393
   * - Pulse test
     - ``lavalier_hcl_pulse_test.txt``
     - 8,648
     - ed0afec1ca0c937a

The pulse test of the hand-off netlist passed at ss and ff. The views'
figures for chip integration are in doc/integration.rst.
