set flow_root $::env(FLOW_ROOT)
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set_thread_count $::env(FLOW_THREADS)

# floorplan targets
set utilization 0.45
set aspect_ratio 2.5
set signal_layers met1-met4
set clock_layers met3-met4

# instance name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The scan twin of a flip-flop, or nothing. The clock controllers' own
# flip-flops stay off the chains.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop]} {
    return ""
  }
  if {[string match "u_occ_*" [plain_name $inst]]} {
    return ""
  }
  return sky130_fd_sc_hd__s$flop
}

# slow and fast corners
# The srams have a typical view only, which serves both corners with its
# derate from the constraints. The fast corner reads a copy under another
# library name.
proc read_libraries {} {
  global cell_dir sram_names flow_build
  define_corners ss ff
  read_liberty -corner ss $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ff $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach name $sram_names {
    read_liberty -corner ss $flow_build/macros/${name}_TT_1p8V_25C.lib
    read_liberty -corner ff $flow_build/macros/${name}_TT_1p8V_25C_ff.lib
  }
}

# a name in the constraints that matches nothing stops the flow
proc read_constraints {} {
  global flow_root
  utl::teeStringBegin
  read_sdc $flow_root/constraints/lavalier_hcl.sdc
  read_sdc $flow_root/constraints/lavalier_hcl_scan.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "constraints: $line"
  }
  source $flow_root/flow/rc.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
}

# a stage starts from the database of the stage before
proc load_stage {name} {
  global flow_build
  read_libraries
  read_db $flow_build/db/$name.odb
  read_constraints
  set_layers
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global flow_build
  write_db $flow_build/db/$name.odb
}

# an endpoint that no constraint reaches stops the flow
proc require_constrained {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set report [utl::redirectStringEnd]
  if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
    puts $report
    error "$count unconstrained endpoints"
  }
}

# region guides as {name box members}, taken out of the database and put
# back, all of them or those named; members that repair has removed since
# are left out
proc detach_guides {{names {}}} {
  set block [ord::get_db_block]
  set guides {}
  foreach region [$block getRegions] {
    if {[llength $names] && [$region getName] ni $names} continue
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
    }
    lappend guides [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $guides
}

proc attach_guides {guides} {
  set block [ord::get_db_block]
  foreach guide $guides {
    lassign $guide name box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
}

# Global placement runs without the apb and link guides, so each of
# those groups' cloud of cells is mapped into its guide box, keeping the
# cells' order in x and in y. The span from the 2nd to the 98th percentile
# goes into the box less an inset (map_into_guides), and the tails into the
# 8 um beyond, so that no cell lands on the box's edge where legalization
# could push it out.
proc map_axis {value low high start span} {
  lassign $low minimum inner_low
  lassign $high inner_high maximum
  if {$value < $inner_low} {
    set part [expr {double($value - $minimum) / max(1, $inner_low - $minimum)}]
    return [expr {$start - 8000 + round($part * 8000)}]
  }
  if {$value > $inner_high} {
    set part [expr {double($value - $inner_high) / max(1, $maximum - $inner_high)}]
    return [expr {$start + $span + round($part * 8000)}]
  }
  set part [expr {double($value - $inner_low) / max(1, $inner_high - $inner_low)}]
  return [expr {$start + round($part * $span)}]
}

# free area of a box less the blockages in it (boxes as {x0 y0 x1 y1},
# blockages apart from one another)
proc free_area {x0 y0 x1 y1 blockages} {
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set h [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area - double($w) * $h}]
    }
  }
  return $area
}

# the cut along one axis (1 for x, 2 for y) that leaves part of the box's
# free area below it, by bisection to 0.1 um
proc free_cut {axis part x0 y0 x1 y1 blockages} {
  set total [free_area $x0 $y0 $x1 $y1 $blockages]
  set target [expr {$part * $total}]
  if {$axis == 1} {
    set low $x0
    set high $x1
  } else {
    set low $y0
    set high $y1
  }
  while {$high - $low > 100} {
    set middle [expr {($low + $high) / 2}]
    if {$axis == 1} {
      set below [free_area $x0 $y0 $middle $y1 $blockages]
    } else {
      set below [free_area $x0 $y0 $x1 $middle $blockages]
    }
    if {$below < $target} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {($low + $high) / 2}]
}

# cells spread evenly over a box in the order that they had: the box is cut
# across its longer side where the cells' area splits in the same ratio as
# the box's free area, down to single cells, which sit at the centre of
# their part, or just beside a blockage that the centre falls in
# (recursive bisection; items are {inst x y area})
proc spread_in_box {items x0 y0 x1 y1 {blockages {}}} {
  set inside {}
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      lappend inside $blockage
    }
  }
  if {[llength $items] == 1} {
    lassign [lindex $items 0] inst
    set master [$inst getMaster]
    set x [expr {round(($x0 + $x1) / 2.0)}]
    set y [expr {round(($y0 + $y1) / 2.0)}]
    foreach blockage $inside {
      lassign $blockage bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        # out across the nearest edge of the blockage that the part reaches
        set best {}
        foreach {edge dist nx ny} [list \
          left [expr {$x - $bx0}] $bx0 $y right [expr {$bx1 - $x}] $bx1 $y \
          bottom [expr {$y - $by0}] $x $by0 top [expr {$by1 - $y}] $x $by1] {
          if {$best eq "" || $dist < [lindex $best 0]} {
            set best [list $dist $nx $ny]
          }
        }
        lassign $best dist x y
      }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    return
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set total 0.0
  foreach item $sorted {
    set total [expr {$total + [lindex $item 3]}]
  }
  set low 0.0
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    set low [expr {$low + [lindex $item 3]}]
  }
  set part [expr {$total > 0.0 ? $low / $total : 0.5}]
  if {[llength $inside]} {
    set cut [free_cut $axis $part $x0 $y0 $x1 $y1 $inside]
  } elseif {$axis == 1} {
    set cut [expr {$x0 + round($part * ($x1 - $x0))}]
  } else {
    set cut [expr {$y0 + round($part * ($y1 - $y0))}]
  }
  if {$axis == 1} {
    spread_in_box [lrange $sorted 0 [expr {$half - 1}]] $x0 $y0 $cut $y1 $inside
    spread_in_box [lrange $sorted $half end] $cut $y0 $x1 $y1 $inside
  } else {
    spread_in_box [lrange $sorted 0 [expr {$half - 1}]] $x0 $y0 $x1 $cut $inside
    spread_in_box [lrange $sorted $half end] $x0 $cut $x1 $y1 $inside
  }
}

# each macro with its halo of 15 um, as {x0 y0 x1 y1}
proc macro_halos {} {
  set halos {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - 15000}] [expr {[$box yMin] - 15000}] \
      [expr {[$box xMax] + 15000}] [expr {[$box yMax] + 15000}]]
  }
  return $halos
}

proc map_into_guides {{names {}}} {
  set block [ord::get_db_block]
  set moved 0
  # groups whose guides share one box are mapped and spread together; with
  # names, only those guides are mapped
  set boxes {}
  foreach region [$block getRegions] {
    if {[llength $names] && [$region getName] ni $names} continue
    set box [lindex [$region getBoundaries] 0]
    set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict lappend boxes $key $region
  }
  dict for {key regions} $boxes {
    set box [lindex [[lindex $regions 0] getBoundaries] 0]
    set names [join [lmap region $regions {$region getName}] " and "]
    set members {}
    foreach region $regions {
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          if {![$inst isFixed] && [$inst isPlaced]} {
            lappend members $inst
          }
        }
      }
    }
    if {![llength $members]} continue
    set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
    set count [llength $members]
    set low [expr {int(0.02 * $count)}]
    set high [expr {int(0.98 * $count)}]
    set x_low [list [lindex $xs 0] [lindex $xs $low]]
    set x_high [list [lindex $xs $high] [lindex $xs end]]
    set y_low [list [lindex $ys 0] [lindex $ys $low]]
    set y_high [list [lindex $ys $high] [lindex $ys end]]
    # The inset was 35 um at the sides, 20 at the bottom and 10 at the top
    # up to run full-7, whose builders then filled their boxes at 0.56 to
    # 0.59 and whose global routing overflowed in the builder band (235,643
    # in all, runs/full7.rst).
    set room_x [expr {[$box xMin] + 15000}]
    set room_y [expr {[$box yMin] + 10000}]
    set room_width [expr {[$box xMax] - [$box xMin] - 30000}]
    set room_height [expr {[$box yMax] - [$box yMin] - 15000}]
    set cloud_width [expr {max(1, [lindex $x_high 0] - [lindex $x_low 1])}]
    set cloud_height [expr {max(1, [lindex $y_high 0] - [lindex $y_low 1])}]

    # The cloud keeps its scale where it fits, so that no net grows. An axis
    # that must shrink lets the other grow by as much, which keeps the
    # density that global placement gave.
    set x_scale [expr {min(1.0, double($room_width) / $cloud_width)}]
    set y_scale [expr {min(1.0, double($room_height) / $cloud_height)}]
    if {$x_scale < 1.0 && $y_scale == 1.0} {
      set y_scale [expr {min(double($room_height) / $cloud_height, 1.0 / $x_scale)}]
    } elseif {$y_scale < 1.0 && $x_scale == 1.0} {
      set x_scale [expr {min(double($room_width) / $cloud_width, 1.0 / $y_scale)}]
    }
    set x_span [expr {round($cloud_width * $x_scale)}]
    set y_span [expr {round($cloud_height * $y_scale)}]
    set x_middle [expr {([lindex $x_low 1] + [lindex $x_high 0]) / 2}]
    set y_middle [expr {([lindex $y_low 1] + [lindex $y_high 0]) / 2}]
    set x_start [expr {min(max($x_middle - $x_span / 2, $room_x), $room_x + $room_width - $x_span)}]
    set y_start [expr {min(max($y_middle - $y_span / 2, $room_y), $room_y + $room_height - $y_span)}]
    # The mapped cloud is filled evenly, at a density of 0.5 at most, where
    # the box has room: an affine map alone keeps the first pass's crowding
    # and squeezes it further along a shrunk axis, and the second pass of
    # global placement could not bring its overflow under 1.9 with those
    # cells held (run full-6).
    set area 0.0
    set items {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
      set area [expr {$area + $cell_area}]
      lappend items [list $inst [map_axis $x $x_low $x_high $x_start $x_span] \
        [map_axis $y $y_low $y_high $y_start $y_span] $cell_area]
    }
    # A box with macros in it (a builder's column, which reaches down
    # between the row U queues) is filled over all of its free room, so
    # that the builder band keeps room for the cells that join it later:
    # full-8's builders, spread at 0.5 over the band alone, left the band at
    # 0.64 to 0.76 after the repairs (runs/full8.rst).
    set blockages {}
    foreach halo [macro_halos] {
      lassign $halo bx0 by0 bx1 by1
      if {$bx0 < $room_x + $room_width && $bx1 > $room_x && $by0 < $room_y + $room_height && $by1 > $room_y} {
        lappend blockages $halo
      }
    }
    if {[llength $blockages]} {
      set width $room_width
      set height $room_height
      set x0 $room_x
      set y0 $room_y
    } else {
      set grow [expr {sqrt(max(1.0, $area / 0.5 / (double($x_span) * $y_span)))}]
      set width [expr {min($room_width, round($x_span * $grow))}]
      set height [expr {min($room_height, round($y_span * $grow))}]
      set x0 [expr {min(max($x_start + $x_span / 2 - $width / 2, $room_x), $room_x + $room_width - $width)}]
      set y0 [expr {min(max($y_start + $y_span / 2 - $height / 2, $room_y), $room_y + $room_height - $height)}]
    }
    spread_in_box $items $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $blockages
    incr moved $count
    set free [free_area $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $blockages]
    puts [format "guides: %s, %d members mapped into the box, scaled %.2f in x and %.2f in y, spread over %.0f x %.0f um (%.0f um2 free) at %.2f" \
      $names $count $x_scale $y_scale [expr {$width / 1000.0}] [expr {$height / 1000.0}] \
      [expr {$free / 1e6}] [expr {$area / $free}]]
  }
  return $moved
}

# members that legalization pushed out of their guide box go back just
# inside its edge; returns how many moved
proc pull_back_into_guides {guides} {
  set block [ord::get_db_block]
  set moved 0
  foreach guide $guides {
    lassign $guide name box members
    lassign $box x0 y0 x1 y1
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL" || [$inst isFixed]} continue
      set bbox [$inst getBBox]
      if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} continue
      set master [$inst getMaster]
      set x [expr {min(max([$bbox xMin], $x0 + 3000), $x1 - 3000 - [$master getWidth])}]
      set y [expr {min(max([$bbox yMin], $y0 + 3000), $y1 - 3000 - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# slack of each clock's paths: setup at ss, hold at ff
proc clock_summary {} {
  set lines {}
  foreach clock [sta::all_clocks] {
    set name [sta::get_name $clock]
    set row [list $name]
    foreach {delay corner} {max ss min ff} {
      set worst ""
      set total 0.0
      set paths [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
      }
      set first [find_timing_paths -path_group $name -path_delay $delay -corner $corner]
      if {[llength $first]} {
        set worst [format %.3f [sta::time_sta_ui [[lindex $first 0] slack]]]
      }
      lappend row $worst [format %.3f $total] [llength $paths]
    }
    lappend lines $row
  }
  return $lines
}

proc report_stage {name} {
  global flow_build
  set path $flow_build/reports/$name.rpt
  set channel [open $path w]
  puts $channel "clock setup_wns_ss setup_tns_ss setup_failing hold_wns_ff hold_tns_ff hold_failing"
  foreach row [clock_summary] {
    puts $channel $row
    puts "summary $name $row"
  }
  close $channel
  report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} >> $path
  report_checks -path_delay min -corner ff -group_path_count 3 >> $path
  report_design_area >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
