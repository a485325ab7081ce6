# Lavalier-HCL

Lavalier-HCL is the hit clusterer at the periphery of a 512 x 512 monolithic
pixel sensor. Eight region ports take the end-of-column strip's hits, eight
builders join them into 8-connected clusters, seven boundary queues and a
stitch engine join clusters across region boundaries, and a packer and framer
send the clusters as 64-bit records over a 16-bit link with CRC-16. It is one
flat sky130hd block (level `lavalier_hcl`) with eight OpenRAM SRAM macros,
clocked at 83.3 MHz (`clk_core`), 100 MHz (`clk_link`) and 20 MHz (`pclk`,
`scan_clk`).

![routed layout of run full-5, met1 to met4](runs/routed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/specification.rst`); ports and registers are in `doc/interface.rst`, the
review table in `doc/design_review.rst`, and the notes for chip integration in
`doc/integration.rst`.

## Status

The design is **not signed off**. Run full-5 took the RTL of the first
freeze (commit d52c141) from an empty build folder to the GDS and the whole
sign-off with `make` in a fresh clone, and gave SIGNOFF FAIL with 18 checks
passed (runs/full5.rst, runs/signoff.rst). Every routed and sign-off figure
in the table below is still full-5's, except the `rtl` check, which passes
on a global-routed database of the current RTL (full-16). No run of the
current RTL has been routed in detail to the end, so there is no release
and no hand-off of it.

After full-5 the RTL changed for four reasons, each from a review of the
landed tree and of run full-5 (specification, Changes after the freeze): the
counters and their snapshot registers moved beside their own domains' logic
with a read chain to the APB column, frame control registers `ENABLE` and
its status bit, records and control values are registered at both ends of
the paths across the die, and `OPEN_ENTRIES` was reviewed at 6 and 7 and
kept at 8, because below 8 the table is the limit (`test=dense`,
`test=slow`, the new `test=table`). The RTL was frozen again at commit
8e591cf in the outline of the first freeze (45.2% of its core). One change
followed that freeze, at commit 30f697f: the packer decodes each source's
frame-tag slot beside its arbitration and selects the taken record by the
pick, which took its longest paths off the arbitration (specification,
Changes after the freeze). The read chain from the counter snapshots to
`prdata` is bounded by one `pclk` period since commit 777f788, because a
snapshot changes only in the first round trip of its handshake and a
counter read waits for the second (interface, Snapshot handshake). The flow
changed too: extraction as the sign-off extracts, a setup margin from the
flow-to-sign-off gap, gain buffering at stitching, hold repair in shift and
capture, SRAM read pins buffered at the macro edge, reset synchronizers by
their clock roots, clock trees built by location to a stage budget,
synthesis that keeps every flip-flop (the `rtl` check then proves the
synthesized netlist whole), and an ECO stage that repairs slew, hold, setup
and antennas on the routed design and routes every signal net again
(runs/routing_fixes.rst).

The current RTL does not yet route in the frozen outline. Runs full-6 to
full-21 have placed it, and none has given a global routing without
overflow (full-6 was stopped in global routing, full-7 overflowed by
235,643). The detailed router was started on full-15, full-16 and
full-21 and stopped after three, four and three rounds, at 90,428, about
85,000 and 79,752 violations; after the second round each took off only 3
to 11% (runs/full16.rst, runs/full21.rst). The flow
now places as full-21 did, which has the least overflow so far:

| Run | Floorplan and placement | Placement wire | After the trees | Global routing |
| --- | --- | --- | --- | --- |
| full-8 | builders spread at 0.5 over the builder band after placement | 8.529 m | -0.322 ns | overflow 191,443, 14.5 m; the band holds 80% of the cell area |
| full-9 | builders' columns down between the row U queues, spread over their free area; link band 80 um | 8.641 m | -0.649 ns; clk_core tree 3.171 ns, spread 0.572 | overflow 165,530, 14.8 m; the middle channels of row U and the output buffer's sides |
| full-10 | builders placed by the global placer in their guides | 7.301 m | stopped in placement | probe: overflow 235,155, 14.1 m; the stitch channel holds all other logic |
| full-11 | as full-10, guides from the middle of row U | 6.492 m | stopped in placement | probe: 229,835, 13.6 m; legalization adds 30% of wire |
| full-12 | as full-11, with the placer's improvement pass after legalization | 6.492 m (full-11's stages) | -4.912 ns after the trees' repair was legalized (-0.597 with its margin before) | overflow 229,017, 13.8 m, clk_core -14.997 ns; the probe on full-11's placement with the same pass had 99,793 |
| full-13 | as full-12, global placement without cell padding (the placer's density in the guides 0.63 instead of 0.78) | 6.496 m | -3.996 ns after the trees' repair was legalized | overflow 146,452, 12.7 m, clk_core -15.394 ns; probe on its legal placement: 66,073, 10.7 m |
| full-14 | as full-13, no placement blockage (the placer counted row L's soft blockages as fixed area in every builder's guide) | 6.656 m | -5.532 ns after the trees' repair was legalized (-1.058 ns placed) | overflow 137,393, 12.3 m, clk_core -14.142 ns, nearly all around the output buffer; probe on a scratch legal placement: 56,677, 10.5 m |
| full-15 | RTL 30f697f; the packer's guide kept by the global placer (its box had held the packer, the stitch engine and queue 4's logic at 74% of its area) | not measured | +0.029 ns after the trees' repair was legalized (-0.178 ns placed) | overflow 27,123, 11.28 m, clk_core -1.169 ns; detailed routing 171,177, 98,388 and 90,428 violations in three rounds, stopped |
| full-16 | as full-15, the framer held under the output buffer with the link counters | not measured | -0.356 ns after the trees' repair (-0.115 ns placed) | overflow 25,459, 11.29 m, clk_core -1.176 ns; detailed routing 165,610, 103,009, 96,013 and 85,242 (at 30% of the fourth round) violations, stopped |
| full-17 | as full-16, queue 5 mirrored so that its write port faces the wide gap at the right end of row L | not measured | -0.009 ns after the trees' repair (-0.190 ns placed) | overflow 27,951, 11.35 m, clk_core -2.263 ns; the change was undone |
| full-18 | as full-16, the packer's guide in the row U gap between queues 2 and 4, beside the buffer's write port | not measured | +0.283 ns after the trees' repair (-0.128 ns placed) | overflow 26,340, clk_core -1.042 ns, pclk -2.026 ns; the buffer's surroundings cleared and builder 6's column overflowed |
| full-19 | as full-18, stitch channel 80 um instead of 130, builder band 489 um tall | not measured | +0.320 ns after the trees' repair (-0.158 ns placed) | overflow 23,697, clk_core -0.675 ns, pclk -1.923 ns; the builders' tiles fell from 18,374 to 10,374 and the overflow moved over queue 3 |
| full-20 | as full-19 in a core 8% larger each way (a measurement, the die is 16.5% over the specification's) | not measured | -0.361 ns after the trees' repair | overflow 9,932, clk_core -1.001 ns |
| full-21 | as full-19, the row L queues 40 um lower, so the channel over them is 138 um | not measured | +0.457 ns after the trees' repair (-0.116 ns placed) | overflow 17,979, 10.96 m, clk_core -0.949 ns, pclk -2.345 ns; detailed routing 149,445, 82,586 and 79,752 violations in three rounds (full-16: 165,610, 103,009 and 96,013), stopped; the flow since its commit |
| full-22 | as full-21 without the builders' guides (a measurement: builders 0, 1, 5 and 7 leave their columns) | not measured | -0.066 ns placed | probe on the legal placement: 12,595 (full-21: 22,208), 9.34 m; outside the cells over the SRAMs 4,463 (full-21: 11,884) |

The records are runs/full8.rst to runs/full22.rst; "placement wire" is the
half-perimeter wire of the global placement by `scripts/hpwl.tcl`, and a
probe is global routing alone on a legal placement without clock trees.
Each run was stopped at or before global routing, or in the first rounds
of detailed routing; the commit of a run is the one that adds its record.
Full-5's placement, with builders outside their columns, had 149 overflows
and 9.29 m of wire. The same netlist placed with no guide at all has 5.443
m of half-perimeter wire against full-11's 6.492 m, so keeping the builders
in their columns costs about 1 m; the rest of the gap comes after global
placement, from legalizing the stitch stage's 10,000 gain buffers and the
counters' gates in the full columns (runs/full11.rst).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload`, `signoff run --only lock,design,bench,coverage,mutants` at commit 30f697f (the same at 8e591cf) |
| Bench runs, gate-level runs | all pass | 18 of 18 items at commit 30f697f; gatesim 22 of 22 on full-5 | the same run at 30f697f; sign-off of full-5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 caught, the two survivors of doc/verification.rst | the same run at commit 30f697f |
| Coverage | 90% of lines and branches | 100% of lines (926) and branches (386) | the same run at commit 30f697f |
| Cells | about 36,000 | 80,611 at synthesis with the 8 SRAMs (80,448 at 8e591cf); 80,933 (the command's count) for the first freeze | synthesis of full-15 at 30f697f; full-6; full-5 |
| Utilization | 45% at the start | 45.2% at the floorplan of the frozen outline; 54% after detailed placement in full-14 (55% in full-9); 50.9% final in full-5 | floorplan and detailed placement of full-14, runs/full14.rst; `scripts/utilization.sh` on full-5 |
| Scan chains | 8, within 10%, lockups at clock changes | pass: 8 chains of 2,070 and 2,071, 2 lockup latches, no chain end on a synchronizer | `scripts/scan_chains.sh`, full-5 |
| Scan shift | every chain shifts | pass, 8 chains of 2,070 and 2,071, 0 mismatches | `scripts/scan_shift_sim.sh` on the final netlist of full-5 |
| Pulse test | two full-width pulses per trigger, no runt | pass at ss and ff, 10 phases a domain, 2 pulses per trigger at every probe; high times at ss 5.89 to 6.23 ns (clk_core) and 4.98 to 5.27 ns (clk_link), each within 0.05 ns of the free-running clock at its probe | `scripts/pulse_test.sh` on the final netlist of full-5 with SDF from the sign-off parasitics, runs/pulse_test.txt |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, an SDC for each mode and the pulse test, agreeing with one another | built from the final database of full-5, `make check-views` passes; the models carry no derate, so inputs show up to 0.49 ns more slack at ss than in the sign-off | `make handoff` on full-5, runs/handoff.rst |
| Insertion delay at ss_100C_1v60 | clk_core 3.5 ns, clk_link 3.0 ns | clk_core 4.446 ns (miss), clk_link 2.754 ns (pass), late with the 5% derate | `scripts/clock_tree.sh` on the final database of full-5 with the sign-off parasitics |
| Skew in func and capture | clk_core 0.6 ns, clk_link 0.5 ns | at ss 0.946 ns and 0.527 ns (both miss); at tt 0.542 and 0.276; at ff 0.347 and 0.169 | same |
| Clock-tree slew | 0.75 ns (the constraints' limit) | pass: worst 0.653 ns at ss (`clk_core_tap_0/A`), 0.426 at tt, 0.302 at ff | same |
| Clock slew (the command's limit at tt) | 150 ps | 363 ps at 42 link-counter clock pins in `u_apb` | sign-off of full-5 |
| Setup at ss_100C_1v60, routed | 0 or more in every mode | func and capture -0.687 ns, 45 endpoints (builder 6 to the packer across the die), no repair after routing | sign-off of full-5 |
| Hold, routed | 0 or more | shift -0.125 ns (ss), -0.127 (tt), -0.114 (ff); capture -0.006 ns at ff on one APB input; func passes | same |
| Port budgets, crossings, constraints, exceptions, SDC | pass | pass (scan_out bounded outside shift, trees balanced in shift) | same |
| Global-route overflow | 0 | 149 | full-5 |
| Router violations | 0 | 0 after 11 rounds (57.6 min at 12 threads) | full-5 |
| Slew, capacitance | Liberty's and 0.75 ns | 1,071 pins over slew at ss (worst in the boundary queues), 13 over capacitance | sign-off of full-5 |
| Antenna | no violation | 1,034 nets | same |
| DRC (KLayout deck), LVS | no marker, clean | 3,517 markers, 3,489 of them m3.6 minimum area; LVS clean | same |
| Register equivalence with the RTL (`rtl` check) | pass | 17,267 of 17,267 registers, 59 of 59 outputs and 458 of 458 macro inputs proved on the global-routed database of full-16, with each register kept its own flip-flop; in full-5, 7,662 of 16,986 were not proved, a fault of the command set off by registers that synthesis merged (runs/rtl_check.rst) | `signoff run --only rtl` on full-16 (RTL 30f697f) |
| Power of the workload | about 30 mW in the plan | 173.4 mW (SRAMs at 2 mW each); IR drop passes | sign-off of full-5 |
| Equivalence, structure, grid, placement, power, IR drop, corners, macros, parasitics | pass | pass | same |
| Builders under their pins | each in its column | full-21 after legalization: 99.3% (builders 1 and 2) to 99.9% (builders 6 and 7) inside their guides, all eight listed misses; 100% at global placement, where the placer holds each builder in its guide | `scripts/check_floorplan.sh` on the placements of full-21, runs/full21.rst |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh` at commit 8e591cf |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 at any legal
`OPEN_ENTRIES` (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Open items

- Routing of the current RTL (commit 30f697f): no placement of it has
  routed in the frozen outline (table above). The flow of full-21 holds the
  packer in the row U gap between queues 2 and 4, beside the buffer's write
  port, has an 80 um stitch channel, and puts the row L queues 40 um lower
  than the buffer. Its global routing has 17,979 overflows against 25,459
  for full-16, and clk_core -0.949 ns against -1.310 ns (runs/full18.rst
  to runs/full21.rst). Full-16's detailed routing went to a fourth round
  (165,610, 103,009, 96,013 and 85,242 at 30%), each round taking off 7 to
  11%, and was stopped; 30 rounds of the global router with the clock nets'
  non-default rules taken off gave 20,818 with 19% more wire
  (runs/full16.rst). Full-21's detailed routing ran three rounds, to
  149,445, 82,586 and 79,752 violations (full-16: 165,610, 103,009 and
  96,013), and was stopped. What limits it (runs/full18.rst): the builders'
  guides hold cells on 55 to 60% of their free area after detailed
  placement, up to 94% at their foot in the row U gaps, while the link band
  and the ends of row L hold 2 to 5%. The stitch stage's repair adds about
  47% to each builder's cell area (in builder 3's guide 103,099 um2 at
  global placement, 152,000 after it: 18% by sizing, 16% in gain buffers).
  Queue 3's tile stays the worst in every run, with the stitch engine's
  nets and queue 3's write data. A core 8% larger each way (full-20, 16.5%
  more die) still leaves 9,932 overflows, so no floorplan change tried so
  far closes the gap alone. A stitch channel of 105 um and the builders'
  guides down to the bottom of row U stopped in global placement (GPL-0307,
  GPL-0305). Next: less repair area in the builders (the gain pass), the
  stitch engine kept compact near the centre, and the `pclk` read chain,
  which misses by 2.345 ns at global routing in full-21 behind about 60
  small wire buffers. Apart from the `rtl` check, every routed and sign-off
  figure is still run full-5's.
- Read chain: since commit 777f788 the path from a counter snapshot to
  `u_apb.prdata` is bounded by one `pclk` period, like the APB's own paths
  (constraints, interface); on full-14's legal placement it went from
  -0.28 ns against one fast period to +37.7 ns. The `pclk` path from the
  `paddr` port through the read chain, after the port's 20 ns budget, is
  close: +0.356 and +0.739 ns at global routing in full-15 and full-16,
  -1.229 ns (2 endpoints) in full-17, -1.055 ns in a trial at density
  0.40, and -2.345 ns (6 endpoints) in full-21.
- Builders in their columns: with the guides kept at global placement
  every builder lies 100% inside its column after global placement, and
  99.3 to 99.9% after legalization in full-21 (runs/full21.rst,
  signoff/pending).
- Clock trees with estimated wires in full-15: clk_core's latest sink
  3.248 ns at ss and spread 0.612 ns after the balance, clk_link 2.264 and
  0.278 ns (the flow's tree log); not routed.
- Snapshot load: in full-6 after the clock trees, 33 of the 129 failing
  clk_core endpoints were snapshot registers of the counters, loaded by
  the single register `u_core_control.snapshot_acknowledge` across the die
  in one cycle; a registered copy of the load in each region, equal in
  latency for all eight, would keep the snapshot at one instant. It is an
  RTL change and was not made.
- Setup at global routing in full-16: clk_core -1.310 ns (192 endpoints)
  after the antenna repair. The worst paths run from a boundary queue's
  head registers through the stitch engine's decision to that queue SRAM's
  read enable and address (`csb1`, `addr1`): about 11 ns of logic, and the
  SRAM's clock pin lies 0.54 ns earlier on the tree than the head
  registers (runs/full16.rst stage figures; the report is the flow's
  `5_1_global_route.rpt`). The packer's arbitration no longer leads since
  commit 30f697f.
- ECO after routing and the minimum-area markers: the extraction no longer
  saves its database, and the ECO stage routes every signal net again. On
  full-5's routed database this gave 0 router violations and no back-end
  DRC marker on the whole die (against 3,515), with a single OpenRCX
  extraction; the stage as committed, with the sign-off's extraction
  rules and the antenna repair, ran on full-5 up to its detailed routing
  only (5,607 nets to route again, 2,836 diodes). No whole run has used
  it.
- Antennas: repair at global routing with `-allow_congestion` left 217
  nets on a trial database of full-5; the ECO stage now repairs the rest
  on the routed wires; no whole run with sign-off has used either.
- Hold in shift and capture is repaired under each mode's constraints
  before routing (full-9: scan_clk in shift from -0.133 to +0.069 ns); no
  routed run has checked it.
- npc.2: two markers in full-5 where an `and2_0` abuts a `clkbuf_1` and an
  `o21ai_0`, with no `conb_1` near; not addressed.
- `OPEN_ENTRIES` stays at 8 because below 8 the table is the limit; 7 would
  save about 4,450 cells if `test=dense` were rebuilt around 7 entries,
  which was not done.
- The cell count (80,448 at synthesis) stays far over the requirements'
  36,000; the locked limits hold 72,000, twice that figure.
- `make ci` took 1,074 s in a clean clone of commit c6c959c here (`.ci/run`
  with its own HOME, no locked limits beside the clone, so the lock check
  was N/A there), with a detailed route at 6 threads running beside it,
  against the 20 minutes that it aims at; the flow's part (synthesis to
  the early sign-off) sets the time.
- Release 1.0 and the hand-off views of the current RTL wait for a routed
  database; `make handoff` and `make check-views` were last run on full-5.

## Tools

- `signoff` (the machine's sign-off command) is required: the project's
  sign-off is `signoff run signoff/lavalier_hcl.toml`, and only SIGNOFF PASS
  is signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
  Verilator, Icarus Verilog, KLayout and the sky130A PDK with its SRAM macros
  (`$PDK_ROOT`).
- Rumur (Debian package `rumur`) for `make model`, outside CI.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants by signoff, the four-state reset check, synthesis through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | The testbench runs alone (about a minute) |
| `make model` | The Murphi models of the boundary queue protocol (about seven minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow`; a stage is redone when the content of its inputs changes |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run` and the project's own checks (`make own-checks`); hours, outside CI |
| `make handoff` | GDS, abstract LEF, Liberty at the three corners, the final netlist with and without fillers, SPEF, a stand-alone SDC for each mode and the pulse-test result into `build/handoff`, from the final database (`FLOW_BUILD`) and the sign-off's parasitics (`SIGNOFF_OUT`), then `make check-views`. About 25 minutes at 2 threads |
| `make check-views` | The hand-off views against one another and against the sign-off's port figures (`doc/integration.rst`) |

The ECO stage repairs slew, hold, setup and antennas and routes every
signal net again unless `FLOW_ECO_REPAIR=0` is given (runs/routing_fixes.rst);
the stage after detailed routing repairs antennas only with
`FLOW_ANTENNA_REPAIR=1`, where the router stopped with DRT-1231 on full-4. `FLOW_MAP_GUIDES=0` leaves
the apb, link and packer groups where global placement puts them (the
default, 1, maps each into its guide box); the builders are placed in their
guides by the global placer itself (doc/floorplan.rst).

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
