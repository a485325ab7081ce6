source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_3_detail_place

# the region guides served placement only, and the detailed placer cannot
# hold the builders that global placement left outside them (DPL-0017)
detach_guides

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Each root mux becomes a mux2_8, which drives the trunk or the first buffer of
# its tree without a buffer stage of its own. Its output net is the root.
proc root_net {prefix} {
  global block db
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [plain_name $inst]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_2"} {
      $inst setPlacementStatus PLACED
      $inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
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
# The controller's mux drives a vertical trunk from the top centre to the
# middle of the sinks. Two buffers there drive a horizontal spine each, with
# one tap in the middle of every builder column. The trunk is routed on met3
# and met4 at twice the width and spacing.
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
set left [trunk_buffer clk_core_trunk_left [expr {$centre - 10 * $dbu}] $spine_y $core_root]
set right [trunk_buffer clk_core_trunk_right [expr {$centre + 5 * $dbu}] $spine_y $core_root]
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
foreach net [list $core_root $left $right] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# link and apb roots
set link_root [root_net u_occ_link.]
lappend macro_pins {*}[detach_macro_pins $link_root]
set apb_root [root_net u_pclk_mux.]

# The clock controllers' own flip-flops sit before the gate, on the pin's net.
# A buffer of their own stands between the pin and them, so that no register
# hangs on the bare input.
proc buffer_controller_flops {port} {
  global block db
  set net [[$block findBTerm $port] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[$inst findITerm Q] eq "NULL"} continue
    lappend loads $iterm
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $loads]} {
    error "cts: no flip-flop on the $port pin"
  }
  set name ${port}_controller_buffer
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts "cts: $name drives [llength $loads] controller flip-flops"
}
buffer_controller_flops clk_core
buffer_controller_flops clk_link

# legal places for the trunk, which then stays
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_t* [$inst getName]] || [regexp {^u_(occ_core|occ_link|pclk_mux)\.} [plain_name $inst]]} {
    $inst setPlacementStatus FIRM
  }
}

# trees below the taps and the other roots
set tree_nets [lmap net [concat $taps [list $link_root $apb_root]] {$net getName}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $tree_nets -sink_clustering_enable -balance_levels -apply_ndr none

# The tree builder starts each tree with one buffer near its root and splits
# it in two at the next level. A tap drives the loads of its single buffer
# itself, and the clk_link root those of the first two levels, which saves a
# stage of 0.4 to 0.5 ns at the slow corner each time. The tool's first
# buffer stands at the middle of the sinks, far from the mux at the bottom
# edge, so with or without it the mux drove a long wire, with a slew of 0.76
# to 1.05 ns at ss_100C_1v60. A clkbuf_16 beside the mux now drives the
# level that remains.
proc collapse {net limit} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > $limit} {
      return
    }
    foreach iterm $loads {
      if {![string match clkbuf_* [[$iterm getInst] getName]]} {
        return
      }
    }
    foreach iterm $loads {
      set buffer [$iterm getInst]
      set output [[$buffer findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $net
        }
      }
      puts "cts: [$buffer getName] taken out under [$net getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}
foreach net $taps {
  collapse $net 1
}
collapse $link_root 2
set mux_output [[[$link_root getFirstOutput] getInst] findITerm X]
lassign [$mux_output getAvgXY] found x y
set link_loads {}
foreach iterm [$link_root getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend link_loads $iterm
    $iterm disconnect
  }
}
set link_driven [trunk_buffer clk_link_root_buffer $x $y $link_root]
foreach iterm $link_loads {
  $iterm connect $link_driven
}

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
save_stage 4_0_cts_tree
