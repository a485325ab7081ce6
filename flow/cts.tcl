source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc root_net {prefix} {
  global block
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [plain_name $inst]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_2"} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "no clock mux under $prefix"
}

proc trunk_buffer {name x y input} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# clock pins of the srams leave their nets until the register trees stand
proc detach_macro_pins {net} {
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  return $detached
}

# clk_core trunk
# The controller's mux drives one buffer at the top centre, which drives a
# vertical trunk to the middle of the sinks. Two buffers there drive a
# horizontal spine each, with one tap in the middle of every builder column.
# The trunk is routed on met3 and met4 at twice the width and spacing.
set core_root [root_net u_occ_core.]
set macro_pins [detach_macro_pins $core_root]
set sinks {}
set heights 0
foreach iterm [$core_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x]
  incr heights $y
}
set spine_y [expr {$heights / [llength $sinks]}]
set top_y [expr {[$core yMax] - 20 * $dbu}]
set vertical [trunk_buffer clk_core_trunk_root $centre $top_y $core_root]
set left [trunk_buffer clk_core_trunk_left [expr {$centre - 10 * $dbu}] $spine_y $vertical]
set right [trunk_buffer clk_core_trunk_right [expr {$centre + 5 * $dbu}] $spine_y $vertical]
set column_width [expr {$core_width / 8}]
set taps {}
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$core_x + ($k + 0.5) * $column_width}]
  lappend taps [trunk_buffer clk_core_tap_$k $x $spine_y [expr {$k < 4 ? $left : $right}]]
}
foreach sink $sinks {
  lassign $sink iterm x
  set k [expr {min(7, max(0, ($x - $core_x) / $column_width))}]
  $iterm disconnect
  $iterm connect [lindex $taps $k]
}
puts "cts: [llength $sinks] clk_core sinks on 8 taps, spine at [expr {$spine_y / $dbu}] um"

create_ndr -name clock_trunk -spacing {met3 *2 met4 *2} -width {met3 *2 met4 *2}
foreach net [list $core_root $vertical $left $right] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# link and apb roots
set link_root [root_net u_occ_link.]
set apb_root [root_net u_pclk_mux.]
lappend macro_pins {*}[detach_macro_pins $link_root]

# legal places for the trunk, which then stays
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trees below the taps and the other roots
set tree_nets [lmap net [concat $taps [list $link_root $apb_root]] {$net getName}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $tree_nets -sink_clustering_enable -balance_levels -apply_ndr none

# each sram clock pin joins the nearest leaf buffer of its own tree
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driven 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match "clkbuf*" [$inst getName]] || [string match "clk_*" [$inst getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
            set driven 1
          }
        }
      }
      if {!$driven} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

set core_leaves {}
foreach tap $taps {
  lappend core_leaves {*}[leaf_nets $tap]
}
set link_leaves [leaf_nets $link_root]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set leaves [expr {[string match "u_output_buffer*" [plain_name $inst]] && [[$iterm getMTerm] getName] eq "clk1" ? $link_leaves : $core_leaves}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  $iterm connect $best
  puts "cts: [plain_name $inst]/[[$iterm getMTerm] getName] on [$best getName], [expr {$distance / $dbu}] um from its buffer"
}

# timing against the built trees
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_0_cts_tree

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
