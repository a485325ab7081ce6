source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 2_3_scan
require_constrained

# global placement
# The builders' and the packer's guides stay: the placer keeps each builder
# with its counters in its column, the packer in its box by the output
# buffer, and every other cell out of the guides. The apb and link guides
# leave, because with them the placer found a negative target density in
# them (GPL-0302) and then diverged (GPL-0305). Up to run full-14 the packer
# left as well and was mapped into its box afterwards, with the stitch
# engine's and queue 4's cells that the placer had put there: the box held
# 74% of its area in cells after legalization, up to 98% in 160 um tiles,
# and global routing overflowed over the output buffer (runs/full15.rst).
# Up to run full-9 every guide left and the groups were mapped into their
# boxes afterwards; the mapped builders had 8.64 m of half-perimeter wire
# where the same netlist placed in the builders' guides has 6.88 m, and
# full-9's global routing overflowed by 165,530.
set mapped {apb link}
set guides [detach_guides $mapped]

# Each timing-driven pass repairs the whole design, which takes most of an
# hour at this size, so the timing-driven mode is chosen by FLOW_TIMING_DRIVEN.
set timing_driven -timing_driven
if {!$::env(FLOW_TIMING_DRIVEN)} {
  set timing_driven {}
}
# Without cell padding: in run full-11 the placer counted 137,577 um2 of
# fixed area in every builder's guide, where the queue SRAM and its halo take
# about 55,000, and with a padding of one site a side it found a minimum
# feasible density of 0.74 to 0.78 there (GPL-1004) and filled the columns
# to it, so the buffers of the later stages had no room and legalization
# moved them by about 50 um (runs/full11.rst, runs/full12.rst).
global_placement -density 0.60 -routability_driven {*}$timing_driven
attach_guides $guides

# groups into their guides
# Each group is mapped into its box and spread evenly over it
# (map_into_guides, flow/load.tcl); FLOW_MAP_GUIDES=0 leaves the groups where
# global placement put them. The rest of the design stays where the first
# pass put it. A second pass of global placement around the held groups did
# not converge on run full-6: with -incremental the placer found every cell
# placed and skipped the pass (GPL-0156); a whole pass stalled at an overflow
# of 0.82 at a target density of 0.60, and at 0.75 it diverged (overflow 1.2,
# ten times the wire length) (runs/full6.rst).
if {$::env(FLOW_MAP_GUIDES)} {
  map_into_guides $mapped
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
