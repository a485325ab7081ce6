===========
Release 1.0
===========

Release 1.0 of Lavalier-HCL is **not signed off**. It is built from run
full-25, the best routed database of the RTL of commit 30f697f, and the
views carry that run's unfinished routing. That RTL has the three
region-port defects listed under Known defects below, which the RTL of
commit 7ca88ac mends; no release has been built from it. Until run full-25 it was built from run
full-21 (views at commit 8c34e62, sign-off FAIL with 22 checks passed);
those views were not kept and are replaced by the ones below.

Source
======

.. list-table::
   :header-rows: 0

   * - RTL
     - commit 30f697f
   * - Flow, hand-off scripts and release commit
     - commit 873137c
   * - Run
     - full-25, ``make signoff FLOW_THREADS=12 FLOW_DRT_END_ITER=5
       FLOW_ECO_REPAIR=0 SIGNOFF_JOBS=14``, then ``make handoff
       FLOW_THREADS=4``, in an empty build folder of a checkout of commit
       873137c
   * - Verdict
     - SIGNOFF FAIL with 23 checks passed; failed slack and record, open
       routing, antenna, drc, lvs and electrical (runs/signoff.rst)

The run started from an empty build folder and ran synthesis, the flow,
the sign-off, the project's own checks and the hand-off views in one
command line, from 20:13 UTC on 2026-12-28 to 01:12 UTC on 2026-12-29.
Detailed routing was capped at six rounds and no repair ran after routing.
Commits made while it ran changed the stitch stage (commit 5f69cb4, run
full-26), records and documents; they did not reach its stages, so a make
at a later commit rebuilds from the stitch stage on. ``signoff run
--release`` was not run, because checks fail.

Run full-26 took that later flow through detailed routing and the
sign-off afterwards (SIGNOFF FAIL with 22 checks passed, runs/signoff.rst,
Run full-26). Its read chain passes, but it misses hold in every mode,
its routing left more markers (22,655 against 19,818) and its clk_core
tree is slower (4.061 ns of insertion, 1.281 ns of skew), so the release
was not rebuilt from it.

Why it is not signed off
========================

The detailed router stopped at its cap with 20,608 violations, still
falling by 17% a round (runs/full25.rst). The layout therefore holds shorts
and spacing errors, which the routing (19,818 markers), LVS (306 shorts)
and DRC (6,580 markers) checks report, and its timing comes from
extraction of unfinished wiring. Setup misses by up to 0.696 ns on the
``pclk`` read chain from ``paddr`` to ``u_apb.prdata`` (clk_core by 0.242
ns), hold by 0.012 ns in shift at ff, 3,159 pins exceed the slew limit at
the slow corner, and 505 nets break an antenna rule. clk_core's tree misses
its insertion delay (3.692 ns against 3.5) and skew (0.935 ns against 0.6)
at ss. The ``slack`` check also failed on three pending hold rows that no
longer had a miss under them, and the ``record`` check because
runs/signoff.csv held full-21's figures; both have been brought up to date
since. Every open item is a row of signoff/pending, listed with its figure
in the README.

Known defects
=============

The RTL of release 1.0 has three defects of the region ports, mended in
commit 7ca88ac (specification, Changes after the freeze) and tested by the
``start``, ``frames`` and ``full`` bench runs:

- ``ready`` is high in the first cycle of every run, so a start can take a
  transfer past a full skid buffer or past the frame lead limit, and a
  transfer or a tag slot is lost.
- A port counts its quiet cycles from before a strobe, so the block can
  start or stop while every port still owes the strobed frame, which then
  leaves cut.
- A boundary column loses a cycle at the first hit of every new run after
  the first, and at the exit from column 0 after a run of two or more hits.

Views
=====

``make handoff`` writes the views into ``build/handoff``; none of them is
kept in the repository. The make, with the view check at its end, passed
in about 24 minutes (4 threads, 00:48 to 01:12 UTC). Each Liberty view is
written in an OpenROAD session of its own corner, so the fast view has the
fast delays (``link_valid`` from the clock: 1.00 ns at ff against 2.88 ns
at ss at the smallest load).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - sha256 (first 16 digits)
   * - GDS
     - ``lavalier_hcl.gds``
     - 225,751,284
     - 440c7c21ee6e1697
   * - LEF
     - ``lavalier_hcl.lef``
     - 56,316
     - b9d975149ea64229
   * - Liberty, ss
     - ``lavalier_hcl_ss_100C_1v60.lib``
     - 173,803
     - 73c292cc66265fb2
   * - Liberty, tt
     - ``lavalier_hcl_tt_025C_1v80.lib``
     - 173,846
     - f103b7a4852171ed
   * - Liberty, ff
     - ``lavalier_hcl_ff_n40C_1v95.lib``
     - 173,881
     - 15c2b49122ff1e79
   * - Netlist
     - ``lavalier_hcl.v``
     - 42,753,463
     - 9fe0cc6838a8094f
   * - Netlist without physical-only cells
     - ``lavalier_hcl_logic.v``
     - 23,573,525
     - 31a47e5a7957b14f
   * - SPEF, ss
     - ``lavalier_hcl_ss_100C_1v60.spef``
     - 185,179,506
     - 4527685a55277879
   * - SPEF, tt
     - ``lavalier_hcl_tt_025C_1v80.spef``
     - 181,986,904
     - 827b1a96ede3fcb6
   * - SPEF, ff
     - ``lavalier_hcl_ff_n40C_1v95.spef``
     - 179,466,344
     - bfd94aadf6a2b77b
   * - SDC, func
     - ``lavalier_hcl_func.sdc``
     - 131,325
     - 0fc5b852e36ac9fd
   * - SDC, shift
     - ``lavalier_hcl_shift.sdc``
     - 32,978
     - 3dcdcec836dddcda
   * - SDC, capture
     - ``lavalier_hcl_capture.sdc``
     - 132,570
     - 9c451c199608fff9
   * - Pulse test
     - ``lavalier_hcl_pulse_test.txt``
     - 8,648
     - 1151615372b7f634

The pulse test of the hand-off netlist passed at ss and ff. The figures
for chip integration in doc/integration.rst are those of these views, of
full-25's sign-off and of its own checks, as ``scripts/integration_figures.py``
read them (runs/integration_full25.txt).
