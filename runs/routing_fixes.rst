=====================================
Routing fixes on run full-5's routes
=====================================

Three problems of run full-5 lay between detailed routing and the GDS. The
sign-off found 3,489 m3.6 markers and 3 NS_Metal where the router counted 0
violations, a row of m4.1 and m4.2 markers stood along the bottom edge of
the lower queue SRAMs, and the ECO stage stopped at DRT-1010. The first two
come from one step, and the third from that step and from the router itself.
Everything here ran at 4 threads in a build folder of its own, from the
routed database of full-5 (``5_3_antenna.odb``, the same wires as
``5_2_detail_route.odb``).

Extraction rewrites the stored wires
====================================

The detailed router wrote 9,914 minimum-area patches (RECT entries of the
wire encoding) in 6,941 nets, and both routed databases of full-5 hold
them. The ECO stage's database and the final one hold none, and neither
does ``6_final.def``, from which the GDS is streamed. The ECO stage ran with
``FLOW_ECO_REPAIR=0`` in full-5, so it only extracted parasitics and saved
the database. ``extract_parasitics`` orders every net's wire before it
builds the RC network (``odb::orderWires``), and the ordered wires carry no
patches. On ``5_3_antenna.odb`` extraction alone, and the ordering alone,
each left 0 of the 9,914 patches.

Net ``_05_`` shows it. The router ends a met2-met3-met4 stack at
27.14, 219.98 um with a patch that carries met3 0.39 um to the right::

    NEW met3 ( 27140 219980 ) RECT ( 0 -150 390 150 )

Without it the met3 of the two vias is an island of 0.585 by 0.33 um
(0.193 um2), which both the routing check and m3.6 (0.24 um2) flag. The
technology LEF gives met3 ``AREA 0.24``, as the deck does, so the rule is
not the cause.

The ordering also joins the router's separate paths into one, carrying a
point without extension into a corner. KLayout warned of it while it
streamed full-5, at eight points::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer met1.drawing (68/20), first point 220110,300730)
    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer met4.drawing (71/20), first point 723580,92140)

These are the sites of the m1.1, m1.2, m4.1 and m4.2 markers. On net
``g_boundary[4].u_queue/_184_`` the router stored a met1 run that ends
without extension at 2283.90, 1078.65 um and a vertical piece with its own
extension. Joined, the vertical piece lost its extension too, so the two
legs overlap only in a 0.07 um square, which is an m1.1 marker and one of
the three NS_Metal. Two others lie on ``core_reset_n_fanout_1_18_net`` and
``core_reset_n_fanout_1_244_net`` in the same form.

The m4 markers at y 106.97 um
=============================

The grid and the SRAMs' own met4 are not involved. Each of the five markers
lies where a router wire lands on a ``din0`` pin of a queue SRAM in R0
(queues 1, 3 and 5, bottom edge at y 107.0 um), for example
``g_boundary[1].u_queue/write_data[23]`` on ``din0[23]`` at x 723.48 to
723.86 um. The router stored a vertical met4 path up to 723.58, 107.10 um
and a separate wrong-way piece from there to 723.67 um without end
extension, which lies wholly inside the first. Joined into one path, its
end falls inside the first segment's width, and KLayout draws the corner
with a notch of 0.06 by 0.05 um under the pin's bottom edge. The output
buffer in MX has its pins on the other edge and shows none. The fix is the
one for extraction, and ``flow/floorplan.tcl`` and ``flow/pdn.tcl`` stay as
they are.

Fix
===

Extraction now runs in a stage of its own, ``flow/extract.tcl``, between
the antenna stage and the ECO stage. It loads ``5_3_antenna``, writes the
SPEF of each corner and the stage report, and saves no database. The ECO
stage reads those SPEF files, and after a repair it saves ``6_1_eco`` before
it extracts again. ``mk/flow.mk`` has the new stage and stamp.

The measurements in this record ran with a single OpenRCX extraction
(``rcx_patterns.rules``) in place of the sign-off's calibre rules at each
corner (``flow/parasitics.tcl``, runs/signoff.rst); the stages in the
repository combine both. The combined stages had not run when this record
was written.

On full-5's routed database, the extraction stage, the ECO stage with
``FLOW_ECO_REPAIR=0``, the final stage and the stream-out of ``mk/flow.mk``
gave a final database with all 9,914 patches and a stream log without a
single joining warning. The kit's deck (``sky130A_mr.drc`` with feol, beol
and offgrid) then ran on 13 windows clipped from both GDS files:

.. list-table::
   :header-rows: 1

   * - Rule
     - full-5 GDS, markers in the windows
     - Fixed stages, same windows
     - full-5 sign-off, whole die
   * - m3.6
     - 168
     - 0
     - 3,489
   * - m1.1
     - 12
     - 0
     - 12
   * - m1.2
     - 4
     - 0
     - 4
   * - m4.1
     - 5
     - 0
     - 5
   * - m4.2
     - 5
     - 0
     - 5
   * - npc.2
     - 2
     - 2
     - 2

The windows were 750 to 1000 by 1250 to 1500 um (164 of the m3.6 markers),
0 to 100 by 180 to 280 um around ``_05_``, three around the m4 row, and
about 20 um squares around each m1.1 and npc.2 site. Clipping adds markers
at each window's edge. They come out the same in both GDS files and are
left out of the table. The m3.6 figure counts the markers inside the
windows of full-5's GDS.

The conb_1 padding
==================

Every stage that legalises sets ``set_placement_padding -masters
sky130_fd_sc_hd__conb_1 -left 1 -right 1`` first. These are
``flow/detail_place.tcl``, ``flow/cts.tcl``, ``flow/cts_repair.tcl``,
``flow/global_route.tcl``, whose antenna repair places diodes, and the ECO
stage. The two npc.2 markers of
full-5 have no conb_1 near them. They lie where an ``and2_0`` abuts a
``clkbuf_1`` (393.0, 322.4 um, ``u_apb/u_core_counters``) and an
``o21ai_0`` (817.5, 632.6 um, ``g_boundary[0].u_queue``). They remain open.

ECO after routing
=================

DRT-1010 came from the same ordering. In full-5 the ECO stage extracted in
the session that it then routed, and the router read the ordered wires.
``core_reset_n_fanout_1_248_net``, for instance, holds the router's three
paths in ``5_3_antenna.odb``, and after extraction a single junction path
from (3704.61, 772.99) up to (3704.61, 773.33) and on to (3691.73, 773.33).
The router paired the last point with the first::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3691.73, 773.33) end=(3704.61, 772.99), layer met1 on net core_reset_n_fanout_1_248_net

With the extraction in its own stage, the ECO's router read every stored
wire. Its first round then stopped at an untouched net::

    [ERROR DRT-1231] Pin u_apb/u_core_counters/g_region\[7\].u_hits.event_q$_DFF_PN0_/RESET_B does not have access point

The repair does not cause it. A plain ``detailed_route`` on
``5_3_antenna.odb``, with no change at all, stopped at the same pin after 43
violations in half of its first round. The pin spans x 237.83 to 241.56 um
and crosses x = 241.5 um, a boundary of the first round's windows (seven
global-routing cells of 6.9 um). All its access points lie to the left. The
stored met1 wire of ``core_reset_n_fanout_1_38_net`` reaches it from the
right, and the window on the right holds a 0.06 um sliver of the pin with
none of its access points, which is the likely cause. 12,888 routed pins
cross such a boundary in full-5, 11,880 of them with their access points on
one side.

With that net's wires destroyed as well, the plain route finished its first
round with 99 violations and its second with 96. 95 of them were met3
spacing markers on the wide wires of ``clk_core_trunk_left_out`` and
``clk_core_trunk_right_out`` (the ``clock_trunk`` rule), on routes that the
router had left with 0 violations. So the router does not read back its own
routed database as it wrote it. Restarting ``detailed_route`` in the same
session after DRT-1231, with that net's wires destroyed, did not help. The
second call began with the first one's 140 violations and still had 140
after 64 rounds, 51 of them on the trunks.

The ECO stage therefore destroys the wires of every signal net after the
incremental global route and routes them all again on their guides, the
router's guides of full-5 updated for the changed nets.

On full-5's routed database, with ``FLOW_ECO_REPAIR=1`` at 4 threads, the
stage took 2 h 28 min. The repair was the one of full-5 (one hold buffer,
16 gates sized up, 3 pin swaps, 64 nets changed), and the detailed router
then reached 0 violations in 11 rounds (67,860, 30,343, 27,544, 4,004, 446,
147, 81, 18, 5, 5, 0) in 2 h 4 min after 13 min of pin access::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1033 net violations.
    summary 6_1_eco clk_core -0.043 -0.223 11 0.026 0.000 0

The final stage and the stream-out on that database gave 9,741 patches in
6,820 nets and no joining warning. The kit's deck found none of the five
rules above inside the 13 windows, and its back-end and grid rules over the
whole die (feol off) found no marker at all, where full-5's sign-off had
3,515 back-end markers.

.. list-table:: After routing, OpenRCX parasitics at ss and ff
   :header-rows: 1

   * - Database
     - clk_core setup (ns), endpoints
     - Hold (ns)
     - Router violations
     - Antenna nets
     - Wire (m), vias
   * - full-5, routed
     - -0.290 (23, -1.93 in all)
     - +0.020
     - 0
     - 1,035
     - 7.124, 935,973
   * - ECO stage with repair, every net routed again
     - -0.043 (11, -0.22 in all)
     - +0.026
     - 0
     - 1,033
     - 7.126, 935,369

The repair was sized on the placement's estimates of the changed wires and
reached +0.001 ns there, so the routed result still misses by 0.043 ns. A
second round, or ``repair_design`` for the 1,071 slew pins of full-5's
sign-off, was not tried.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run, from full-5's routed database
     - Result
     - Time
   * - Extraction stage
     - clk_core -0.290 ns (23 endpoints), hold +0.020 ns, as in full-5
     - 3 min 56 s
   * - ECO stage, ``FLOW_ECO_REPAIR=0``; final stage; stream-out
     - 9,914 patches kept, no joining warning
     - 2 min 56 s, 1 min 28 s, 31 s
   * - Deck on 13 windows of both GDS files
     - see the table above
     - 6 min 13 s
   * - ECO stage, repair, extraction in its own stage
     - DRT-1231 in the first round
     - 26 min 57 s
   * - As before, ``pin_access`` first
     - every pin with an access point, DRT-1231 again
     - 43 min 10 s
   * - As before, then the router restarted in the session with that net's wires destroyed
     - 140 violations left after 64 rounds
     - 43 min 47 s
   * - ``detailed_route`` on the unchanged database
     - DRT-1231 at the same pin
     - 21 min 53 s
   * - As before, that net's wires destroyed, 2 rounds
     - 99, then 96 violations
     - 25 min 43 s
   * - ECO stage, repair, every signal net routed again
     - 0 violations after 11 rounds, clk_core -0.043 ns
     - 147 min 52 s
   * - Final stage and stream-out on that database
     - 9,741 patches, no joining warning
     - 1 min 23 s, 35 s
   * - Deck with beol and offgrid, whole die of that GDS
     - no marker
     - 63 min 14 s

What was not run
================

The sign-off's routing check, LVS and the rest of the sign-off did not run
on the new databases, nor did the deck's front-end rules over the whole
die. NS_Metal, which the deck does not report, is judged from the m1.1
markers at its three sites. The GDS of the ECO stage without repair was
checked in the 13 windows only. No whole run has used the new stages yet,
and the pending rows of full-5 stand until one does.

Since commit 114eef9
====================

Routing every signal net again costs as much as the detailed routing
itself, so no whole run used the stage. It now routes only the nets that
the repair changed, after an incremental global route, and starts the
router again with that net's wires destroyed if it stops at DRT-1231
(at most five times). On full-25's routed database (run full-29,
runs/full29.rst) the router did not stop at DRT-1231; it routed 2,581
changed nets in six rounds and ended at 13,911 violations, against the
20,608 that full-25's capped detailed routing had left.
The incremental global route, however, routed none of the 510 nets that
the repair had made, and full-29's sign-off found 519 open nets. Since
commit 72cf008 the stage routes the whole design globally before the
changed nets lose their wires, and stops if a net is left with neither wire
nor guide (runs/full29.rst, Open nets).
