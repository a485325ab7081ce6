source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_3_detail_place

# the region guides served placement only, and the detailed placer cannot
# hold the builders that global placement left outside them (DPL-0017)
detach_guides

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# each root mux becomes a mux2_8, whose output net is the root of its tree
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

proc clock_cell {master name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $output
  return $output
}

# The sinks of a root as {iterm x y weight}, taken off the net. An sram
# clock pin (6.9 fF) weighs as much as four flip-flop clock pins.
proc take_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    set weight [expr {[[$iterm getInst] isBlock] ? 4 : 1}]
    lappend sinks [list $iterm $x $y $weight]
    $iterm disconnect
  }
  return $sinks
}

# Groups of points by location. A set is cut across its longer side at the
# weight that leaves each part a whole number of groups, until a group weighs
# at most size and spans at most span micrometres (width plus height).
proc split_by_location {points size span} {
  global dbu
  set groups {}
  set stack [list $points]
  while {[llength $stack]} {
    set points [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set weight 0
    set xs {}
    set ys {}
    foreach point $points {
      lassign $point item x y w
      incr weight $w
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil($weight / double($size)))}]
    if {$parts < 2 && [llength $points] > 1 && $width + $height > $span * $dbu} {
      set parts 2
    }
    if {$parts < 2} {
      lappend groups $points
      continue
    }
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set target [expr {$weight * ($parts / 2) / double($parts)}]
    set sum 0
    set cut 0
    foreach point $points {
      set sum [expr {$sum + [lindex $point 3]}]
      incr cut
      if {$sum >= $target} break
    }
    set cut [expr {min($cut, [llength $points] - 1)}]
    lappend stack [lrange $points 0 $cut-1] [lrange $points $cut end]
  }
  return $groups
}

# one cell at the centre of each group, driving the group
proc drive_groups {groups master prefix} {
  global block
  set inputs {}
  set k 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name ${prefix}_$k
    set output [clock_cell $master $name $x $y [odb::dbNet_create $block ${name}_in]]
    foreach point $group {
      [lindex $point 0] connect $output
    }
    set input [[$block findInst $name] findITerm A]
    lappend inputs [list $input $x $y 1]
    incr k
  }
  puts "cts: [llength $groups] ${master} as $prefix"
  return $inputs
}

# The input nets that drive_groups makes are placeholders. The level above
# joins each input to its own net and drops the placeholder.
proc join_inputs {inputs net} {
  foreach point $inputs {
    set iterm [lindex $point 0]
    set placeholder [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $placeholder
  }
}

proc build_levels {points levels prefix} {
  foreach level $levels {
    lassign $level name master size span
    set points [drive_groups [split_by_location $points $size $span] $master ${prefix}_$name]
  }
  return $points
}

# clk_core
# Leaves of at most 14 flip-flops keep the clock-pin slew at tt under 150 ps.
# The tree has four inverting levels, so the sinks see the rising edge.
set core_root [root_net u_occ_core.]
set core_sinks [take_sinks $core_root]
puts "cts: [llength $core_sinks] clk_core sinks"
set taps [build_levels $core_sinks {
  {leaf clkinv_8 14 150}
  {branch clkbuf_16 8 600}
  {tap clkinv_16 6 100000}
} clk_core]

# trunk
# An inverter beside the mux drives a vertical trunk down to the mean height
# of the taps, where eight inverters each drive one group of taps.
set mux_output [[[$core_root getFirstOutput] getInst] findITerm X]
lassign [$mux_output getAvgXY] found centre top
set heights 0
foreach point $taps {
  incr heights [lindex $point 2]
}
set trunk_y [expr {$heights / [llength $taps]}]
set root [clock_cell clkinv_16 clk_core_root $centre [expr {$top - 20 * $dbu}] $core_root]
set trunk_nets {}
set k 0
foreach group [split_by_location $taps [expr {int(ceil([llength $taps] / 8.0))}] 100000] {
  set net [clock_cell clkinv_16 clk_core_trunk_$k $centre $trunk_y $root]
  join_inputs $group $net
  lappend trunk_nets $net
  incr k
}
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2} -width {met3 *2 met4 *2}
foreach net [concat [list $core_root $root] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# clk_link
# leaves and branches as for clk_core, under an inverter beside the mux
set link_root [root_net u_occ_link.]
set link_sinks [take_sinks $link_root]
puts "cts: [llength $link_sinks] clk_link sinks"
set link_top [build_levels $link_sinks {
  {leaf clkinv_8 14 150}
  {branch clkbuf_16 8 600}
} clk_link]
set mux_output [[[$link_root getFirstOutput] getInst] findITerm X]
lassign [$mux_output getAvgXY] found x y
join_inputs $link_top [clock_cell clkinv_16 clk_link_root [expr {$x + 5 * $dbu}] $y $link_root]

# pclk
# Leaves under branches of at most four, driven by the mux. With the mux
# driving its 11 leaves across the APB column, their inputs saw 1.039 ns of
# slew at ss in run full-21, over the constraints' 0.75 ns.
set apb_root [root_net u_pclk_mux.]
join_inputs [build_levels [take_sinks $apb_root] {
  {leaf clkbuf_16 14 150}
  {branch clkbuf_16 4 600}
} clk_apb] $apb_root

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
  foreach iterm $loads {
    $iterm disconnect
  }
  set output [clock_cell clkbuf_4 ${port}_controller_buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $net]
  foreach iterm $loads {
    $iterm connect $output
  }
  puts "cts: ${port}_controller_buffer drives [llength $loads] controller flip-flops"
}
buffer_controller_flops clk_core
buffer_controller_flops clk_link

# legal places for the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^u_(occ_core|occ_link|pclk_mux)\.} [plain_name $inst]]} {
    $inst setPlacementStatus FIRM
  }
}

# timing against the built trees
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock pins below a cell of the trees
set sinks_below {}
proc sink_pins {name} {
  global block sinks_below
  if {[dict exists $sinks_below $name]} {
    return [dict get $sinks_below $name]
  }
  set inst [$block findInst $name]
  set net [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^clk_(core|link)_(trunk|tap|branch|leaf)_\d+$} $load]} {
      lappend cells $load
    }
  }
  if {[llength $cells]} {
    set pins {}
    foreach load $cells {
      lappend pins {*}[sink_pins $load]
    }
  } else {
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  }
  dict set sinks_below $name $pins
  return $pins
}

proc latest {pins} {
  set late 0.0
  foreach pin $pins {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return $late
}

proc report_insertion {name label} {
  set arrivals [lsort -real [lmap pin [sink_pins $name] {get_property $pin arrival_max_rise}]]
  set count [llength $arrivals]
  puts [format "cts: %s %s, %d sinks at ss: earliest %.3f, median %.3f, 90th percentile %.3f, latest %.3f ns, spread %.3f ns" \
    $name $label $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] \
    [lindex $arrivals [expr {$count * 9 / 10}]] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# balance
# Every sink passes the same levels, but the loads of the cells differ, so a
# lightly loaded cell delivers its edge early. Level by level from the taps
# down, each cell whose latest sink is early is made smaller, by as many sizes
# as its lead allows, less 20 ps. The extra delay of a size is its added
# drive resistance times the load of its net, derated by 5% and with a fifth
# more for the slower edge that it passes on. A leaf keeps an output slew at ss under 0.2 ns, for the tt limit
# of 150 ps at the clock pins, a clk_core tap under 0.3 ns and the other
# levels under 0.5 ns. The routed tap nets of run full-21 carried up to 1.64
# times the placement's estimate of load, so a tap sized to 0.5 ns on the
# estimate reached 0.661 ns routed and delayed the latest sink; 0.3 ns
# keeps 0.5 ns at that factor. A resized
# cell loses the estimated wires of its nets, so each level is decided on the
# estimate before it and estimated again after it.
set smaller {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}

# drive resistance and slew per pF of load at ss, worse edge, from the Liberty
set drive {
  sky130_fd_sc_hd__clkinv_16 {0.86 0.91}
  sky130_fd_sc_hd__clkinv_8 {1.37 1.65}
  sky130_fd_sc_hd__clkinv_4 {2.48 3.21}
  sky130_fd_sc_hd__clkinv_2 {5.04 6.73}
  sky130_fd_sc_hd__clkbuf_16 {1.08 1.41}
  sky130_fd_sc_hd__clkbuf_8 {1.84 2.47}
  sky130_fd_sc_hd__clkbuf_4 {3.19 4.43}
}

proc balance {root levels} {
  global block smaller drive
  set scene [sta::find_scene ss]
  report_insertion $root "before balance"
  foreach {level slew_limit} $levels {
    set target [latest [sink_pins $root]]
    set changes {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match ${level}_* $name]} continue
      set lead [expr {$target - [latest [sink_pins $name]] - 0.02}]
      set master [[$inst getMaster] getName]
      set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
      set load [expr {[[get_nets [$output getName]] capacitance $scene max] * 1e12}]
      set resistance [lindex [dict get $drive $master] 0]
      set choice $master
      while {[dict exists $smaller $choice]} {
        set next [dict get $smaller $choice]
        lassign [dict get $drive $next] next_resistance next_slew
        set added [expr {1.2 * 1.05 * ($next_resistance - $resistance) * $load}]
        if {$added > $lead || 0.05 + $next_slew * $load > $slew_limit} break
        set choice $next
      }
      if {$choice ne $master} {
        lappend changes $name $choice
      }
    }
    foreach {name choice} $changes {
      replace_cell $name $choice
    }
    estimate_parasitics -placement
    puts "cts: [expr {[llength $changes] / 2}] cells of $level made smaller"
  }
  report_insertion $root "after balance"
}

# In the flow mode the mode pins are free, and their input delays reach the
# sinks through the root muxes' selects. The balance holds them at the
# functional values, so that it sees the clock edge alone.
set_case_analysis 0 [get_ports {test_mode scan_en}]
balance clk_core_root {clk_core_tap 0.3 clk_core_branch 0.5 clk_core_leaf 0.2}
balance clk_link_root {clk_link_branch 0.5 clk_link_leaf 0.2}
unset_case_analysis [get_ports {test_mode scan_en}]

report_stage 4_0_cts_tree
save_stage 4_0_cts_tree
