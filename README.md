# Lavalier-HCL

Lavalier-HCL is the hit clusterer at the periphery of a 512 x 512 monolithic
pixel sensor. Eight region ports take the end-of-column strip's hits, eight
builders join them into 8-connected clusters, seven boundary queues and a
stitch engine join clusters across region boundaries, and a packer and framer
send the clusters as 64-bit records over a 16-bit link with CRC-16. It is one
flat sky130hd block (level `lavalier_hcl`) with eight OpenRAM SRAM macros,
clocked at 83.3 MHz (`clk_core`), 100 MHz (`clk_link`) and 20 MHz (`pclk`,
`scan_clk`).

![routed layout of run full-33, met1 to met4, with the router's violations still in it](runs/routed_full33.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/specification.rst`); ports and registers are in `doc/interface.rst`, the
review table in `doc/design_review.rst`, and the notes for chip integration in
`doc/integration.rst`.

## Status

The design is **not signed off**. The RTL of commit 7ca88ac mends three
defects of the region ports: `ready` now follows the skid buffer and the
frame lead limit in every cycle, also the first of a run and while
stopped; a port is idle only after 33 quiet cycles with no strobe among
them; and the boundary run queues hold three words and count their take as
room, so that boundary columns keep one hit per cycle (specification,
Changes after the freeze; doc/release.rst, Known defects). Each defect has
a bench test that fails on the RTL before it (doc/verification.rst).
Run full-33 took this RTL from an empty build folder through the flow of
commit 72cf008 to the GDS, with the detailed router capped at four rounds
and no ECO repair (`make final FLOW_THREADS=12 FLOW_DRT_END_ITER=3
FLOW_ECO_REPAIR=0`), and then through the sign-off (runs/full33.rst,
runs/signoff.rst). With the pending rows written from it, each slack row
keyed to the mode and corner that miss, the sign-off gives SIGNOFF OPEN
with 22 checks passed and routing, antenna, DRC, LVS, slack, clocks and
electrical open (the repeat with `--record`, 05:40 to 06:27 UTC on
2026-12-30; the first pass had failed slack, clocks and record on the old
rows). Setup misses by 0.587 ns on the stitch loop, hold misses in every
mode, the clk_core tree misses insertion and skew, and the detailed router
left 70,556 violations. Every figure in the table below is
full-33's unless it names another run. Release 1.0 stays on run full-25
(RTL 30f697f), which has the three port defects.

The ECO stage, the flow's default after routing, was run once, on
full-25's routed database (run full-29, runs/full29.rst): it took setup
from -0.378 to -0.287 ns in func, passed shift setup, cut the slew pins at
ss from 3,159 to 1,157 and the antenna nets from 505 to 102, but left 519
nets open, because its incremental global route gave the nets that the
repair had made no guide. Commit 72cf008 routes the whole design globally
before the detailed router; that fix has been run only up to the first
round of detailed routing. Run full-5 (RTL of the first freeze, commit
d52c141) remains the only run that routed to 0 router violations
(runs/full5.rst).

After full-5 the RTL changed for four reasons, each from a review of the
landed tree and of run full-5 (specification, Changes after the freeze): the
counters and their snapshot registers moved beside their own domains' logic
with a read chain to the APB column, frame control registers `ENABLE` and
its status bit, records and control values are registered at both ends of
the paths across the die, and `OPEN_ENTRIES` was reviewed at 6 and 7 and
kept at 8, because below 8 the table is the limit (`test=dense`,
`test=slow`, the new `test=table`). The RTL was frozen again at commit
8e591cf in the outline of the first freeze (45.2% of its core). Two changes
followed that freeze: at commit 30f697f the packer decodes each source's
frame-tag slot beside its arbitration and selects the taken record by the
pick, which took its longest paths off the arbitration, and at commits
ed234bd and 7ca88ac the region ports changed as above (specification,
Changes after the freeze). The read chain from the counter snapshots to
`prdata` is bounded by one `pclk` period since commit 777f788, because a
snapshot changes only in the first round trip of its handshake and a
counter read waits for the second (interface, Snapshot handshake). The flow
changed too: extraction as the sign-off extracts, a setup margin from the
flow-to-sign-off gap, gain buffering at stitching, hold repair in shift and
capture, SRAM read pins buffered at the macro edge, reset synchronizers by
their clock roots, clock trees built by location to a stage budget,
synthesis that keeps every flip-flop (the `rtl` check then proves the
synthesized netlist whole), and an ECO stage that repairs antennas, slew,
setup and hold on the routed design, one mode a session, and routes the
nets that it changed (runs/routing_fixes.rst, runs/full29.rst).

The RTL does not yet route clean in the frozen outline. Runs full-6 to
full-33 have placed it, and none has given a global routing
without overflow (full-6 was stopped in global routing, full-7 overflowed
by 235,643). The detailed router was started on full-15, full-16 and
full-21 and at first stopped after three or four rounds, at 90,428, about
85,000 and 79,752 violations, where each round took off only 3 to 11%.
Full-21's routing was then run again to six rounds, and its fourth round
took off 46%: 149,445, 82,586, 79,752, 43,419, 32,800 and 28,794
(runs/full21.rst). A second routing call on the routed database does not
go on from there: it started at 29,514 and ended its next round at 29,540.
Since full-23 cells are moved off the SRAM rows, and full-25 routed to
20,608 violations in six rounds, the fewest so far:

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
| full-23 | full-21's global placement; cells moved off the SRAM rows at stitching and placement (no net spans a macro within its height, full-21: 389), global-routing shares 0.20, 0.15, 0.05 and 0.05 on met1 to met4 | 6.500 m after legalization (full-21: 6.529) | -0.298 ns with the trees (-0.094 ns placed) | overflow 2,718, 1,620 over the SRAMs (15,544 with full-21's shares), 10.41 m, clk_core -0.787 ns; detailed routing 151,114, 104,957 and 101,150 violations, twice full-21's met1 shorts, stopped in round 3 |
| full-24 | as full-23, met1's share 0.45 again, met2 0.20 | (full-23's) | (full-23's) | overflow 9,140, 5,631 over the SRAMs, 10.79 m, clk_core -0.654 ns; detailed routing 133,658, 78,380, 75,262, 38,264 and 25,226 violations after rounds 0 to 4 (full-21: 149,445 to 32,800), cut off in round 5 with its machine |
| full-25 | RTL 30f697f from an empty build folder; the flow of full-24 with the clk_core taps held under 0.3 ns of slew and a pclk branch level | not measured | +0.040 ns after the trees' repair (-0.094 ns placed) | overflow 9,031, 5,418 over the SRAMs, 10.86 m, clk_core -0.516 ns, pclk -1.811 ns after the antenna repair; see runs/full25.rst for routing and sign-off |
| full-26 | full-25's global placement; a buffer beside each gate without a stronger size that drives a net over 100 um (the read chain's word gates) | (not measured) | +0.264 ns after the trees' repair (-0.163 ns placed), pclk +10.128 ns | overflow 9,231, 10.79 m, clk_core -0.657 ns, pclk +8.621 ns after the antenna repair; later routed in six capped rounds to 24,839 violations and signed off (SIGNOFF FAIL, 22 passed; runs/full26.rst) |
| full-28 | full-26's detailed placement; the clk_core trunk inverters halfway to their taps under two roots (a trial, not kept) | (full-26's) | +0.144 ns after the trees' repair | overflow 8,746, 10.79 m, clk_core -0.651 ns (TNS -35.0 against -21.4), hold -0.025 ns; at global routing no tap input over the slew limit, but the latest clk_core sink 0.17 ns later (runs/full28.rst) |
| full-30 | full-25's synthesis; the guides of builders 3 and 4 end at the builder band, out of the row U gap (a trial, not kept) | (not measured) | +0.040 ns after the trees' repair (-0.132 ns placed) | overflow 9,323 (full-26: 9,231), 10.84 m, clk_core -0.566 ns; the gap cleared but the band over columns 3 and 4 doubled its overflow and the overflow over queue 2 stayed near 2,300 (runs/full30.rst) |
| full-31 | RTL ed234bd from an empty build folder; the flow of full-26 (commit 72cf008) | not measured | -0.011 ns after the trees' repair (-0.144 ns placed) | overflow 17,678, 11.23 m, clk_core -1.353 ns after the antenna repair; stopped in round 2 of detailed routing (174,105 and 111,529 after rounds 0 and 1) when the RTL changed again (runs/full31.rst) |
| full-32 | RTL 42c3b79 (room from the run queue's push), same flow | not measured | stopped in detailed placement: the builder loop at -4.74 ns after stitching (runs/full31.rst) | - |
| full-33 | RTL 7ca88ac (three-word run queues), same flow, detailed routing capped at four rounds | not measured | -0.122 ns after the trees' repair (-0.082 ns placed) | overflow 20,250, 11.45 m, clk_core -1.394 ns after the antenna repair; detailed routing 189,773, 117,089, 111,262 and 70,556 violations in four capped rounds, then the sign-off (runs/full33.rst) |

The records are runs/full8.rst to runs/full33.rst; "placement wire" is the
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
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload`, `make mutants` (`signoff run --only lock,design,bench,coverage,mutants`) at commit 7ca88ac with the bench of b13a605 (the same at 30f697f) |
| Bench runs, gate-level runs | all pass | bench 18 of 18 items; gatesim 24 of 24 on the final netlist | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 caught, the two survivors of doc/verification.rst | `make mutants` at commit 7ca88ac with the bench of b13a605 |
| Coverage | 90% of lines and branches | 100% of 934 lines and 390 branches | `make mutants` at commit 7ca88ac with the bench of b13a605 |
| Cells | about 36,000 | 84,258 at synthesis with the 8 SRAMs (77,935 logic cells without buffers and ties); 114,585 standard cells in the final database with 9,236 of repair and trees, and 53,695 taps | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst; `scripts/utilization.sh` on the final database of full-33 |
| Utilization | 45% at the start | 45.2% at the floorplan of the frozen outline (RTL 8e591cf); 55.6% final (standard cells 26.7% of the core, taps 1.2%, macros 27.7%) | floorplan of full-21; `scripts/utilization.sh` on the final database of full-33 |
| Scan chains | 8, within 10%, lockups at clock changes | pass: 8 chains of 2,221 and 2,222, 2 lockup latches in chain 7, no chain end on a synchronizer | `scripts/scan_chains.sh` on the final database of full-33 |
| Scan shift | every chain shifts | pass, 8 chains of 2,221 and 2,222, 0 mismatches | `scripts/scan_shift_sim.sh` on the final netlist of full-33 |
| Pulse test | two full-width pulses per trigger, no runt | pass at ss and ff, 10 probes, 2 pulses per trigger at every probe; free-running high times at ss 5.98 to 6.36 ns (clk_core) and 4.98 to 5.27 ns (clk_link) | `scripts/pulse_test.sh` on the final netlist of full-33 with SDF from the sign-off parasitics |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, an SDC for each mode and the pulse test, agreeing with one another | built from the final database of full-25; `make handoff` with its view check passes in about 24 minutes at 4 threads (commit 873137c); the models carry no derate; doc/integration.rst gives full-25's view figures, read by `scripts/integration_figures.py` | `make handoff` on full-25, runs/handoff.rst, doc/release.rst |
| Insertion delay at ss_100C_1v60 | clk_core 3.5 ns, clk_link 3.0 ns | clk_core 3.982 ns (miss), clk_link 2.007 ns (pass), late with the 5% derate (full-25: 3.692 and 2.164) | `scripts/clock_tree.sh` on the final database of full-33 with the sign-off parasitics |
| Skew in func and capture | clk_core 0.6 ns, clk_link 0.5 ns | at ss 1.187 ns (miss) and 0.277 ns (pass); at tt 0.703 (miss) and 0.158; at ff 0.468 and 0.115 (full-25 at ss: 0.935 and 0.337); the command's port skew of clk_core at ss 0.543 ns against 0.5 (builder 7's port registers) | same; sign-off of full-33 |
| Clock-tree slew | 0.75 ns (the constraints' limit) | 1.335 ns at ss at the clk_core taps' inputs (`clk_core_tap_1/A`, 31 pins over); 0.916 ns at tt (7 over); 0.689 at ff passes | same |
| Clock slew (the command's limit at tt) | 150 ps | pass, 123.2 ps | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Setup at ss_100C_1v60, routed | 0 or more in every mode | func and capture -0.587 ns (202 endpoints, -29.46 ns in all), queue 3's head registers to its SRAM's read enable, the stitch loop; shift +0.251 ns; no repair after routing (full-25: func -0.378, capture -0.658, shift -0.696; full-29 with the ECO stage: func -0.287) | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Hold, routed | 0 or more | shift -0.260 ns at ss, -0.226 at tt, -0.183 at ff (`scan_in[2]` to builder 0's first scan register; 60 endpoints at ff); func and capture -0.078 at tt and -0.083 at ff (38 endpoints, the packer's scan-data inputs), +0.089 at ss; output hold in shift -0.070 ns at ff (31 of 67 ports, `prdata`); no repair after routing | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Port budgets, crossings, constraints, exceptions, SDC | pass | pass | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Global-route overflow | 0 | 20,250 (full-25: 9,031; full-5: 149) | the flow's global routing of full-33, runs/full33.rst |
| Router violations | 0 | 70,556 after four rounds, the router capped (1 h 15 min at 12 threads); the command's routing check 43,598 markers and 17,031 shorts; full-25: 20,608 after six rounds; full-5: 0 after 11 rounds | full-33's detailed routing, runs/full33.rst; sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Slew, capacitance | Liberty's and 0.75 ns | 3,235 pins over slew at ss (152 at tt, 30 at ff), worst 2.404 ns; 3 over capacitance at ss; no repair after routing (full-29 with the ECO stage: 1,157 at ss) | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Antenna | no violation | 547 nets (full-29 with the ECO stage's diodes: 102) | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| DRC (KLayout deck), LVS | no marker, clean | 22,709 markers in 21 rules (m1.2 11,523, m2.2 4,999, m1.7 2,864, m3.2 1,551, ...); LVS 1,130 shorts, no open, 46,078 and 11,012 faults at SRAM edges, from the router's unfinished routing | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Register equivalence with the RTL (`rtl` check) | pass | pass, 6 of 6 items on the final netlist | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Power of the workload | about 30 mW in the plan | 158.1 mW (SRAMs 43.5 mW, clock 37.3 mW); static IR drop 0.033% | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Equivalence, structure, grid, placement, power, IR drop, corners, macros, parasitics | pass | pass | sign-off of full-33 (RTL 7ca88ac), runs/signoff.rst |
| Builders under their pins | each in its column | full-33 after legalization: 99.5% (builder 2) to 100% (builder 7) inside their guides, builders 1 to 5 listed misses, 0, 6 and 7 pass; 100% at global placement; one clk_core register (`g_boundary[0].u_queue/buffer[0][55]`) lies in the APB column after legalization, which fails that check's item | `scripts/check_floorplan.sh` on the global and legal placements of full-33 |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh` at commit 8e591cf |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 at any legal
`OPEN_ENTRIES` (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Pending rows

Every row of signoff/pending, with its figure from run full-33 and its
sign-off. The file gives each reason in full. The slack rows are keyed to
the mode and corner that miss, so a miss anywhere else fails the sign-off.

| Row | Figure | Reason |
| --- | --- | --- |
| `check_floorplan.builder_1` to `builder_5` | 99.7, 99.5, 99.7, 99.7 and 99.7% of each builder's cells inside its guide after detailed placement (builders 0, 6 and 7 pass) | legalization and the improvement pass move cells that the stitch stage's buffers crowd out of the columns |
| `clock_tree.insertion_clk_core` | 3.982 ns at ss against 3.5 ns | the trunk nets reach the taps with up to 1.335 ns of slew; the trunk inverters were not strengthened |
| `clock_tree.skew_clk_core` | 1.187 ns at ss and 0.703 ns at tt against 0.6 ns (0.468 at ff) | the spread arises at the taps, behind trunk nets whose routed loads exceed the estimate |
| `clock_tree.slew` | 1.335 ns at ss at the clk_core taps' inputs, 31 pins over 0.75 ns (7 at tt) | the trunk inverters drive routed trunk nets larger than estimated |
| `lavalier_hcl:clocks:port_skew/func/ss_100C_1v60/clk_core`, `.../capture/...` | 0.543 ns against 0.5 ns, builder 7's port registers | builder 7 lies at the far end of the clk_core trunk |
| `lavalier_hcl:slack:setup/func/ss_100C_1v60`, `setup/capture/ss_100C_1v60` | -0.587 ns, 202 endpoints | the stitch loop from queue 3's head registers to its SRAM's read pins; global routing overflowed by 20,250; no repair after routing |
| `lavalier_hcl:slack:hold/func/tt_025C_1v80`, `ff_n40C_1v95`, and the same in capture | -0.078 ns (5 endpoints) and -0.083 ns (38) | the packer's scan-data inputs next to their chain neighbours; no hold repair after routing |
| `lavalier_hcl:slack:hold/shift/ss_100C_1v60`, `tt_025C_1v80`, `ff_n40C_1v95` | -0.260, -0.226 and -0.183 ns (1, 24 and 60 endpoints) | `scan_in[2]` to builder 0's first scan register; no hold repair after routing |
| `lavalier_hcl:slack:output_hold/shift/tt_025C_1v80`, `ff_n40C_1v95` | -0.012 ns (3 of 67 ports) and -0.070 ns (31) | `u_apb.prdata` to the `prdata` pins; no repair after routing |
| `lavalier_hcl:electrical:*` | 3,235 pins over slew at ss (152 at tt, 30 at ff), 3 over capacitance | no repair after routing |
| `lavalier_hcl:antenna:nets` | 547 nets | repair at global routing only; the ECO stage did not repair |
| `lavalier_hcl:routing:*` | 43,598 markers, 17,031 shorts | detailed routing capped at four rounds, 70,556 router violations left |
| `lavalier_hcl:drc:*` | 22,709 markers in 21 rules | the router's unfinished shorts and spacing |
| `lavalier_hcl:lvs:*` | 1,130 shorts, 46,078 and 11,012 faults at SRAM edges | the router's unfinished shorts |

## Open items

- Routing: no placement of the RTL since the first freeze has routed
  clean in the frozen outline (table above). The RTL of commit 7ca88ac
  overflowed by 20,250 at global routing in full-33, against 9,031 for
  full-25's netlist of RTL 30f697f, with the same flow; the netlists
  differ by a few hundred cells in the builders, and why the overflow rose
  everywhere (runs/full33.rst) was not traced. Full-21's detailed
  routing, capped at six rounds, ended at 28,794 violations; run on, it
  reached 24,410 after round 8, and single steps from its routed database
  24,466 (runs/full21.rst, runs/routing_continue.rst). Of the 17,305
  markers in its last report, 9,081 lie inside an SRAM's outline and 1,582
  within 15 um of one (`runs/violations_full21.png`): the global router
  had sent nets across the macros, which block met1 to met4, and 9,423 of
  its 17,979 overflows lay there. Two causes were found and fixed in run
  full-23 (runs/full23.rst). Cells beside a macro on both sides within its
  height (389 nets after full-21's placement) are now moved to the row's
  nearer long edge, which alone took the flow's overflow from 17,979 to
  15,544. The global router's shares for pin access (45, 35, 10 and 10% of
  met1 to met4) left it short of tracks, so its overflow went over the
  macros; with 20, 15, 5 and 5% it fell to 2,718, but the detailed
  router's met1 shorts doubled, since met1 takes the mcon landing of every
  pin access, and routing fell more slowly than full-21's (101,150 after
  round 2, against 79,752). Run full-24 keeps 45% of met1 and 20, 5 and
  5% of the others: overflow 9,140, 5,631 over the SRAMs, and 25,226
  violations after round 4, below full-21 after every round; it was cut
  off in round 5 with its machine (runs/full24.rst). Run full-25, the same
  flow from an empty build folder, ended at 20,608 after six rounds, with
  5,532 of the 15,243 markers of its last report inside an SRAM's outline,
  nearly all over queues 2 and 4 and in the gap between them
  (`runs/violations_full25.png`, runs/full25.rst). What limits it: the demand into the row U gap between
  queues 2 and 4, where 1,286 nets leave the gap and 982 of them rise into
  the builder band, against about 1,370 vertical tracks of met2 and met4
  across the gap's top edge; about 500 of them are builders 3 and 4's own
  nets from their feet in the gap, and about 300 the packer's inputs. The
  builder band holds cells on 52% of its area after placement, while the
  ends of row L are nearly empty (runs/full23.rst, runs/full22.rst). A
  narrower path from the builders to the packer (an RTL change) or builders
  that leave the row U gaps to the packer and the queues are the next
  steps; neither was made.
- Read chain: since commit 777f788 the path from a counter snapshot to
  `u_apb.prdata` is bounded by one `pclk` period, like the APB's own paths
  (constraints, interface). The `pclk` path from the `paddr` port through
  the chain missed at sign-off by 0.956 ns in full-21 and 0.378 ns in
  full-25 (func, ss). The cause was found on full-25's stitch database:
  each region's word leaves an `a222oi_1`, which the library has in no
  stronger size, and the electrical repair split each of these 1.8 to 2.3
  mm nets into 35 to 67 stages of `clkbuf_1` and `clkbuf_2` 33 um apart,
  sized as if the weak gate drove every stage; with a `buf_8` beside the
  gate the repair made it a `clkbuf_16` and needed one more buffer
  (runs/full25.rst, Read chain). Since commit 5f69cb4 the stitch stage puts
  a buffer beside each such gate of a net over 100 um (15 nets); in run
  full-26 the `pclk` paths went from -1.811 to +8.621 ns at global routing,
  with clk_core 0.14 ns worse and 2% more overflow (runs/full26.rst).
  Routed and signed off, full-26's read chain passes in every mode
  (runs/signoff.rst, Run full-26). Widening the rule to every gate at its
  largest size and to the SRAM read pins (trial full-27) made clk_core
  worse and was not kept.
- Builders in their columns: with the guides kept at global placement
  every builder lies 100% inside its column after global placement, and
  99.5 to 100% after legalization in full-33, where builders 0, 6 and 7
  pass (signoff/pending). The legal placement of full-33 also has one
  clk_core register of queue 0 (`g_boundary[0].u_queue/buffer[0][55]`)
  in the APB column, which fails that item of `scripts/check_floorplan.sh`
  (the global placement passes, and `make final` does not run the check on
  the legal placement); it has no pending row and is not addressed.
- clk_core insertion and skew at ss: 3.982 and 1.187 ns in full-33, 0.703
  ns of skew at tt, and the command's port skew at ss 0.543 ns at builder
  7's ports (full-25: 3.692 and 0.935; full-21: 3.830 and 1.018). In full-21 the spread grew at the taps, 23 of
  which the balance had made `clkinv_8` on the placement's estimate while
  their routed loads were up to 1.64 times it (doc/clocking.rst, The routed
  clk_core tree of run full-21). Since commit 873137c the balance holds a
  tap's estimated slew under 0.3 ns, and full-25 made 4 taps smaller. The
  trunk nets now limit: the taps' inputs see up to 1.035 ns of slew at ss.
  Trial full-28 moved the trunk inverters halfway to their taps under two
  roots: at global routing no tap input was over the limit, but the latest
  sink came 0.17 ns later and setup TNS grew, so it was not kept; trunk
  wires three times as wide changed nothing on the same estimate
  (runs/full28.rst). Full-26's routed tree was much worse than its
  global-route estimate (4.061 ns and 1.281 ns against 3.641 and 0.888):
  the detailed router put about 500 um of the far trunk net
  `clk_core_trunk_7_out` on minimum-width met1 and met2 (full-25: 75 um),
  although the trunk nets are globally routed on met3 and met4 under a
  rule of twice the width (runs/full26.rst, Why the routed tree is slower). These are the third and fourth attempts on
  this item; what remains is a repeater stage along the trunk wires, or
  delay on the near taps for the skew.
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
- ECO after routing: the stage repairs antennas, slew, setup (by sizing)
  and hold in each mode's session and routes the nets that it changed. Run
  full-29, on full-25's routed database, took setup from -0.378 to -0.287
  ns in func and capture from -0.658 to -0.567 ns, passed shift setup, cut
  the slew pins at ss from 3,159 to 1,157 and the antenna nets from 505 to
  102, and left the router at 13,911 violations; but its incremental global
  route gave the 510 nets that the repair had made no guide, and the
  sign-off found 519 open nets (runs/full29.rst). Commit 72cf008 routes the
  whole design globally first; that fix ran only to the first round of
  detailed routing on full-29's database. Full-33 ran without the repair
  (`FLOW_ECO_REPAIR=0`) to reach the sign-off in a working day. The setup
  repair works under the flow's constraints only, so it does not reach the
  read chain's capture-mode paths.
- Antennas: the repair at global routing leaves several hundred nets
  (full-33: 547 at sign-off, full-25: 505); the ECO stage's diodes took
  full-25's to 102 in full-29, and one more round of diodes and routing
  doubled the router's violations (runs/full29.rst).
- Hold: shift and capture are repaired under each mode's constraints
  before routing only. Full-33 misses hold in shift at every corner (-0.260
  ns at ss, `scan_in[2]` to builder 0's first scan register), in func and
  capture at tt and ff (-0.083 ns, the packer's scan-data inputs) and at
  the `prdata` outputs in shift (-0.070 ns at ff). The ECO stage's hold
  repair took full-25's shift misses from -0.165 to +0.037 ns on its
  estimate, and one input path then missed by 0.025 ns after routing
  (full-29).
- npc.2: five markers in full-33's DRC, three in full-25's; two in full-5 where an `and2_0` abuts a `clkbuf_1` and an
  `o21ai_0`, with no `conb_1` near; not addressed.
- `OPEN_ENTRIES` stays at 8 because below 8 the table is the limit; 7 would
  save about 4,450 cells if `test=dense` were rebuilt around 7 entries,
  which was not done.
- The cell count (84,258 at synthesis in full-33) stays far over the requirements'
  36,000; the locked limits hold 72,000, twice that figure.
- `make ci`: `.ci/run` with an empty HOME passed (rc 0) in 789 s in a
  clean clone of commit 3cd08d1 here, beside a sign-off at 14 jobs; the
  clone had no locked limits beside it, so its lock check was N/A. CI took
  1,375 s for the last landing. It was not timed on the CI host.
- Release 1.0 is built from run full-25 (RTL 30f697f) and is not signed
  off (doc/release.rst). Its RTL has the three region-port defects that
  commit 7ca88ac mends; no release has been built from full-33, and
  doc/integration.rst still gives full-25's view figures
  (runs/integration_full25.txt). `signoff run --release` was not run,
  since checks fail.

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
| `make integration-figures` | Prints the figures of `doc/integration.rst` from the views, the sign-off and the own checks of the run in `build/` (`scripts/integration_figures.py`; stops with an error when a file or line that it reads is missing) |

The ECO stage repairs antennas, slew, setup (by sizing) and hold under
the flow's constraints, then hold under the shift and capture constraints,
each in an openroad session of its own, and routes the nets that it
changed in `FLOW_ECO_DRT_END_ITER` + 1 rounds (default 2; full-29 ran 6),
unless `FLOW_ECO_REPAIR=0` is given (runs/full29.rst, runs/routing_fixes.rst);
`FLOW_ECO_ANTENNA_ROUNDS` adds rounds of diodes and routing after it
(default 0, since one such round doubled the router's violations in
full-29's first routing);
the stage after detailed routing repairs antennas only with
`FLOW_ANTENNA_REPAIR=1`, where the router stopped with DRT-1231 on full-4. `FLOW_MAP_GUIDES=0` leaves
the apb, link and packer groups where global placement puts them (the
default, 1, maps each into its guide box); the builders are placed in their
guides by the global placer itself (doc/floorplan.rst).

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
