=================================================
Run full-26: a strong driver beside each weak gate
=================================================

Run full-26 takes full-25's synthesis, floorplan and global placement
(runs/full25.rst) through the stitch stage of the commit that adds this
record, which puts a ``buf_4`` beside each gate that has no stronger size
in the library and drives a net of more than 100 um, before the electrical
repair (``flow/drive.tcl``). The cause is in runs/full25.rst, Read chain:
the repair splits such a net into short stages of the smallest buffers, as
if the weak gate drove each of them. It ran at 3 threads, beside full-25's
detailed routing, from the stitch stage to the antenna repair after global
routing, and was stopped at the start of detailed routing.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - full-26
     - full-25
   * - Stitch: buffers of the electrical repair
     - 15 beside weak gates; 20,071 and 3 in the two repairs
     - 20,574 and 7
   * - Stitch
     - clk_core -1.644 (70), pclk +9.640
     - -1.644 (70), pclk -2.043 (4)
   * - Detailed placement
     - -0.163 (34), pclk +10.264
     - -0.094 (7), pclk -0.106 (1)
   * - Trees
     - -0.369 (69), pclk +10.129
     - -0.282 (63), pclk -0.224 (1)
   * - Repair after the trees
     - +0.264, pclk +10.128
     - +0.040, pclk +0.661
   * - Global routing
     - -0.728 (107), pclk +8.277; overflow 9,231, 10.79 m
     - -0.444 (121), pclk -1.972 (6); 9,031, 10.86 m
   * - After the antenna repair
     - -0.657 (100), pclk +8.621; 1,989 antenna violations found
     - -0.516 (96), pclk -1.811 (5); 2,040

The 15 buffered gates are ``a222oi_1``: the eight word gates of the read
chain on nets of 1,761 to 2,294 um, four more top-level gates (102 to 373
um) and three in builders 0, 1 and 5 (136 to 241 um). On the stitch database the
chain of ``_06804_`` is now the gate, a ``clkbuf_1`` of the repair 2.1 um on,
and the buffer, made ``clkbuf_16``, which drives the whole 2.2 mm net; that
of ``_06574_`` has one ``buf_16`` 1,207 um on (the probe of
runs/full25.rst). The ``pclk`` paths gain 10.4 ns at global routing and
no longer lead. clk_core is 0.14 ns worse at global routing, with the
placement changed by the 500 fewer buffers; the overflow is 2% higher.

Detailed routing and after
==========================

Full-26 was stopped at the start of detailed routing at first, because
full-25 held the other cores. It was later taken on from its global-routed
database in the same build folder, with the flow of commit 5f69cb4
(unchanged up to commit 1f93f5e, from whose checkout it ran)::

   make signoff FLOW_THREADS=12 FLOW_DRT_END_ITER=5 FLOW_ECO_REPAIR=0 SIGNOFF_JOBS=14

The make found every stage up to global routing done and ran detailed
routing, the antenna stage, the extraction, the ECO stage without repair,
the final stage and the sign-off, from 01:53 UTC on 2026-12-29. Trial
full-28's probes ran beside the routing at 3 threads. The router's counts
after each round at 12 threads, against full-25's::

    round   full-26   minutes   full-25
    0       137,949   18        133,341
    1        82,494   20         80,184
    2        78,111   16         74,243
    3        41,173   27         36,413
    4        29,671   24         24,802
    5        24,839   21         20,608

The stage took 2 h 16 min with pin access (full-25: 2 h 03 min). The last
round's violations, by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         25      0      6      0      3      0      1      0
    Metal Spacing        0   2164      0   1214      0   2167      0   1143
    Min Hole             0      3      0      0      0      0      0      0
    NS Metal             0      2      0      0      0      0      0      0
    Short                0   8622     10   5229      1   2957      8   1284

The routed database has 8.31 m of wire (met1 2.27, met2 3.05, met3 1.99,
met4 1.00 m) and 445 nets over an antenna rule (full-25: 505). The ECO
stage's timing on the extraction (no repair) reads clk_core -0.367 ns (31
endpoints, TNS -3.97 ns), pclk +8.458 ns and clk_link +1.437 ns, against
full-25's -0.242 ns (11), -0.377 ns and +1.511 ns. The worst clk_core path
is still queue 3's read pointer to builder 3's run data. ``runs/routed_full26.png``
is the GDS, met1 to met4, drawn by ``scripts/layout_picture.py``.

The sign-off (04:19 to 05:43 UTC) gave SIGNOFF FAIL with 22 checks
passed (runs/signoff.rst, Run full-26). Setup misses only in func and
capture, by 0.367 ns on queue 3's read pointer to builder 3's run data;
the read chain and shift pass. Hold misses in every mode (shift by 0.155
ns at ff on 50 endpoints, func and capture by 0.016 ns), the routing check
counts 22,655 markers, DRC 8,500, and the project's clock-tree check reads
clk_core at 4.061 ns of insertion and 1.281 ns of skew at ss, with 1.372
ns of slew at the far taps' inputs. Release 1.0 therefore stays on
full-25.

Why the routed tree is slower
=============================

The global-route probe of runs/full28.rst read full-26's tree at 3.641 ns
and 0.888 ns before detailed routing, while the routed tree reached 4.061
ns and 1.281 ns. With the sign-off's ss parasitics on the final databases
(``runs/trunk_slew_probe.tcl`` on both), the trunk inverters'
output slews are no worse than full-25's (0.42 to 0.73 ns against 0.45 to
0.83 ns), and the wire capacitance of the trunk nets is alike (0.25 to
0.57 pF against 0.27 to 0.65 pF), but the far taps' inputs see up to
1.372 ns against 1.035 ns. ``runs/net_layers_probe.py`` on both final
databases shows where: ``clk_core_trunk_7_out`` runs 249 um on met1 and
259 um on met2 at the minimum width of 0.14 um in full-26, against 21 and
54 um in full-25, beside 1,648 um on met3 and 881 um on met4 at the trunk
rule's 0.6 um (full-25: 2,172 and 1,153 um). The clock nets are globally
routed on met3 and met4 only, so the detailed router put those pieces on
met1 and met2 itself, in its rounds of repair in the congested band; half a
millimetre of minimum-width met1 and met2 adds several hundred ohms ahead
of the far taps. Which pieces, and whether the router's layer range for
the trunk nets can be held to met3 and met4, was not looked into; routing
the trunk nets before the signal nets is the step that follows.

Trial full-27: every driver without a stronger size
===================================================

The remaining chains of full-26's stitch database (279 of five buffers or
more, 2,219 buffers) follow ``mux2i_4`` (744 buffers), the 1 kbyte SRAMs'
read pins (457), ``o21ai_4`` (240), ``nor4_4`` (165), ``a21oi_4`` (145) and
other gates at their largest size. A trial, full-27, widened the rule to
every gate at its largest size and to the SRAMs' output pins (a scratch
copy of ``flow/drive.tcl``, not committed), from full-25's global placement
at 3 threads: 205 nets were buffered, 153 of them SRAM read pins, and the
repairs inserted 19,401 and 2 buffers (full-26: 20,071 and 3). Timing got
worse at every stage: clk_core -0.300 ns (34) placed, -0.089 ns after the
trees' repair and -0.659 ns (111, TNS -37.3 ns) after the antenna repair at
global routing, against full-26's -0.163, +0.264 and -0.657 ns (TNS -21.4
ns), with 9,393 overflows and 10.78 m. Where the loss arises was not
traced; the SRAM read paths, which now pass a second buffer beside the
macro-edge buffer of detailed placement, are the likely place. The widened
rule was not kept, and full-27 was stopped before detailed routing.
