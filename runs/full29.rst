=====================================================================
Run full-29: the ECO stage on full-25's routed database, to sign-off
=====================================================================

Run full-29 takes run full-25's routed and extracted database
(``5_3_antenna`` with its ``6_0_eco`` parasitics; RTL 30f697f, flow 873137c
up to routing) through the ECO stage of commit 2507c68 at 12 threads, then
the final stage, the GDS and the sign-off. The stages before the ECO are
full-25's, so a make at a later commit does not repeat this run: it builds
full-26's flow (runs/full26.rst) and then this ECO stage.

The ECO stage
=============

Until commit 114eef9 the ECO stage repaired under the flow's constraints
only and routed every signal net again, which took as long as the detailed
routing itself, and no whole run used it. It is now four sessions:

- ``eco_flow`` (``flow/eco_repair.tcl`` under the flow's constraints): the
  antenna repair on the routed wires, the electrical repair, setup repair by
  sizing and pin swaps only, and hold repair with a margin of 0.03 ns;
- ``eco_shift`` and ``eco_capture``: hold repair under each test mode's
  constraints, since a session reads one mode's constraints;
- ``eco`` (``flow/eco.tcl``): the nets whose pins, places or cell masters
  changed lose their wires, the global router takes them incrementally, and
  the detailed router routes them in ``FLOW_ECO_DRT_END_ITER`` + 1 rounds
  (default two); then the extraction as the sign-off extracts.

Every cell that the repair did not add or resize is held in legalization.
The repair sessions time unchanged nets on the extracted parasitics and the
changed ones on the placement's estimate (``flow/eco_common.tcl``).

First routing (not kept)
========================

The first routing of the ECO ran with the antenna repair after the
electrical repair and a second round of diodes after routing:

- ``eco_flow``: 1,175 slew and 3 capacitance misses repaired (391 cells
  resized, 551 buffers in 959 nets); setup by sizing from -0.242 to -0.040
  ns (clk_core) and from -0.377 to -0.155 ns (pclk, the read chain); one
  hold buffer; 488 nets over an antenna rule, 2,046 diodes;
- ``eco_shift``: 21 hold misses in shift, -0.165 ns, to +0.037 ns with 7
  buffers and 3 cells resized;
- ``eco_capture``: no hold miss;
- ``eco``: 6,941 nets routed again; the router's two rounds gave 45,049
  and 20,662 violations (5 and 4 minutes, after 6.5 minutes of pin
  access), and 67 nets still broke an antenna rule. Their second round of
  diodes and routing took them to 12, but that routing call started again
  at 48,267 violations and ended its two rounds at 41,932.

On the extraction of that database clk_core read -0.038 ns of setup and
-0.047 ns of hold (33 endpoints, scan paths of the flow's mode) and pclk
+0.275 ns, and a net of builder 2 (``_10335_``) still had 2.13 ns of slew
at ss with its six new diodes (``reports/6_1_eco.rpt``). The stage was
changed (commit 2507c68): diodes come before the electrical repair, which
then sees them, and there is no second antenna round by default.

Second routing
==============

Run again from the same database with ``FLOW_ECO_DRT_END_ITER=5`` (six
rounds), since a round over the ECO's changes took about 5 minutes:

- ``eco_flow`` (8 min 17 s): 505 nets over an antenna rule, 2,123 diodes;
  1,037 slew and 2 capacitance misses repaired (355 cells resized, 501
  buffers in 831 nets); setup by sizing (8 cells up, 8 pin swaps) to
  -0.040 ns for clk_core and -0.142 ns for pclk; one hold buffer;
- ``eco_shift`` (3 min 55 s): 22 hold misses, -0.165 ns, to +0.037 ns
  (7 buffers, 3 cells resized); scan_clk setup -0.191 ns, the read chain;
- ``eco_capture`` (3 min 18 s): no hold miss; scan_clk setup -0.422 ns
  (3 endpoints), the read chain, which these sessions did not repair;
- ``eco``: 2,581 nets routed again.

The router's counts after each round at 12 threads (``logs/eco.out``),
against the six rounds of full-25's detailed routing, whose database this
one continues::

    round   full-29   minutes   full-25 (detailed routing)
    0        52,605      8      133,341
    1        27,624      6       80,184
    2        26,066      6       74,243
    3        18,398     18       36,413
    4        15,589     12       24,802
    5        13,911     15       20,608

The stage took 1 h 05 min in the router after 7.5 minutes of pin access.
The first rounds rip up around the changed nets and spread violations, and
the later rounds of the router's schedule then work on the markers of the
whole die: the six rounds of the ECO go on where full-25's capped routing
stopped, and end 32% under it. The last round's violations, by layer::

    Viol/Layer        mcon   met1    via   met2   met3   via3   met4
    Cut Spacing         12      0      1      0      0      1      0
    Metal Spacing        0   1150      0    726   1170      0    590
    Min Hole             0      0      0      1      0      0      0
    Short                0   5102      3   2979   1473      2    701

The routed database has 8.11 m of wire (met1 2.28, met2 3.01, met3 1.86,
met4 0.95 m; full-25: 8.36 m), and 102 nets break an antenna rule (full-25:
505).

The final stage took 1 minute and the GDS 25 seconds.

Sign-off
========

``signoff run signoff/lavalier_hcl.toml -j 14`` on the final database ran
from 09:24:54 to 10:44:58 UTC on 2026-12-29, with the locked limits
compared. It ended in SIGNOFF FAIL with 22 checks passed. It failed
parasitics, slack and record, and left routing, antenna, drc, lvs and
electrical open.

.. list-table::
   :header-rows: 1

   * - Check
     - full-29
     - full-25
   * - Setup, func (ss)
     - -0.287 ns, 4 endpoints, ``paddr[2]`` to ``u_apb.prdata[9]``; clk_core
       -0.124 ns, ``u_packer/source_ready[2]`` to ``u_packer/room``
     - -0.378 ns, 14 endpoints; clk_core -0.242 ns
   * - Setup, capture (ss)
     - -0.567 ns, 5 endpoints, the read chain
     - -0.658 ns
   * - Setup, shift (ss)
     - passes
     - -0.696 ns
   * - Hold
     - only shift at ss, -0.025 ns, ``pwrite`` to ``u_apb.pready``; tt and ff
       pass, func and capture pass
     - shift at ff, -0.012 ns
   * - Slew pins over the limit (ss / tt / ff)
     - 1,157 / 107 / 43, worst 2.241 ns at ``wire15118/A``; 2 over
       capacitance
     - 3,159 / 83 / 18; 4 over capacitance
   * - Antenna nets
     - 102
     - 505
   * - Open nets
     - 519 of 110,518
     - not counted in runs/signoff.rst
   * - LVS
     - 175 shorts, 519 opens, 17,257 and 499 faults at SRAM edges
     - 306 shorts, 20,666 and 487 faults at SRAM edges
   * - Power
     - 154.51 mW
     - 155.5 mW

The routing check's spacing markers were 1,115 on met1, 699 on met2, 1,101
on met3 and 526 on met4, with 27 and 25 minimum-area markers on met3 and
met4. Of the 22 DRC rule groups, 3 passed. The record check failed because
``runs/signoff.csv`` held full-25's figures. The figures line gave a cell
area of 1.5273e6 um2, 8.1045e6 um of wire, a setup WNS of -0.56745 ns, a
hold WNS of -0.024756 ns and 16,868 excepted endpoints. Why the parasitics
check failed, the counts of the other DRC groups and the project's own checks
(``make own-checks``, started after the sign-off) were not copied before the
build folder was lost with the machine, so they are not known.

Open nets
=========

The 519 open nets are a defect of the ECO stage. After the database is read
back, the global router knows none of its nets, and
``global_route -start_incremental`` followed by ``-end_incremental`` routed
none of the 510 nets that the repair sessions had made. They had no route
guide, and the detailed router, which routes only nets with guides, left
them without wires. The nets that the repair changed but did not make kept
their old guides and were routed.

``flow/eco.tcl`` now routes the whole design globally with the resources of
the global-route stage, then destroys the changed nets' wires, and stops if a
net with two or more pins has neither a wire nor a guide (commit 72cf008). On
full-29's database that check passed and the first round of detailed routing
ran with 74,669 violations (52,605 with the incremental route), because the
full global route gives new guides to nets that keep their wires. That run
did not finish, so the fix has not been through a sign-off.

Outcome
=======

The ECO stage took setup from -0.378 to -0.287 ns (func) and -0.658 to
-0.567 ns (capture), passed shift setup, cut the slew pins by 63% and the
antenna nets by 80%, and left the routing 32% under full-25's. It also left
519 nets open, so full-29 is worse than full-25 at LVS. The release stays on
full-25.
