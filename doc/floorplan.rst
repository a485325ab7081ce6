=====================
Floorplan and budgets
=====================

The block is a strip 2.5 times as wide as tall under the end-of-column strip.
The builders sit in a band along the top edge, each under the pins of its own
region. Below them lie two rows of SRAMs with the stitch channel between
them, and the link logic runs along the bottom edge. The APB registers take a
column at the left edge, which holds only ``pclk`` logic. All coordinates
below are in micrometres from the lower left corner of the die.

Outline
=======

The outline was frozen with the RTL of commit d52c141: 45% of the core taken
by standard cells and macros, counting each flip-flop with the area of its
scan twin, in a strip 2.5 times as wide as tall. The changes after the freeze
keep it (specification, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 3,821.68 x 1,528.64 (8,308 sites of 0.46, 562 rows of 2.72)
   * - Die
     - 3,841.92 x 1,550.40, with 10.12 (22 sites) left and right and 10.88
       (4 rows) below and above the core, 5,956,513 um2
   * - Cells after the scan swap, RTL of commit 8e591cf
     - 1,022,722 um2 (80,353 cells, 17,327 flip-flops, run full-6)
   * - Macros
     - 1,619,526 um2 (seven 479.78 x 397.5 queue SRAMs, one 683.1 x 416.54
       output buffer)
   * - Utilization at the floorplan
     - 45.2%

The region width is 3,821.68 / 8 = 477.71, and boundary k lies at
x = 10.12 + 477.71 (k + 1).

Bands
=====

.. list-table::
   :header-rows: 1

   * - Band (y)
     - Contents
   * - 10.88 to 93.66 under the output buffer
     - Framer, FIFO read side, link counters, ``u_occ_link`` and the link pins
       (80 of logic and the 15 halo of the buffer)
   * - 72.5 to 525.2
     - Row L: queue SRAMs 1, 3 and 5 from 72.5 to 470.0, the output buffer
       from 108.66 to 525.2
   * - 485.0 (over the queues) or 540.2 (over the buffer) to 623.3
     - Stitch channel: stitch engine, ``dout1`` capture registers
   * - 638.3 to 1,035.8
     - Row U: queue SRAMs 0, 2, 4 and 6; the upper half of the channels
       between them belongs to the builders' columns, the lower half to the
       queues' logic, and the lower half of the gap between queues 2 and 4
       with the stitch channel under it to the packer
   * - 1,050.8 to 1,539.52
     - Builder band: builders 0 to 7, each under its own pins with its
       counters, ``u_occ_core`` under ``clk_core``
   * - x 10.12 to 175.12, y below 1,035.8
     - APB registers (``u_apb``), ``u_apb_reset`` and ``u_pclk_mux`` beside
       their pins

The band edges follow from the macros. The output buffer's bottom is 80 + 15
above the core and the row L queues' bottom 40 + 15, each row's top edges are
snapped as below, row U starts 15 + 80 + 15 above the highest top of row L,
and the builder band starts 15 above row U.

The stitch channel was 80 and the link band 80 up to run full-6. There the
packer, held over the output buffer, filled its part of the channel on top
of the stitch engine and the queues' logic, and without its guide it was
drawn up into the builder columns; with a channel of 130 and the packer
held again, run full-7 reached -0.343 ns after detailed placement where
full-6 had -1.662 ns (runs/full6.rst, runs/full7.rst). The builder band
lost 28 of its height to the channel. Full-7 and full-8 had a link band of
60, and global routing overflowed under the output buffer there, with
clk_link at -5.909 ns in full-8 (runs/full8.rst); it is 80 again since run
full-9, which takes 20 more from the builder band. Since run full-19 the
packer sits in the row U gap between queues 2 and 4 (Clock roots and
guides), and the channel is 80 again, which gives the builder band 50 um:
global routing fell from 26,340 overflows in full-18 to 23,697, the tiles of
the builders' guides from 18,374 to 10,374 (runs/full19.rst). The
overflow then lay over queue 3, under the stitch engine in the narrower
channel. Only the output buffer needs the link band under it, so since run
full-21 the row L queues sit 40 lower, with 55 of routing under their
write ports and a channel of 138 over them, and global routing fell to
17,979 (runs/full21.rst).

Macros
======

Each macro is found by its master and instance path, placed and fixed by
the floorplan script. In the LEF's own orientation (R0) the read port's
``dout1[31:0]`` and ``clk1`` lie on the top edge and ``addr1`` and ``csb1`` on
the top and right edges. The write port's ``din0``, ``clk0``, ``wmask0`` and
most of ``addr0`` lie on the bottom and left edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Reason
   * - ``g_boundary[0].u_queue/u_sram/u_macro``
     - MX
     - 247.94, 638.30
     - Row U, centred under boundary 0 (x 487.83), ``dout1`` down to the channel,
       ``din0`` up to the builders
   * - ``g_boundary[2]...``
     - MX
     - 1,203.36, 638.30
     - As above, under boundary 2 (x 1,443.25)
   * - ``g_boundary[4]...``
     - MX
     - 2,158.78, 638.30
     - As above, under boundary 4 (x 2,398.67)
   * - ``g_boundary[6]...``
     - MX
     - 3,114.20, 638.30
     - As above, under boundary 6 (x 3,354.09)
   * - ``g_boundary[1]...``
     - R0
     - 725.42, 72.50
     - Row L, centred under boundary 1, ``dout1`` up to the channel
   * - ``g_boundary[3]...``
     - R0
     - 1,517.08, 72.50
     - Row L, 163.96 left of its centre under boundary 3
   * - ``u_output_buffer/u_macro``
     - MX
     - 2,057.12, 108.66
     - Row L, centred between queues 3 and 5, port 0 up toward the packer,
       port 1 down to the framer
   * - ``g_boundary[5]...``
     - R0
     - 2,800.48, 72.50
     - Row L, 163.96 right of its centre under boundary 5

A queue SRAM of row L keeps ``dout1`` on its top edge, toward the stitch
channel, and so has port 0 below it: ``addr0``, ``csb0`` and ``web0`` on
the left edge up to 171 um from the bottom, ``din0``, ``wmask0`` and
``clk0`` on the bottom edge, and seven of port 1's eight address pins on
the right edge and the bottom. Its writes therefore come down a side
channel and under the queue, 55 above the core's edge. Run full-17 mirrored queue 5 (MY), so
that its port 0 faced the 551 um gap at the right end of row L and not the
60 um channel beside the output buffer: the tiles beside the buffer eased,
but global routing overflowed more in all (27,951 against full-16's
25,459), and queue 5 is R0 again (runs/full17.rst).

Row L follows the data flow. Queue SRAM k serves boundary k, so queue 1 is
centred under boundary 1, and queues 3 and 5 are centred under boundaries 3
and 5 as far as the output buffer allows. Boundaries 3 and 5 lie two region
widths apart, which leaves about 476 between queues centred under them, less
than the output buffer's 683.1 with a channel of 60 on each side. Queues 3
and 5 are therefore moved apart by the least that fits, each by
(683.1 + 2 x 60 - 476) / 2 and half a site, 163.96, and the output buffer
is centred between them. Queue 3 snaps to the site grid to the left and
queue 5 to the right, so neither channel falls under 60. The floorplan script computes the move from the macro widths
and the core width, and ``scripts/check_floorplan.tcl`` holds queue 1 to its
boundary, the pair 3 and 5 to the midpoint of their boundaries and both
channels beside the output buffer to between 60 and 61. The region width is
the core width over 8, and boundary k lies at x = 10.12 + (k + 1) times the
region width.

Every macro's top edge lies 0.8 above a multiple of 6.9, where its pins meet
the routing tracks: 470.0 = 68 x 6.9 + 0.8 for the queue SRAMs of row L, 525.2
= 76 x 6.9 + 0.8 for the output buffer and 1,035.8 = 150 x 6.9 + 0.8 for row U.
The closest two macros are the output buffer and queues 3 and 5, 60.26
apart on both sides. The minimum of 60 between macros keeps a routing channel at the
SRAMs' pin edges, which the global router needs there.

Keep-outs
=========

Each macro has a halo of 15: the rows under the macro and 15 around it are
cut, so no cell and no tap can be placed there. There are no placement
blockages. Up to run full-8 soft blockages covered the channels between
neighbouring macros of both rows, to keep logic out of them for the wires
between the bands; the builder band then held 80% of the cell area, and
global routing overflowed by 191,443 in it (runs/full8.rst), so the
channels of row U were opened in run full-9. Row L kept its three up to run
full-13. The global placer counts the area of every blockage on the die as
fixed area inside each builder's guide (136,103 um2 for row L's three,
137,577 in its report), and raised its target density in the guides to
suit; without them it counts none (runs/full14.rst).

The SRAMs block met1 to met4, so a net with pins on both sides of a macro
within its height must go round it through the channel above or below the
row. After global placement of run full-21, 317 nets did so, most of them
from the outer builders' record registers, drawn into the row U gaps, to
the packer, and the repair's buffers added more. The global router sent
many of them straight across the macros, where the detailed router has no
track. Since run full-23 the stitch and placement stages move such cells
up or down, keeping x, to the nearer long edge of the row, and every cell
left over a macro the same way (``flow/unspan.tcl``). No net spans a macro
after detailed placement (full-21: 389).

The global router keeps back 45% of met1, 20% of met2 and 5% of met3 and
met4 for the detailed router since run full-24. Met1 takes the mcon
landing of every pin access, and with 20% the detailed router's met1
shorts doubled (run full-23); with 35% of met2 and 10% of met3 and met4,
as up to full-21, about half of the overflow lay over the SRAMs.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Placement
   * - Top, met2
     - For each region k from 0 to 7: ``region<k>_row[0:8]``,
       ``region<k>_column[0:5]``, ``region<k>_frame_end``, ``region<k>_valid``,
       ``region<k>_ready``
     - Spread evenly over the middle 80% of region k's 477.71, a pitch of about
       21
   * - Top, met2
     - ``frame_strobe``, ``clk_core``
     - 4.6 either side of the centre, between regions 3 and 4
   * - Bottom, met2
     - ``link_data[0:15]``, ``link_valid``, ``clk_link``, ``rst_link_n``
     - Spread over 180 centred under the output buffer, x 2,308.67 to 2,488.67
   * - Left, met3
     - From the top: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
       ``rst_core_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``capture_domain``, ``scan_in``, ``scan_out``
     - Spread evenly from y 20.9 to 1,035.8, a pitch of about 9.8

Pins sit on the routing tracks, 0.28 x 2.0 on met2 and 2.0 x 0.3 on met3.

Clock roots and guides
======================

The cells of ``u_occ_core`` are placed by the floorplan script in the top row
under ``clk_core``, those of ``u_occ_link`` in the bottom row under
``clk_link``, and ``u_pclk_mux`` in the row at the height of ``pclk``. They
are fixed, because the placer cannot serve a region of a few cells.

Region guides hold each builder (``g_region[k].u_builder``) with its
counters (``g_region[k].u_counters``) to the column under its pins, x from
10.12 + 477.71 k over 477.71 and y from 837.05, the middle of row U, to
1,539.52: the builder band and the upper half of row U's channels under
the column. Part of a row U queue and its halo lies inside each box. In
run full-10 the guides reached down to 701.6, 15 above the bottom of row
U; the queues' logic, the stitch engine and the packer then had only the
stitch channel, and legalization moved the packer's cells by 73 um on
average (runs/full10.rst). The
counters must be guided, because the read chain pulls them toward the APB
column: without a guide, global placement put 492 counter registers of
region 0 there (run full-6's netlist, FLOW_MAP_GUIDES=0). The link
counters (``u_link_counters``) and, since run full-16, the framer
(``u_framer``) are held to the bottom band under the output buffer, x from 2,057.12 to 2,740.22 and y from 10.88 up to the buffer's
halo at 93.66, ``u_apb`` to the APB column below row U (y up to 638.3),
and the packer (``u_packer``) to the lower half of the row U gap between
queues 2 and 4 and the stitch channel under it, x from 1,698.14 to
2,143.78 and y from 540.2 to 837.05, beside the output buffer's write port
at its upper left corner. Up to run full-17 the packer's box was the
stitch channel, 900 wide over the output buffer's centre, and its wiring
overflowed global routing over the buffer (runs/full16.rst,
runs/full18.rst). The flattened units (the counters, the link
counters and the APB block) keep their path only on their flip-flops, so
each guide also takes the gates of its unit: a net counts for a box when a
member of a group in that box lies on it, and a gate joins when at least
half of its nets count for one box and none for another, repeated until no
gate joins (about 600 gates for each region's counters, 457 for the link
counters and 126 for the APB block). The guides are INCLUSIVE regions of
the floorplan database.

Global placement keeps the builders' guides (since run full-10): the placer
places each builder with its counters inside its column, around the queue
SRAM in it, and keeps every other cell out of the columns. Legalization
then finds the columns full for the buffers that the stitch stage adds:
in run full-11 it moved the gain buffers by 44 um and the wire buffers by
55 um on average and added 30% of wire, and the placer's improvement pass
(``improve_placement``), which detailed placement now runs after the first
legalization, took 20% off again (runs/full11.rst). The placer counted
137,577 um2 of fixed area in every builder's guide, where the queue SRAM
and its halo take about 55,000 um2 of each: that figure is the area of the
soft blockages of row L, which it counts in every guide wherever they lie.
It then raised its target density in the guides to what was left: 0.78
with a padding of one site a side (full-11 and full-12), 0.63 without it
(full-13). Global placement runs without padding since run full-13, and
the floorplan has no blockage since run full-14 (Keep-outs). The packer's
guide stays for global placement since run full-15 as well: the placer
holds the packer in its box and keeps every other cell out of it. Up to
full-14 the packer left, and was mapped into its box afterwards together
with the cells of the stitch engine and of queue 4's logic that the placer
had put there; after legalization the box held cells on 74% of its area,
up to 98% in 160 um tiles, and global routing overflowed over the output
buffer. Without any packer guide the packer's input registers spread
toward their sources and its arbitration crossed the die in one cycle
(-10.21 ns after the stitch stage in a trial) (runs/full15.rst). The apb
and link guides leave for global placement, because the placer gave each
of them the fixed area that it had found in the first builder's column
(137,577 um2, the soft blockages of that time), so that their free area
came out negative (GPL-0302) and the placement diverged (GPL-0305). Those
two groups are then spread over their boxes, keeping the order of their cells in x and in y:
the box less an inset is cut across its longer side where the cells' area
splits in the same ratio, down to single cells (recursive bisection), at a
density of 0.5 where the box has room. The inset is 15 at the sides, 10 at
the bottom and 5 at the top. ``FLOW_MAP_GUIDES=0`` leaves them where global
placement put them.

Up to run full-9 every guide left for global placement and every group,
the builders too, was spread over its box afterwards. Those placements had
far more wire: of one netlist, full-9's global placement has 8.641 m of
half-perimeter wire and full-10's, with the builders placed in their
guides, 7.301 m (``scripts/hpwl.tcl`` on the two stage databases).
In runs full-7 and full-8 the builders were spread at 0.5 over the
builder band alone, which the repairs' buffers and the queues' logic then
filled to 0.64 to 0.76 (runs/full8.rst); in full-9 the columns reached down
between the row U queues, a box with macros inside was spread over its free
area (the spreading cuts split the area less the macros and their halos),
and the band's overflow went, but global routing still overflowed by
165,530 in the channels between the row U queues and around the output
buffer (runs/full9.rst). A second pass of global placement around groups
held in their boxes was skipped by the placer with ``-incremental``
(GPL-0156) and did not converge without it (runs/full6.rst).

The detailed placer runs without the guides as well. With them it packed
some groups from a corner of their region (a mean move of 86 um and 47% more
wire) and crashed in its padding check. Members that legalization pushes out
of their box are moved back just inside its edge, and the detailed placer
runs again, three rounds at most. Those rounds move cells of repaired
paths (in full-6 the repair reached -0.177 ns and the rounds left -1.662
ns), so a second setup repair and legalization follow them.

Without the mapping, global placement pulled whole builders out of their
columns. On the netlist of run full-5 with row L as above, builders 0 and 1
traded columns, builder 6 slid down the free strip at the right edge of
row U to a centre at y 861, and only builders 2, 3, 4 and 7 kept their
centres in their columns (50 to 84% of their cells inside). The queues and
the packer pull every builder toward the stitch channel, and the soft
blockages over the row U channels are no obstacle to the global placer.
With the mapping, 99.8 to 100% of each builder's cells lay in its column
after legalization (runs/columns.rst).

Counters and read chain
=======================

Each region's counters sit in its builder's guide and the link counters under
the output buffer, beside the framer, so that their registers lie close to
the taps and leaves of their own clock trees. No ``clk_core`` or ``clk_link``
register of the counters or the handshakes is placed in the APB column.

The counter address leaves ``u_apb``, rises past the left edge of queue
SRAM 0 into the builder band and runs along the band to region 7. The read
chain runs back along the band from region 7 to region 0, each region's
counters adding their word, and down the same way to the ``prdata``
registers. The link word runs along the bottom band from under the output
buffer to the APB column. These wires use met2 and met3.

The 32 wires of the chain pull a region's counters toward their neighbours on
the chain, and those of region 0 toward the APB column, far harder than the
five event wires pull them toward their builder. With the guides out of
global placement, the counters would be drawn to the left end of the band,
and the link counters along their word toward the APB column. After global
placement, before the chains are stitched, every counter block is therefore
shifted as a whole, keeping the relative positions of its cells, so that its
centre lies at the centre of its guide, and detailed placement legalizes its
cells there. ``u_core_control`` has no guide. Its synchronizers and
acknowledge registers are drawn to ``u_apb`` as well, so it is shifted in the
same way to the middle of the builder band at the centre of the die, from
where it reaches every builder and every region's counters.

``scripts/check_floorplan.tcl`` measures the centre of each counter block
against its guide and fails if a register of the counters or of
``u_core_control`` lies in the APB column. It lists every other ``clk_core``
and ``clk_link`` register there.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Extent
   * - met1
     - 0.48
     - Every row
     - Rails along the rows
   * - met4
     - 1.6
     - 27.14, first at 13.57
     - Vertical straps over the logic, stopped at the macros
   * - met5
     - 1.6
     - 27.2, first at 13.6
     - Horizontal straps across the whole die, over the SRAMs too

The met5 straps that cross an SRAM land on its vccd1 and vssd1 rings on met4,
at both of its vertical edges. The block's supply pins are the ends of the
met5 straps on the left and right edges, so every strap is fed from both
ends. Signals use met1 to met4, clocks met3 and met4.

With the plan's 30 mW the block draws about 17 mA. A met5 strap of 3,842 at
0.0121 ohm/um has 47 ohm, and each of the 56 straps of a net carries about
0.3 mA, so the drop at its middle is 0.3 mA x 47 ohm / 8 = 1.8 mV, 0.1% of
1.8 V. The met4 straps and met1 rails add a few millivolts more, well within
the 3% per rail.

Scan
====

After the power grid every flip-flop becomes its scan twin (``dfrtp`` to
``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``edfxtp`` to ``sedfxtp`` and so on),
except the ten flip-flops of the two clock controllers. ``SCE`` is on
``scan_en``. Until the chains are stitched after global placement, ``SCD`` is on
``scan_in[k]`` for the flip-flops of region k's builder and boundary k's
queue, and on ``scan_in[7]`` for the rest. The enable, the scan inputs and the
three domain resets are split into trees of 24 loads a buffer, in the order of
the instance names, so each buffer serves the flip-flops of one unit.

After global placement ``flow/scan_stitch.tcl`` removes the scan input trees
and stitches eight chains by location. The flip-flops of each clock tree (the
nets driven by the three root muxes) are walked in horizontal stripes of
20 um, left to right in one stripe and back in the next. The clk_core
flip-flops come first, then clk_link, then the APB domain, so the clock
changes only twice in the whole order. The order is cut into eight chains
whose lengths differ by at most one flip-flop, and chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Where a chain changes clock, a
``sky130_fd_sc_hd__dlxtn_1`` lockup latch is placed between the two
flip-flops, with ``GATE_N`` on the launching clock, so the bit is held
through the launching clock's low phase. A chain whose last flip-flop would
be the first stage of a synchronizer ends on the flip-flop before it
instead. The port buffers that held ``scan_out`` low in the RTL then drive
the chains' last bits. ``build/flow/reports/scan_chains.tsv`` lists every
chain in order.

The scan stage builds fan-out trees of ``buf_4`` for ``scan_en`` and the
three domain resets before placement, with loads grouped by name. Once the
cells are placed such a group can spread across the die, so the stitching
stage takes each tree out and builds it again by location: the loads are
cut in two across the longer side of their bounding box until a group holds
at most 24, each group gets a ``buf_4`` at its centre, and the buffers are
grouped the same way, at most 12 to a ``buf_8``, up to the root net.

The frame control's start and stop register (``u_frame_control.running``)
feeds its own D pin through the comparison with ``ENABLE`` and the all-idle
term. Up to the frozen RTL its output also ran to the APB domain's
synchronizer at the left edge, so global placement, which minimises wire
length, put the comparison there, and the loop crossed half the die twice
(-0.568 ns at ss_100C_1v60 in the sign-off of run full-4). The stitching
stage moves the gates that feed only that D pin, up to four levels back, onto
the register, and detailed placement legalizes them there. Since the change
after the freeze, frame control registers ``ENABLE`` and gives the
synchronizer a registered copy of the state (``running_status``), so the
loop's inputs and outputs are all within frame control.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Synthesis
   * - Cells
     - 36,000
     - 82,586
   * - Flip-flops
     - 10,000 to 12,000
     - 16,499
   * - Cell area
     - 0.46 mm2
     - 0.91 mm2, 1.01 mm2 after the scan swap

Synthesis maps against the slow corner (ss_100C_1v60) with a target of 8.5 ns
for the logic between two registers: the 12.0 ns period less 0.36
uncertainty, 5% derate, about 0.5 clock to output and 0.3 setup, 0.18 for the
scan mux and about 1 ns of wire.

Until the tree and routing exist, the flow estimates wires per corner from
sky130A's calibre extraction rules. Each layer takes a minimum-width wire over
substrate with neighbours on both sides at twice the minimum spacing.

.. list-table::
   :header-rows: 1

   * - Layer
     - ss_100C_1v60 (max RC)
     - ff_n40C_1v95 (min RC)
   * - met1, met2
     - 0.20 fF/um, 0.83 ohm/um
     - 0.17 fF/um, 0.47 ohm/um
   * - met3, met4
     - 0.19 fF/um, 0.116 ohm/um
     - 0.17 fF/um, 0.064 ohm/um
   * - met5
     - 0.13 fF/um, 0.012 ohm/um
     - 0.11 fF/um, 0.007 ohm/um

Signal wires are estimated on met2 and met3, clock wires on met3 and met4.

Read chain
----------

Outside a snapshot a counter read must complete in its first access cycle,
so the ``prdata`` register takes the chain's word at the end of the setup
phase, in the same ``pclk`` cycle in which ``paddr`` arrives. The longest such path runs from
``paddr`` to region 7's counters and back along the whole chain. Its budget
at ss_100C_1v60 is the 50 ns period less the 20 ns input delay, 1.0 ns of
uncertainty and about 0.3 ns of setup, 28.7 ns. The estimate below takes
buffered wires at 0.65 ns per millimetre, which puts the width of the die at
2.5 ns, and the distances between the guide centres and the APB pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate (ns)
   * - Input buffer and address decode in ``u_apb``
     - 1.2
   * - Counter address to region 7's counters, 4.1 mm
     - 2.7
   * - Region compare and word select
     - 1.0
   * - Chain from region 7 to the ``prdata`` registers, 4.4 mm
     - 2.9
   * - Seven OR stages of the chain
     - 1.4
   * - Final select in ``u_apb``
     - 0.8
   * - Total with the 5% derate
     - 10.5

The path from a snapshot register of region 7 through the chain, 7.0 ns with
the derate, and that from the link counters, 2.7 mm from the ``prdata``
registers, 4.1 ns, lie well within the 50 ns bound that the constraints set
on these paths (:doc:`clocking`, Snapshot crossing). The request, transfer and acknowledge wires between ``u_apb`` and
``u_core_control``, about 2.2 mm, take about 1.5 ns of the 12.0 ns bound, and
the copy pulse from ``u_core_control`` to the snapshot enables of the
farthest region, about 3.3 ns, fits one ``clk_core`` cycle easily. Even with
the counters at the far edges of their guides, these paths keep more than
10 ns of margin on ``pclk`` and on the snapshot paths' bound.

The estimate holds only if the chain's long wires are buffered by strong
repeaters. Each region's word leaves an ``a222oi_1``, a gate that the
library has in no stronger size, and the electrical repair at stitching
split each of these nets into 35 to 67 stages of ``clkbuf_1`` and
``clkbuf_2``, 33 um apart, as long as the weak gate could drive: 16.1 ns of
the worst path's 29.1 ns in run full-21's sign-off. Since run full-26 the
stitch stage puts a buffer beside each gate that has no stronger size and
drives a net of more than 100 um (``flow/drive.tcl``, 15 nets), which the
repair sizes up and buffers in one or two long stages (runs/full25.rst,
runs/full26.rst).
