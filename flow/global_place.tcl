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
# Each group is mapped into its box and held there while the rest of the
# design is placed again around it. FLOW_MAP_GUIDES=0 leaves the groups where
# global placement put them.
if {$::env(FLOW_MAP_GUIDES)} {
  map_into_guides
  set held {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  set guides [detach_guides]
  global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1 -routability_driven
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  attach_guides $guides
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
