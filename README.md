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

The design is **not signed off**. The RTL is frozen at commit d52c141, with
its outline in the specification (RTL freeze). Run full-5 took that RTL from
an empty build folder to the GDS and the whole sign-off with `make` in a
fresh clone (`make place` at commit 65a19ba, `make signoff` from commit
08f08cf and, from the ECO stage on, 5b02384; each stage's stamp is named by
the content of its inputs, so the stages that had run stood for the later
commits). Detailed routing ended with 0 violations. The ECO repair stopped
at stored wires that the router could not read back (DRT-1010), so the run
finished with `FLOW_ECO_REPAIR=0`, which is now the default. The sign-off
run in all three modes at the three corners gave SIGNOFF FAIL with 18 checks
passed; runs/full5.rst has the run and runs/signoff.rst the sign-off lines.
Every failed item is listed in signoff/pending. Later commits set the
`scan_out` bound only once a register reaches the port (for the check before
stitching; the final netlist gets the same constraints), make the ECO repair
opt-in, and add antenna repair at global routing, which no full run has used
yet.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload` in the sign-off of full-5 |
| Bench runs, gate-level runs | all pass | 17 of 17 items; gatesim 22 of 22 | sign-off of full-5 |
| Mutants | 26 of 30, 14 of 20 | pass | sign-off of full-5 |
| Coverage | 90% of lines and branches | 100% (882 lines, 372 branches) | signoff `--only design,bench,coverage`, commit ecd1962; coverage passes in full-5 |
| Cells | about 36,000 | 80,933 at synthesis with the 8 SRAMs (the command's count) | full-5, RTL d52c141 |
| Utilization | 45% at the start | 44% at the floorplan, 50.9% final (cells, taps, macros over the core) | `scripts/utilization.sh` on the final database of full-5 |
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
| Builders under their pins | each in its column | 0, 1, 4, 5, 6 outside after global placement; 2, 3 and 7 partly outside after detailed placement | `scripts/check_floorplan.sh`, full-5 |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh`, commit a951c06 |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 at any legal
`OPEN_ENTRIES` (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Open items

- Timing repair after routing: the ECO stage's sizing reached +0.001 ns on
  estimated wires, but its detailed router stopped in its first round at
  stored wires of 142 untouched nets (DRT-1010, a non-orthogonal wire), on
  the routes of full-4 and full-5 alike. Reading the design from DEF gave
  the router no guides (DRT-0626). The repair runs only with
  `FLOW_ECO_REPAIR=1`; setup misses by 0.687 ns and slew and capacitance are
  unrepaired after routing.
- Antennas: the global-route stage now repairs with `-allow_congestion`.
  On full-5's clock-tree database, in a build folder of its own, it took
  1,935 violations to 100 at global routing in 3 minutes, and the detailed
  router then reached 0 violations with 217 antenna nets left (1,034 in
  full-5); no whole run with sign-off has used it yet.
- The router reports 0 violations, but the sign-off finds 3,489 met3
  minimum-area markers at via stacks with a short met4 jog, and a row of
  m4 width and spacing markers along the bottom edge of the lower queue
  SRAMs (y = 106.97 um).
- Clock trees: clk_core misses its insertion delay (4.446 ns against 3.5)
  and skew (0.946 ns against 0.6) at ss, clk_link its skew by 27 ps, and 42
  link-counter clock pins at the left edge miss the command's 150 ps slew
  at tt (runs/clock_tree.rst, runs/full5.rst).
- Hold in shift misses by up to 0.127 ns after the test-mode balance; the
  flow repairs hold only in its own mode, which has no `scan_clk`.
- The frame control's start decision still sits at the left edge, beside
  the APB synchronizer of `running`: moving its gates at stitching moved
  one inverter. Registering the enable and the status bit inside the frame
  control would keep the loop local; it is the candidate first RTL change
  after the freeze.
- The `rtl` check of full-5 does not prove 7,662 registers. Synthesis had
  merged registers that load the same value, and the command then took a
  few builder vectors for recoded state machines and reported differences
  that ABC proves absent in builder 0. Synthesis now keeps each register
  its own flip-flop, and the check proves the new synthesized netlist
  whole. A layout from it has not been built yet (runs/rtl_check.rst).
- `runs/signoff.csv` held the figures that full-4's sign-off recorded, so
  the `record` check of full-5 failed on the moved figures. A run of
  `signoff run --only slack,exceptions,routing,record --record` on full-5's
  layout renewed those seven figures (same slack and routing results); the
  other figures in the file are still full-4's.
- Neither placer holds the builders in their region guides.
- `make ci` takes about 30 minutes against the 20 that CI aims at.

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

The ECO stage repairs timing only with `FLOW_ECO_REPAIR=1`, and the stage
after detailed routing repairs antennas only with `FLOW_ANTENNA_REPAIR=1`;
on this block the router stopped in both (DRT-1010 in the ECO stage,
DRT-1231 after the antenna repair; Open items).

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
