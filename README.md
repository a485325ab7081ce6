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
`doc/specification.rst`); ports and registers are in `doc/interface.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit d52c141, with
its outline in the specification (RTL freeze). Run full-4 took it from
synthesis through scan stitching, clock trees and routing to the GDS. Its
detailed routing was capped at rounds 0 to 4, which left 553 violations, so
that the run reached the GDS within the session; the open items below list
what that leaves. The whole sign-off run on that GDS, in all three modes at
the three corners, gave SIGNOFF FAIL with 18 checks passed; runs/signoff.rst
has its lines, and every failed item is listed in signoff/pending.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload`, signoff `--only lock,design,bench,mutants`, commit a951c06 |
| Bench runs | all pass | 11 of 11 (17 items) | same |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | same |
| Coverage | 90% of lines and branches | 100% (882 lines, 372 branches) | signoff `--only design,bench,coverage`, commit ecd1962 |
| Cells | about 36,000 | 80,941 at synthesis with the 8 SRAMs | run full-4, RTL d52c141 |
| Utilization | 45% at the start | 46.3% after scan insertion, 51% after the clock tree | run full-4 |
| Scan chains | 8, within 10%, lockups at clock changes | pass: 8 chains of 2,070 and 2,071 flip-flops, 2 lockup latches (chain 7 ended on a reset synchronizer's first stage and was mended at detailed routing) | `scripts/scan_chains.sh` on the final database of full-4 |
| Scan shift | every chain shifts | pass, 8 chains of 2,070 and 2,071, 0 mismatches | `scripts/scan_shift_sim.sh` on the final netlist of full-4 |
| Pulse test | two full-width pulses per trigger, no runt | pass at ss and ff, 10 phases a domain, high times 5.98 to 6.06 ns (clk_core) and 4.96 to 5.01 ns (clk_link) at the mux | `scripts/pulse_test.sh` on the final netlist of full-4 with SDF from the sign-off parasitics, runs/pulse_test.txt |
| Insertion delay at ss_100C_1v60 | clk_core 3.5 ns, clk_link 3.0 ns | clk_core 4.568 ns, clk_link 3.126 ns (late, with the 5% derate) | `scripts/clock_tree.sh` on the final database of full-4 with the sign-off parasitics |
| Skew in func and capture | clk_core 0.6 ns, clk_link 0.5 ns | at ss 1.020 ns and 0.588 ns; at tt 0.577 and 0.302; at ff 0.371 and 0.175 | same |
| Clock-tree slew | 0.75 ns (the constraints' limit) | 7 pins over at ss, worst 0.980 ns; none over at tt and ff | same |
| clk_core setup at ss_100C_1v60 | 0 or more | -0.05 ns after the tree (estimated wires), -1.23 ns at global routing | run full-4 |
| Hold at ff_n40C_1v95 | 0 or more | +0.06 ns after the tree | run full-4 |
| Global-route overflow | 0 | 229 | run full-4, runs/routing.rst |
| Router violations | 0 | 553 (289 met1 shorts, 239 met1 spacing) after 5 capped rounds | run full-4, runs/routing.rst |
| Setup at ss_100C_1v60, routed | 0 or more in every mode | func and capture -0.568 ns, 62 endpoints (frame control's start loop), no repair after the tree; capture `scan_out` -13.6 ns | `signoff run` on run full-4, runs/signoff.rst |
| Hold at ss and ff, routed | 0 or more | func and capture pass; shift -2.56 ns (ss) to -1.03 ns (ff) between clock domains on `scan_clk`, and `prdata` output hold | same |
| Slew, capacitance | Liberty's and 0.75 ns | 1,234 pins over slew at ss (scan_en fan-out), 11 over capacitance | same |
| Antenna | no violation | 1,034 nets | same |
| Register equivalence with the RTL (`rtl` check) | pass | 7,662 of 16,986 registers differ in the command's random runs, while `equiv` and the gate-level bench pass; cause not found | same |
| Power of the workload | about 30 mW in the plan | 173.5 mW (SRAMs at 2 mW each); IR drop passes | same |
| DRC (KLayout deck), LVS | no marker, clean | 3,926 markers (3,715 of them m3.6 minimum area); LVS 41 shorts, from the capped route | same |
| Equivalence, gate simulation, power, IR drop, grid, placement, corners, SDC, exceptions, macros | pass | pass | same |
| Builders under their pins | each in its column | builders 0, 1, 4, 5 and 6 outside (listed in signoff/pending) | `scripts/check_floorplan.sh` on global placement of full-4 |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh`, commit a951c06 |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 at any legal
`OPEN_ENTRIES` (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Open items

- The clock trees miss their insertion delay, skew and slew limits at
  ss_100C_1v60 (rows above, listed in signoff/pending). The tool's trees
  below the taps are four or five levels deep, and the counters in `u_apb`
  sit at the left edge far from their roots (runs/clock_tree.rst).
- Detailed routing is capped at four rounds in run full-4; the first
  uncapped attempt left 57,889 violations after its first round
  (runs/routing.rst). The global router leaves 229 overflows, most beside
  the SRAMs, and gives up the spines' non-default rule.
- Antenna repair is not run: its first round inserted 4,059 diodes and the
  global router did not finish rerouting them in 17 minutes. 1,144 nets
  break the antenna rule at global routing.
- Repair after global routing stalled and was taken out; the ECO stage
  (`flow/eco.tcl`) repairs against extracted parasitics, and run full-4 ran
  it without repair (`FLOW_ECO_REPAIR=0`), so setup, slew and capacitance
  are unrepaired after the tree.
- The shift and capture constraints need work: paths between clock domains
  are timed for hold on the one `scan_clk` in shift, `prdata` is held to the
  mean arrival of all `scan_clk` registers, and `scan_out` has an output
  delay in capture that no chain can meet (signoff/pending).
- The frame control start loop (`u_frame_control.running` through the eight
  `port_idle` inputs across the die) misses setup by 0.568 ns routed; it is
  the report line that calls for the first change after the RTL freeze.
- Run full-4 ran its stages from global routing on by hand with the flow's
  own stage scripts, after fixes to them, not from one `make` from a clean
  checkout; its stitch stage ran before the reset synchronizers were kept
  off the chain ends.
- Neither placer holds the builders in their region guides, and global
  placement leaves five builders outside their columns (signoff/pending).
- `make ci` takes about 45 minutes against the 20 that CI aims at.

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
| `make handoff` | GDS, abstract LEF, Liberty at the three corners, netlist, SPEF, the constraints and the pulse-test result into `build/handoff`, after `make signoff` |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
