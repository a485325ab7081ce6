# Lavalier-HCL

Lavalier-HCL is the hit clusterer at the periphery of a 512 x 512 monolithic
pixel sensor. Eight region ports take the end-of-column strip's hits, eight
builders join them into 8-connected clusters, seven boundary queues and a
stitch engine join clusters across region boundaries, and a packer and framer
send the clusters as 64-bit records over a 16-bit link with CRC-16. It is one
flat sky130hd block (level `lavalier_hcl`) with eight OpenRAM SRAM macros,
clocked at 83.3 MHz (`clk_core`), 100 MHz (`clk_link`) and 20 MHz (`pclk`,
`scan_clk`).

![placed layout](runs/placed.png)

The specification is in `doc/` (reStructuredText, starting at
`doc/specification.rst`); ports and registers are in `doc/interface.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement run at full size, and placed timing is within its bound at
ss_100C_1v60; the builders do not yet lie under their pins, and no clock tree,
routing or GDS exists yet.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained clusters per 1,000 core cycles | 250 or more | 285.6, link records 1.7% of records | bench `test=workload`, signoff run `--only lock,design,bench,mutants`, commit a951c06 |
| Close-to-write latency | 7 core cycles | asserted in the RTL (builder 3, packer 4), no failure in any bench run | same |
| Bench runs | all pass | 11 of 11 (17 items with instance, clocks, reset) | same |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff `--only lock,design,bench,mutants`, commit a951c06 |
| Cells | about 36,000 | 82,586 at synthesis (builders about 7,500 each), see below | run full-3 in runs/README.rst, commit 4a3a677 |
| clk_core setup at ss_100C_1v60, placed | WNS no worse than -0.6 ns | -0.246 ns, TNS -3.71 ns, 33 endpoints (detailed placement; -2.40 ns after global placement) | run full-3, commit 4a3a677 |
| clk_link setup at ss_100C_1v60, placed | WNS no worse than -0.5 ns | +1.49 ns | same |
| Hold at ff_n40C_1v95, placed | 0 or more | +0.13 ns (clk_core, clk_link) | same |
| Utilization, placed | 45% at the start | 50.5% with macros and taps, 96,255 cells placed, global-placement overflow 0.10 | same |
| Builders under their pins | each in its column | builders 5 and 6 outside in run full-3; builders 0, 1, 4, 5 and 6 with the builder of commit 22d22de (all listed in signoff/pending) | `scripts/check_floorplan.sh` on global placement |
| Skew, insertion delay, IR drop, DRC, LVS | see the specification | not run: no clock tree or routing yet | |
| Coverage | 90% of lines and branches | 100% (882 lines, 372 branches) | signoff `--only design,bench,coverage`, commit ecd1962 |
| Four-state reset check | no X on control outputs | pass, 844 core cycles | `scripts/reset_x_check.sh`, commit a951c06 |
| Queue protocol model | no error | pass: 12.4 M states (169 s) and 5.2 M states (231 s) | `make model` |

The cell count stays far over the requirements' 36,000 with `OPEN_ENTRIES` at
any legal value (6 to 12): the builders alone are about 60,000 cells at 8
entries. Function was neither padded nor cut to reach the figure. The locked
limits give 72,000 as the planned size, twice the requirements' figure.

## Open items

- clk_core is at -0.246 ns after detailed placement (run full-3): frame
  control's start loop through the eight `port_idle` inputs, the builder
  loop through the enable scan flip-flops, and the queue read enable, which is
  not registered.
- Neither placer holds the builders in their region guides (runs/regions.rst,
  runs/placement.rst): global placement leaves builders 0, 1, 4, 5 and 6 outside
  their columns with the current RTL (listed in signoff/pending), and detailed placement runs without
  the guides, so `make place` fails its floorplan check.
- Global placement is not timing-driven, because each timing-driven pass
  repaired for over an hour.
- The picture above is detailed placement (run full-3), drawn by
  `scripts/layout_png.py`: builders blue, queues green, stitch engine orange,
  packer red, framer purple, registers yellow, SRAMs grey.
- Scan chains are not stitched; flip-flops are swapped to their scan twins.
- The builder loop was reworked after run full-3 (commit 22d22de); its
  placed timing is not measured yet.
- `make ci` takes about 80 minutes, most of it global placement, against
  the 20 minutes that CI aims at.
- No clock tree, routing, GDS, parasitics, power or IR drop yet, so most
  sign-off checks have not run.

## Tools

- `signoff` (the machine's sign-off command) is required: the project's
  sign-off is `signoff run signoff/lavalier_hcl.toml`, and only SIGNOFF PASS
  is signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
  Verilator, Icarus Verilog and the sky130A PDK with its SRAM macros
  (`$PDK_ROOT`).
- Rumur (Debian package `rumur`) for `make model`, outside CI.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants by signoff, the four-state reset check, synthesis through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | The testbench runs alone (about a minute) |
| `make model` | The Murphi models of the boundary queue protocol (about seven minutes) |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow`; a stage is redone when the content of its inputs changes |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from the committed files.
