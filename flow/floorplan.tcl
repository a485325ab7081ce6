source $::env(FLOW_ROOT)/flow/load.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach name $sram_names {
  read_lef $sram_dir/lef/$name.lef
}
read_libraries
read_verilog $flow_build/1_synth.v
link_design lavalier_hcl
read_constraints
eliminate_dead_logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The outline was frozen with the RTL: 45% utilization of that netlist in a
# strip 2.5 times as wide as tall. Changes after the freeze keep it, and the
# stage reports what the current netlist fills and what a fresh outline at
# 45% would be.
set row_height 2.72
set site_width 0.46
set core_width 3821.68
set core_height 1528.64
set core_x [expr {22 * $site_width}]
set core_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set fresh_height [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio) / $row_height) * $row_height}]
set fresh_width [expr {ceil($aspect_ratio * $fresh_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.0f um2" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width * $die_height}]]
puts [format "floorplan: a fresh outline at %.0f%% would have a core of %.2f x %.2f um" \
  [expr {100 * $utilization}] $fresh_width $fresh_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_layers

# macros by master and instance path
set queues {}
set buffer ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {g_boundary\[(\d)\]} $name -> boundary]} {
    dict set queues $boundary $inst
  }
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match "u_output_buffer*" $name]} {
    set buffer $inst
  }
}
if {[dict size $queues] != 7 || $buffer eq ""} {
  error "expected seven queue srams and the output buffer, found [dict size $queues] and '$buffer'"
}

# a macro's top edge lies 0.8 um above a multiple of 6.9 um, where its pins
# meet the routing tracks; the bottom is the lowest that still clears low
proc snap_top {low height} {
  set top [expr {ceil(($low + $height - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {$top - $height}]
}

proc snap_site {x} {
  global core_x site_width
  return [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# bands from the bottom: link logic, row L, stitch channel, row U, builders
set halo 15.0
# The link band was 60 in runs full-7 and full-8, and global routing
# overflowed under the output buffer there (clk_link -5.909 ns, run full-8),
# so it is 80 again.
set link_band 80.0
# The stitch channel was 130 from run full-7 to full-18. With the packer in
# the row U gap it gives the builder band 50 um (runs/full19.rst).
set channel 80.0
set apb_width 165.0

set row_low_bottom [expr {$core_y + $link_band + $halo}]
# Only the output buffer needs the link band under it. The row L queues sit
# half of it lower, which leaves their write ports 55 um of routing below
# and the stitch channel over them 40 um taller (runs/full21.rst).
set queue_low_bottom [expr {$core_y + $link_band / 2.0 + $halo}]
set row_low_top 0.0
set lower [list [dict get $queues 1] [dict get $queues 3] $buffer [dict get $queues 5]]

# row L: each queue centred under its boundary, and queues 3 and 5 moved
# apart by the least that leaves the output buffer a 60 um channel each side
set min_channel 60.0
set queue_width [lindex [size_of [dict get $queues 1]] 0]
set buffer_width [lindex [size_of $buffer] 0]
foreach boundary {1 3 5} {
  dict set lower_centre $boundary [expr {$core_x + $core_width * ($boundary + 1) / 8.0}]
}
set opening [expr {[dict get $lower_centre 5] - [dict get $lower_centre 3] - $queue_width}]
set spread [expr {max(0.0, ($buffer_width + 2 * $min_channel - $opening) / 2.0) + $site_width / 2.0}]
dict set lower_centre 3 [expr {[dict get $lower_centre 3] - $spread}]
dict set lower_centre 5 [expr {[dict get $lower_centre 5] + $spread}]
set buffer_centre [expr {([dict get $lower_centre 3] + [dict get $lower_centre 5]) / 2.0}]
puts [format "floorplan: row L queues 3 and 5 moved apart by %.2f um each" $spread]

# queues 3 and 5 snap outward, so that neither channel falls under 60 um
foreach inst $lower centre [list [dict get $lower_centre 1] [dict get $lower_centre 3] $buffer_centre [dict get $lower_centre 5]] \
  rounding {round floor round ceil} {
  lassign [size_of $inst] width height
  if {$inst eq $buffer} {
    set y [snap_top $row_low_bottom $height]
    set orient MX
  } else {
    set y [snap_top $queue_low_bottom $height]
    set orient R0
  }
  set sites [expr {($centre - $width / 2.0 - $core_x) / $site_width}]
  set sites [expr {$rounding eq "floor" ? floor($sites) : $rounding eq "ceil" ? ceil($sites) : round($sites)}]
  set x [expr {$core_x + $sites * $site_width}]
  place_sram $inst $x $y $orient
  set row_low_top [expr {max($row_low_top, $y + $height)}]
}

set row_up_bottom [expr {$row_low_top + 2 * $halo + $channel}]
set row_up_top 0.0
set row_up_low 1e9
foreach boundary {0 2 4 6} {
  set inst [dict get $queues $boundary]
  lassign [size_of $inst] width height
  set centre [expr {$core_x + $core_width * ($boundary + 1) / 8.0}]
  set y [snap_top $row_up_bottom $height]
  place_sram $inst [snap_site [expr {$centre - $width / 2.0}]] $y MX
  set row_up_top [expr {max($row_up_top, $y + $height)}]
  set row_up_low [expr {min($row_up_low, $y)}]
}
set builder_bottom [expr {$row_up_top + $halo}]
set core_top [expr {$core_y + $core_height}]
puts [format "floorplan: row L top %.2f, row U %.2f to %.2f, builder band %.2f to %.2f" \
  $row_low_top $row_up_bottom $row_up_top $builder_bottom $core_top]
if {$core_top - $builder_bottom < 200.0} {
  error "builder band is only [expr {$core_top - $builder_bottom}] um tall"
}

# keep-outs: no rows under a macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# no placement blockages
# Up to run full-8 soft blockages covered the channels between the macros of
# both rows, and up to full-13 those of row L. The global placer counts the
# area of every blockage on the die as fixed area inside each builder's
# guide: 136,103 um2 for row L's three in full-10 to full-13 (137,577 in
# its report), 44,403 more for four strips over the row U queues in a
# scratch trial, 0 without any. With them it raised its target density in
# the guides to 0.63 (0.78 with padding), and the later repairs found no
# room there (runs/full13.rst, runs/full14.rst).
proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# region guides, each for the instances under the paths given
proc guide {name prefixes x0 y0 x1 y1} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set path [plain_name $inst]
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix $path] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guide $name matches no instance"
  }
  puts "floorplan: guide $name holds $count instances"
}

# Each builder's guide holds the builder and its counters, in its column
# from the middle of row U to the top of the core: the builder band and the
# upper half of the channels between the row U queues under the column,
# with part of a queue and its halo inside the box. Global placement
# honours these guides (flow/global_place.tcl) and keeps every other cell
# out of them, and it needs them apart from one another: a builder and its
# counters in two guides over one box counted each other as fixed area
# (GPL-0302, run full-6), so they share one. With the guides down to 15
# above the bottom of row U (run full-10), the queues' logic, the stitch
# engine and the packer had only the stitch channel, and legalization moved
# the packer's cells by 73 um on average and 470 of them by over 100 um
# (runs/full10.rst); the lower half of row U's channels is theirs now.
set region_width [expr {$core_width / 8.0}]
set guide_bottom [expr {($row_up_low + $row_up_top) / 2.0}]
for {set k 0} {$k < 8} {incr k} {
  set x0 [expr {$core_x + $k * $region_width}]
  guide builder_$k [list "g_region\[$k\].u_builder/" "g_region\[$k\].u_counters."] \
    $x0 $guide_bottom [expr {$x0 + $region_width}] $core_top
}
set centre [expr {$core_x + $core_width / 2.0}]
# The APB guide ends below builder 0's column.
guide apb "u_apb." $core_x $core_y [expr {$core_x + $apb_width}] $row_up_low
lassign [macro_box $buffer] buffer_x0 buffer_y0 buffer_x1 buffer_y1
# The framer shares the link counters' box under the output buffer, beside
# the buffer's read port and the link pins. Up to run full-15 it had no
# guide, and the global placer put it in the row L channels at both upper
# corners of the buffer, near the packer's pointers, with nets of 800 um
# across the buffer that global routing could only take over the macro
# (runs/full15.rst).
guide link [list "u_link_counters." "u_framer/"] $buffer_x0 $core_y $buffer_x1 [expr {$buffer_y0 - $halo}]
# The packer registers every offer, and its arbitration runs from those
# registers to the buffer's write port in one cycle. Its box is the row U
# gap between queues 2 and 4, from the bottom of the stitch channel up to
# the builders' guides, beside the write port at the buffer's upper left
# corner, where the records of the eight builders and the stitch engine
# meet. Up to run full-17 it was a strip of 900 by 131 um in the stitch
# channel over the buffer, and its wiring overflowed global routing over the
# buffer (runs/full16.rst).
lassign [macro_box [dict get $queues 2]] - - gap_x0 -
lassign [macro_box [dict get $queues 4]] gap_x1 - - -
guide packer "u_packer/" [expr {$gap_x0 + $halo}] [expr {$row_low_top + $halo}] \
  [expr {$gap_x1 - $halo}] $guide_bottom

# cells that synthesis flattened out of a guided unit
# Only the flip-flops of a flattened unit keep its path (the counters, the
# link counters and the APB block); its gates are named _N_. Held into
# their boxes without their gates, the counters' flip-flops of run full-6
# ended with nets of 2 mm on average to gates that stayed where global
# placement had put them. A net counts for a box when a member of a group in
# that box lies on it, and a gate joins when at least half of its nets
# count for one box and none for another; the rule is applied again until
# no gate joins. Nets of more than 32 pins (clock, resets, scan enable) are
# not counted.
proc absorb_into_guides {} {
  global block
  set owner {}
  set box_of {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach group [$region getGroups] {
      dict set box_of [$group getName] $key
      foreach inst [$group getInsts] {
        dict set owner [$inst getName] $group
      }
    }
  }
  set joined {}
  for {set round 1} {$round <= 50} {incr round} {
    set added {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $owner $name] || ![string match {_*_} $name]} continue
      set nets 0
      set keys {}
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        incr nets
        set found {}
        foreach other $pins {
          set neighbour [[$other getInst] getName]
          if {$neighbour ne $name && [dict exists $owner $neighbour]} {
            set group [dict get $owner $neighbour]
            lappend found [dict get $box_of [$group getName]]
            dict incr votes [$group getName]
          }
        }
        if {[llength $found]} {
          lappend keys {*}[lsort -unique $found]
        }
      }
      if {![llength $keys] || [llength [lsort -unique $keys]] != 1 || 2 * [llength $keys] < $nets} continue
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend added [list $inst $best]
    }
    if {![llength $added]} break
    foreach entry $added {
      lassign $entry inst name
      set group [$block findGroup $name]
      $group addInst $inst
      dict set owner [$inst getName] $group
      dict incr joined $name
    }
  }
  dict for {name count} $joined {
    puts "floorplan: guide $name takes $count gates of its flattened unit"
  }
}
absorb_into_guides

# clock roots
# The few cells of a clock controller or root mux are placed by hand in the
# row under their clock pin and kept there, because the placer does not serve
# a region that small.
proc place_root {prefix x y} {
  global block dbu
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= [um $y] && [um $y] < [$box yMax] && [$box xMin] <= [um $x] && [um $x] < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row at $x $y for $prefix"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set cursor [expr {[$box xMin] + ([um $x] - [$box xMin]) / $site * $site}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name $inst]] != 0} continue
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span low high
        if {$cursor < $high && $cursor + $width > $low} {
          set cursor [expr {[$box xMin] + ($high - [$box xMin] + $site - 1) / $site * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $cursor [expr {$cursor + $width}]]
    incr count
  }
  if {$count == 0} {
    error "no instance under $prefix"
  }
  puts "floorplan: $count cells of $prefix placed at $x $y"
}

# pins
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# one pin on the boundary at a track near the position along its edge
proc put_pin {name edge position} {
  global die_width die_height
  if {$edge in {top bottom}} {
    set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
    set y [expr {$edge eq "top" ? $die_height - 1.0 : 1.0}]
    place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
  } else {
    set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
    place_pin -pin_name $name -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
  }
}

# pins spread evenly from start to end in the order given
proc spread_pins {names edge start end} {
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set position [expr {$start + $step / 2.0}]
  foreach name $names {
    put_pin $name $edge $position
    set position [expr {$position + $step}]
  }
}

for {set k 0} {$k < 8} {incr k} {
  set x0 [expr {$core_x + $k * $region_width}]
  set names [pin_names [list region${k}_row region${k}_column region${k}_frame_end region${k}_valid region${k}_ready]]
  spread_pins $names top [expr {$x0 + 0.1 * $region_width}] [expr {$x0 + 0.9 * $region_width}]
}
put_pin frame_strobe top [expr {$centre - 4.6}]
put_pin clk_core top [expr {$centre + 4.6}]
place_root u_occ_core. $centre [expr {$core_top - 5.0}]
# The reset synchronizers are clk_core and clk_link sinks and sit by their
# clock roots. Their pins' wires are asynchronous and only bounded.
place_root u_core_reset. $centre [expr {$core_top - 5.0 - $row_height}]

set buffer_centre [expr {([lindex [macro_box $buffer] 0] + [lindex [macro_box $buffer] 2]) / 2.0}]
set names [pin_names {link_data link_valid clk_link rst_link_n}]
spread_pins $names bottom [expr {$buffer_centre - 90.0}] [expr {$buffer_centre + 90.0}]
set link_pin_x [expr {$buffer_centre + 90.0 - 180.0 / [llength $names] * 1.5}]
place_root u_occ_link. $link_pin_x [expr {$core_y + 5.0}]
place_root u_link_reset. $link_pin_x [expr {$core_y + 5.0 + $row_height}]

set names [pin_names {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr
  rst_core_n scan_clk scan_en test_mode capture_domain scan_in scan_out}]
spread_pins [lreverse $names] left [expr {$core_y + 10.0}] [expr {$builder_bottom - $halo}]
set pclk_y [expr {$builder_bottom - $halo - ($builder_bottom - $halo - $core_y - 10.0) / [llength $names] / 2.0}]
place_root u_pclk_mux. [expr {$core_x + 5.0}] $pclk_y

# every port must have a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
save_stage 2_1_floorplan
