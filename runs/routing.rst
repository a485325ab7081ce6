=======================
Global routing of full-4
=======================

The first global route of run full-4 (commit cab2fa5) used layer adjustments
of 0.45, 0.35, 0.15 and 0.15 on met1 to met4 and up to 50 rounds against
overflow. After 49 rounds, about 40 minutes, the router gave up the trunk's
non-default rule and started again::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_trunk_right_out
    [INFO GRT-0102] Start extra iteration 1/50

The run was stopped there. A probe on the same database, with two rounds
and ``-allow_congestion``, wrote the congestion report in 70 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            630852        293958           46.60%             4 /  1 / 2593
    met2            714173        343392           48.08%             1 /  4 / 1664
    met3            678868        284782           41.95%             5 /  1 / 1153
    met4            442178        116347           26.31%             1 /  3 / 273
    Total          2466071       1038479           42.11%            11 /  9 / 5683

Of the 5,683 overflows, 3,439 lie in cells of zero capacity, at the pins of
the queue SRAMs and the output buffer, and the rest in the channels beside
the SRAMs between x = 1,200 and 1,600 um, 2,200 and 2,600 um and 3,000 and
3,800 um, at heights of 600 to 1,200 um. The usage of 42% leaves room on every
layer, so the overflow is local and no further round removes it.

The stage now stops after 10 rounds with ``-allow_congestion`` and takes
0.10 on met3 and met4, and the detailed router resolves the rest through the
pins' own access.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments met1 to met4
     - Rounds
     - Overflow
     - Time
   * - full-4, first
     - 0.45, 0.35, 0.15, 0.15
     - 50, then 50 again
     - not reported, stopped by hand
     - over 40 min
   * - probe
     - 0.45, 0.35, 0.15, 0.15
     - 2
     - 5,683
     - 1 min 10 s
   * - full-4
     - 0.45, 0.35, 0.10, 0.10
     - 10, three times
     - 229 (met1 18, met2 113, met3 66, met4 32)
     - 9 min 13 s

In the last run the router again gave up the non-default rule of both spine
nets (GRT-0273), so the spines are routed at the default width, and only the
vertical trunk from the clk_core mux keeps twice the width and spacing.

Repair and antennas after global routing
========================================

Two steps that followed the global route of full-4 did not finish in a
useful time, and both were stopped by hand:

- ``repair_design`` under incremental global routing showed no progress
  after 17 minutes (its first line, 100,066 nets remaining, never changed).
  Repair after the clock tree had taken under four minutes for the whole
  stage, and the repair after scan stitching 62 minutes, so the routed design
  is now repaired in the ECO stage against extracted parasitics.
- ``repair_antennas`` inserted 4,059 diodes in its first round and then
  rerouted their 3,171 nets for 17 minutes without finishing::

      [INFO GRT-0015] Inserted 4059 diodes.
      [INFO GRT-0009] rerouting 3171 nets.

The global-route and detailed-route stages of full-4 therefore only count
the antenna violations, and antenna repair stays open. The likely cause of
both stalls is the incremental router's rounds against the overflow at the
SRAM pins that no round removes. It was not confirmed.

Detailed routing of full-4
==========================

The first detailed route of full-4 ran at 10 threads. Pin access took
7 min 31 s and the first round 18 min 7 s::

    Completing 100% with 57889 violations.
    [INFO DRT-0267] cpu time = 02:48:45, elapsed time = 00:18:07, memory = 7841.07 (MB), peak = 8128.87 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 69135 violations.

At that rate the router's 64 rounds would not have ended within the
session, so it was stopped in its second round and started again at
14 threads with ``FLOW_DRT_END_ITER=4``. That run reaches the GDS and sign-off
with the violations that four rounds leave, and the full route stays open.

With the cap, the router ran rounds 0 to 4 in 44 min 34 s at 14 threads
(the stage took 53 min 39 s with pin access and the antenna count):

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
   * - 0
     - 57,889
   * - 1
     - 30,925
   * - 2
     - 28,395
   * - 3
     - 4,157
   * - 4
     - 553

The last round took 2 min 16 s, so a few more rounds would probably have
cleared the rest. Of the 553, 289 are met1 shorts and 239 met1 spacing
errors, nearly all in the builders' band at the top of the die. The routed
wire is 7.46 m long with 954,187 vias. After routing, 1,034 nets (1,298
pins) break the antenna rule.

Timing of the routed design, with parasitics extracted by OpenRCX from the
platform's rules in the ECO stage and no repair after the clock tree:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at ss_100C_1v60 (ns)
     - Hold at ff_n40C_1v95 (ns)
   * - clk_core
     - -0.313, TNS -3.03, 29 endpoints
     - -0.003, 1 endpoint
   * - clk_link
     - +1.048
     - +0.133
   * - pclk
     - +20.91
     - +0.132

The routed setup is 0.9 ns better than the global router's estimate of
-1.228 ns. ``runs/routed.png`` showed met1 to met4 of this run's final GDS, drawn by
``scripts/layout_picture.py``; it now shows run full-5 (see :doc:`full5`).
