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
passed (runs/full5.rst, runs/signoff.rst). The table below holds its figures
where no later run has renewed them.

After that run the RTL changed for four reasons, each from a review of the
landed tree and of run full-5 (specification, Changes after the freeze): the
counters and their snapshot registers moved beside their own domains' logic
with a read chain to the APB column, frame control registers `ENABLE` and
its status bit, records and control values are registered at both ends of
the paths across the die, and `OPEN_ENTRIES` was reviewed at 6 and 7 and
kept at 8, because below 8 the table is the limit (`test=dense`,
`test=slow`, the new `test=table`). The RTL is frozen again at commit
8e591cf in the outline of the first freeze (45.2% of its core). The flow
changed too: extraction as the sign-off extracts (the routed clk_core slack
of full-5 reads -0.701 ns in the flow against the sign-off's -0.687), a
setup margin from that gap, gain buffering at stitching (13 instead of 69
minutes on full-5's placement), hold repair in shift and capture, SRAM read
pins buffered at the macro edge, reset synchronizers by their clock roots,
clock trees built by location to a stage budget, synthesis that keeps every
flip-flop (the `rtl` check then proves the synthesized netlist whole), and
groups mapped into their guides after global placement. Run full-6 of the
new RTL then showed why its stitch stage had run for over an hour: the
guides took only the flip-flops of the flattened counters, link counters
and APB block, whose gates stayed where global placement had put them
(nets of 2 mm on average). The guides now take those gates, and each group
is spread evenly over its guide (runs/full6.rst). Full-6 also showed that
the stitch channel of 80 um could not hold the packer with the stitch
engine and the queues' logic. Run full-7 (flow of commit 2c27cfa) has a
channel of 130 um, the packer held over the output buffer again and a
second setup repair after the pull-back rounds of detailed placement, and
run full-8 (commit beafe35) narrows the guides' insets. Full-8 reads
clk_core -0.391 ns after placement and -0.322 ns after the clock trees
and their repair (full-6: -1.662 and -1.139), but its global routing
overflows by 191,443 (full-7: 235,643; full-5: 149), with clk_core at
-2.589 ns and clk_link at -5.909 ns. The builder band holds 80% of all
standard-cell area, 0.64 to 0.76 of each column, and cannot be routed;
neither run went on to detailed routing (runs/full7.rst, runs/full8.rst).
The extraction now has a stage of its own that saves no database, and the
ECO stage repairs slew, hold, setup and antennas on the routed design and
routes every signal net again (runs/routing_fixes.rst).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload`, `make mutants` at commit 8e591cf |
| Bench runs, gate-level runs | all pass | 12 of 12 runs (18 of 18 items) at commit 8e591cf; gatesim 22 of 22 on full-5 | `make mutants` at 8e591cf; sign-off of full-5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 caught | `make mutants` at commit 8e591cf |
| Coverage | 90% of lines and branches | 100% of lines and branches | `make mutants` at commit 8e591cf |
| Cells | about 36,000 | 80,448 at synthesis with the 8 SRAMs, 17,327 flip-flops; 80,933 (the command's count) for the first freeze | run full-6 at 8e591cf; full-5 |
| Utilization | 45% at the start | 45.2% at the floorplan of the frozen outline; 55% after detailed placement in full-7 and full-8, the builder band at 0.64 to 0.76; 50.9% final in full-5 | floorplan and detailed placement of full-8 (commit beafe35); `scripts/utilization.sh` on full-5 |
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
| Register equivalence with the RTL (`rtl` check) | pass | 7,662 of 16,986 registers not proved in full-5, a fault of the command set off by registers that synthesis merged (runs/rtl_check.rst); with each register kept its own flip-flop, all 16,604 of the synthesized netlist are proved | sign-off of full-5 and run synth-keep |
| Power of the workload | about 30 mW in the plan | 173.4 mW (SRAMs at 2 mW each); IR drop passes | same |
| Equivalence, structure, grid, placement, power, IR drop, corners, macros, parasitics | pass | pass | same |
| Builders under their pins | each in its column | full-8 after legalization: builders 0 to 3 and 7 100% inside their columns, 4 and 5 99.9%, 6 99.4% (listed misses); 100% at global placement | `scripts/check_floorplan.sh` on the placements of full-8 (commit beafe35), runs/full8.rst |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh` at commit 8e591cf |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 at any legal
`OPEN_ENTRIES` (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Open items

- Routing of the new RTL: runs full-7 and full-8 of the RTL of commit
  8e591cf overflow at global routing (235,643 and 191,443), and neither was
  routed in detail. The builder band holds 80% of the standard-cell area
  (builders about 107,000 um2 each after the repairs, the stitch stage's
  buffers, the counters and the queues' logic), 0.64 to 0.76 of each
  column. The builders need more of the die, for example the spaces
  between the row U SRAMs under their columns, which are soft-blocked
  today (runs/full8.rst). Every routed and sign-off figure in the table is
  still run full-5's, of the RTL of the first freeze.
- The link band of 60 um (full-7 and full-8) overflows under the output
  buffer at global routing, and clk_link falls to -5.909 ns there in
  full-8; it was 80 um before.
- Builders in their columns: the global placer cannot place with the
  guides (GPL-0302), so each group is spread over its guide after global
  placement. After legalization in full-8, builders 0 to 3 and 7 are 100%
  inside, 4 and 5 99.9% and 6 99.4%.
- Clock trees with estimated wires in full-8: clk_core's latest sink 3.292
  ns and spread 0.633 ns (limit 0.6), clk_link 2.159 and 0.351; not routed.
- Snapshot load: in full-6 after the clock trees, 33 of the 129 failing
  clk_core endpoints were snapshot registers of the counters, loaded by
  the single register `u_core_control.snapshot_acknowledge` across the die
  in one cycle; a registered copy of the load in each region, equal in
  latency for all eight, would keep the snapshot at one instant. It is an
  RTL change and was not made.
- A second pass of global placement around the held groups did not
  converge (skipped with `-incremental`, stalled or diverged without it);
  the cells outside the groups stay where the first pass put them.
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
- Hold in shift and capture is now repaired under each mode's constraints
  before routing; no routed run has checked it.
- npc.2: two markers in full-5 where an `and2_0` abuts a `clkbuf_1` and an
  `o21ai_0`, with no `conb_1` near; not addressed.
- `OPEN_ENTRIES` stays at 8 because below 8 the table is the limit; 7 would
  save about 4,450 cells if `test=dense` were rebuilt around 7 entries,
  which was not done.
- The cell count (80,448 at synthesis) stays far over the requirements'
  36,000; the locked limits hold 72,000, twice that figure.
- `make ci` took 1,217 s in its last CI run and 1,260 s in a clean clone
  of commit 0f470d7 on this machine, against the 20 minutes that it aims
  at; the flow's part (synthesis to the early sign-off) sets the time.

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
the guided groups where global placement puts them (the default, 1, maps
each into its guide box; doc/floorplan.rst).

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
