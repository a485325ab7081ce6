source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 2_3_scan
require_constrained

# global placement
# The placer miscounts the free area of a region (GPL-0302 with a negative
# target density), so it runs without the guides, and the detailed placer
# holds each group to its region.
set guides [detach_guides]

# Each timing-driven pass repairs the whole design, which takes most of an
# hour at this size, so the timing-driven mode is chosen by FLOW_TIMING_DRIVEN.
set timing_driven -timing_driven
if {!$::env(FLOW_TIMING_DRIVEN)} {
  set timing_driven {}
}
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven {*}$timing_driven
attach_guides $guides

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
