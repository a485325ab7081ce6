source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 5_3_antenna
source $::env(FLOW_ROOT)/flow/parasitics.tcl

# extracted parasitics at both corners (flow/parasitics.tcl)
# This stage saves no database. Extraction rewrites every stored wire, which
# drops the router's minimum-area patches and joins paths into a form that
# the router reads as non-orthogonal (DRT-1010); runs/routing_fixes.rst.
extract_corners 6_0_eco
report_stage 6_0_eco
