source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 2_3_scan
require_constrained

# global placement
# With the guides, the placer counts every other group's cells as fixed area
# inside a region (GPL-0302, a negative target density), so it runs without
# them.
set guides [detach_guides]

# Each timing-driven pass repairs the whole design, which takes most of an
# hour at this size, so the timing-driven mode is chosen by FLOW_TIMING_DRIVEN.
set timing_driven -timing_driven
if {!$::env(FLOW_TIMING_DRIVEN)} {
  set timing_driven {}
}
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven {*}$timing_driven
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
  map_into_guides
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
