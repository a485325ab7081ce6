source $::env(FLOW_ROOT)/flow/load.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]

# misses listed in signoff/pending under check_floorplan.ITEM are reported
# and do not fail the check
set listed {}
if {[file exists $::env(FLOW_ROOT)/signoff/pending]} {
  set stream [open $::env(FLOW_ROOT)/signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> item]} {
      lappend listed $item
    }
  }
  close $stream
}

proc result {ok what {item ""}} {
  global failures listed
  if {$ok} {
    puts "PASS  $what"
    if {$item ne "" && $item in $listed} {
      puts "NOTE  check_floorplan.$item is listed in signoff/pending but passes"
    }
  } elseif {$item ne "" && $item in $listed} {
    puts "MISS  $what (listed in signoff/pending as check_floorplan.$item)"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# outline and utilization
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) < 0.02 * $aspect_ratio}] \
  [format "core %.1f x %.1f um, aspect ratio %.3f (%.1f)" $core_width $core_height $ratio $aspect_ratio]

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set used [expr {$cell_area / ($core_width * $core_height)}]
result [expr {$used >= $utilization - 0.02 && $used <= $utilization + 0.15}] \
  [format "utilization %.1f%% (floorplan at %.0f%%, repair adds up to 15 points)" [expr {100 * $used}] [expr {100 * $utilization}]]

# macros: bands, orientation, grid, spacing
set queues {}
set buffer ""
foreach inst $macros {
  if {[regexp {g_boundary\[(\d)\]} [plain_name $inst] -> boundary]} {
    dict set queues $boundary $inst
  } elseif {[string match "u_output_buffer/*" [plain_name $inst]]} {
    set buffer $inst
  }
}
result [expr {[dict size $queues] == 7 && $buffer ne ""}] "seven queue srams and the output buffer found by path"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# mean y of a macro pin group, as placed
proc pin_side {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  return [expr {[um [expr {$sum / $count}]] > $middle ? "top" : "bottom"}]
}

set channel_low 0.0
set channel_high 1e9
foreach boundary {1 3 5} {
  set channel_low [expr {max($channel_low, [lindex [box_of [dict get $queues $boundary]] 3])}]
}
set channel_low [expr {max($channel_low, [lindex [box_of $buffer] 3])}]
foreach boundary {0 2 4 6} {
  set channel_high [expr {min($channel_high, [lindex [box_of [dict get $queues $boundary]] 1])}]
}
result [expr {$channel_high - $channel_low >= 60.0}] \
  [format "stitch channel %.1f to %.1f um between the sram rows" $channel_low $channel_high]

dict for {boundary inst} $queues {
  lassign [box_of $inst] x0 y0 x1 y1
  set upper [expr {$boundary % 2 == 0}]
  set side [pin_side $inst "dout1*"]
  set wanted [expr {$upper ? "bottom" : "top"}]
  result [expr {$side eq $wanted}] "queue sram $boundary ([$inst getOrient]) has dout1 on its $side edge, facing the stitch channel"
  if {$upper} {
    set centre [expr {$core_x0 + $core_width * ($boundary + 1) / 8.0}]
    result [expr {abs(($x0 + $x1) / 2.0 - $centre) < 0.5}] \
      [format "queue sram %d centred at x %.1f under its boundary at %.1f" $boundary [expr {($x0 + $x1) / 2.0}] $centre]
  }
}
# row L: queue 1 under its boundary, queues 3 and 5 apart by the least that
# leaves the output buffer 60 um each side
set centre_1 [expr {$core_x0 + $core_width * 2 / 8.0}]
lassign [box_of [dict get $queues 1]] x0 y0 x1 y1
result [expr {abs(($x0 + $x1) / 2.0 - $centre_1) < 0.5}] \
  [format "queue sram 1 centred at x %.1f under its boundary at %.1f" [expr {($x0 + $x1) / 2.0}] $centre_1]
lassign [box_of [dict get $queues 3]] left_x0 y0 left_x1 y1
lassign [box_of [dict get $queues 5]] right_x0 y0 right_x1 y1
lassign [box_of $buffer] buffer_x0 y0 buffer_x1 y1
set boundary_middle [expr {$core_x0 + $core_width * 5 / 8.0}]
set queue_middle [expr {($left_x0 + $right_x1) / 2.0}]
set gap_left [expr {$buffer_x0 - $left_x1}]
set gap_right [expr {$right_x0 - $buffer_x1}]
result [expr {abs($queue_middle - $boundary_middle) < 0.5 && $gap_left >= 60.0 && $gap_right >= 60.0 && $gap_left < 61.0 && $gap_right < 61.0}] \
  [format "queue srams 3 and 5 centred on %.1f about %.1f, output buffer %.1f and %.1f um from them" \
    $queue_middle $boundary_middle $gap_left $gap_right]

set side_write [pin_side $buffer "din0*"]
set side_read [pin_side $buffer "dout1*"]
result [expr {$side_write eq "top" && $side_read eq "bottom"}] \
  "output buffer ([$buffer getOrient]) has port 0 on its $side_write edge toward the packer and port 1 on its $side_read edge toward the framer"
lassign [box_of $buffer] x0 y0 x1 y1
result [expr {($x0 + $x1) / 2.0 > $core_x0 + $core_width / 2.0}] "output buffer right of centre"

foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set offset [expr {fmod($y1 - 0.8, 6.9)}]
  result [expr {$offset < 0.005 || $offset > 6.895}] [format "%s top edge %.3f um is 0.8 um above the 6.9 um grid" [plain_name $inst] $y1]
  result [expr {$x0 >= $core_x0 && $x1 <= $core_x1 && $y0 >= $core_y0 && $y1 <= $core_y1}] "[plain_name $inst] inside the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[plain_name $inst] is fixed"
}

set closest 1e9
foreach first $macros {
  lassign [box_of $first] ax0 ay0 ax1 ay1
  foreach second $macros {
    if {$first eq $second} continue
    lassign [box_of $second] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
    set closest [expr {min($closest, sqrt($dx * $dx + $dy * $dy))}]
  }
}
result [expr {$closest >= 60.0}] [format "macros at least 60 um apart (closest %.1f um)" $closest]

# keep-outs: halo around each macro, soft blockages in the channels
set nearest 1e9
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    lassign [box_of $cell] cx0 cy0 cx1 cy1
    if {$cx1 < $x0 - 25 || $cx0 > $x1 + 25 || $cy1 < $y0 - 25 || $cy0 > $y1 + 25} continue
    set dx [expr {max($cx0 - $x1, $x0 - $cx1, 0.0)}]
    set dy [expr {max($cy0 - $y1, $y0 - $cy1, 0.0)}]
    set nearest [expr {min($nearest, max($dx, $dy))}]
  }
}
# global placement may still overlap the halos, which legalization clears
if {$legal} {
  result [expr {$nearest >= 10.0}] [format "no cell within 10 um of a macro (nearest %.1f um)" $nearest]
} else {
  puts [format "NOTE  nearest cell %.1f um from a macro, judged after legalization" $nearest]
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
# No channel keeps a soft blockage since run full-14: the global placer
# counts every blockage on the die as fixed area in each builder's guide.
result [expr {$soft == 0}] "$soft soft blockages"

# pins: sides, order, layers
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
    }
  }
  return ""
}

proc edge_of {x y} {
  global die dbu
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  if {$y > $height - 3.0} {
    return top
  }
  if {$y < 3.0} {
    return bottom
  }
  if {$x < 3.0} {
    return left
  }
  if {$x > $width - 3.0} {
    return right
  }
  return inside
}

proc ports_like {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set region_width [expr {$core_width / 8.0}]
set previous_x 0.0
set pins_ok 1
for {set k 0} {$k < 8} {incr k} {
  set low [expr {$core_x0 + $k * $region_width}]
  set high [expr {$low + $region_width}]
  set names {}
  foreach field {row column frame_end valid ready} {
    lappend names {*}[ports_like "region${k}_${field}*"]
  }
  foreach name $names {
    lassign [pin_place $name] x y layer
    if {[edge_of $x $y] ne "top" || $x < $low || $x > $high || $x <= $previous_x || $layer ne "met2"} {
      puts "      $name at $x $y on $layer"
      set pins_ok 0
    }
    set previous_x $x
  }
  if {$k == 3} {
    foreach name {frame_strobe clk_core} {
      lassign [pin_place $name] x y layer
      if {[edge_of $x $y] ne "top" || $x <= $previous_x || $layer ne "met2"} {
        puts "      $name at $x $y on $layer"
        set pins_ok 0
      }
      set previous_x $x
    }
  }
}
result $pins_ok "top edge: region pins in region order under their own columns, frame_strobe and clk_core between regions 3 and 4"

set pins_ok 1
foreach name [concat [ports_like "link_*"] clk_link rst_link_n] {
  lassign [pin_place $name] x y layer
  if {[edge_of $x $y] ne "bottom" || $x < $core_x0 + $core_width / 2.0 || $layer ne "met2"} {
    puts "      $name at $x $y on $layer"
    set pins_ok 0
  }
}
result $pins_ok "bottom edge: link pins, clk_link and rst_link_n right of centre"

set pins_ok 1
foreach pattern {pclk presetn p* rst_core_n scan_* test_mode capture_domain} {
  foreach name [ports_like $pattern] {
    lassign [pin_place $name] x y layer
    if {[edge_of $x $y] ne "left" || $layer ne "met3"} {
      puts "      $name at $x $y on $layer"
      set pins_ok 0
    }
  }
}
result $pins_ok "left edge: apb, test and core reset pins"

set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
result [expr {$placed == [llength [ports_like *]]}] "$placed of [llength [ports_like *]] signal ports have a pin"

# supply pins at the met5 strap ends on the left and right edges
set supply_ok 1
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      set edge [edge_of [um [$box xMin]] [um [$box yMin]]]
      if {$edge ne "left"} {
        set edge [edge_of [um [$box xMax]] [um [$box yMax]]]
      }
      if {[[$box getTechLayer] getName] ne "met5" || $edge ni {left right}} {
        set supply_ok 0
      }
    }
  }
}
result [expr {$supply_ok && $supply_pins > 0}] "$supply_pins supply pins, all met5 strap ends on the left and right edges"

# routing layers: signals to met4, the grid on met1, met4 and met5
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {met2 met3} && max([$box getDX], [$box getDY]) < [expr {5 * $dbu}]} continue
      dict set grid_layers $layer 1
    }
  }
}
result [expr {[lsort [dict keys $grid_layers]] eq {met1 met4 met5}}] "power grid on [lsort [dict keys $grid_layers]]"
result [expr {$signal_layers eq "met1-met4" && $clock_layers eq "met3-met4"}] "flow routes signals on $signal_layers and clocks on $clock_layers"
# scan flip-flops

# the port that drives a pin, through buffers
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match "sky130_fd_sc_hd__*buf*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set plain 0
set scanned 0
set controller 0
set unhooked 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set in_controller [string match "u_occ_*" [plain_name $inst]]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    if {$in_controller} {
      incr controller
    } else {
      incr plain
    }
  }
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    if {$in_controller} {
      incr plain
    }
    incr scanned
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
      incr unhooked
    }
  }
}
result [expr {$plain == 0 && $scanned > 0}] "$scanned scan flip-flops, $plain flip-flops off the plan"
result [expr {$controller == 10}] "$controller flip-flops of the two clock controllers stay off the chains"
result [expr {$unhooked == 0}] "$unhooked scan flip-flops with SCE off scan_en"

# clock roots beside their pins
proc distance_to_pin {prefix pin} {
  global block
  lassign [pin_place $pin] px py layer
  set far 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name $inst]] != 0} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set far [expr {max($far, abs(($x0 + $x1) / 2.0 - $px) + abs(($y0 + $y1) / 2.0 - $py))}]
    incr count
  }
  return [expr {$count ? $far : 1e9}]
}
foreach {prefix pin} {u_occ_core. clk_core u_occ_link. clk_link u_pclk_mux. pclk} {
  set far [distance_to_pin $prefix $pin]
  result [expr {$far < 80.0}] [format "%s within 80 um of %s (%.1f um)" [string trimright $prefix .] $pin $far]
}

# only pclk registers in the APB column, which reaches up to row U
set apb_x1 [expr {$core_x0 + 165.0}]
set apb_y1 $core_y1
foreach boundary {0 2 4 6} {
  set apb_y1 [expr {min($apb_y1, [lindex [box_of [dict get $queues $boundary]] 1] + 15.0)}]
}
set strays {}
foreach inst $cells {
  if {![$inst isPlaced] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x1 > $apb_x1 || $y0 > $apb_y1} continue
  set name [plain_name $inst]
  if {[regexp {^(u_apb[/.]|u_apb_reset\.|u_pclk_mux)} $name] && ![regexp {u_core_counters|u_link_counters|u_core_control} $name]} continue
  lappend strays $name
}
result [expr {[llength $strays] == 0}] \
  [format "no clk_core or clk_link register in the APB column (%d, first %s)" [llength $strays] [lindex $strays 0]] apb_column

# builders under their pins
# Global placement runs without the guides, so its result is held to the
# centre of each builder only. A legal placement keeps every member in its
# region.
# Each builder's guide reaches down between the row U queues to the middle
# of the row (doc/floorplan.rst, Clock roots and guides).
set row_low 1e9
set row_high 0.0
foreach boundary {0 2 4 6} {
  set row_low [expr {min($row_low, [lindex [box_of [dict get $queues $boundary]] 1])}]
  set row_high [expr {max($row_high, [lindex [box_of [dict get $queues $boundary]] 3])}]
}
set builder_bottom [expr {($row_low + $row_high) / 2.0}]
for {set k 0} {$k < 8} {incr k} {
  set low [expr {$core_x0 + $k * $region_width}]
  set high [expr {$low + $region_width}]
  set inside 0
  set total 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    if {[string first "g_region\[$k\].u_builder/" [plain_name $inst]] != 0} continue
    if {![$inst isPlaced]} continue
    incr total
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    if {$x0 >= $low - 1.0 && $x1 <= $high + 1.0 && $y0 >= $builder_bottom} {
      incr inside
    }
  }
  if {$total == 0} {
    result 0 "builder $k has no placed cell"
    continue
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  set share [expr {double($inside) / $total}]
  set ok [expr {$centre_x > $low && $centre_x < $high && $centre_y > $builder_bottom}]
  if {$legal} {
    set ok [expr {$ok && $share >= 0.999}]
  }
  result $ok [format "builder %d: centre at %.0f, %.0f in its guide, %.1f%% of %d cells inside" \
    $k $centre_x $centre_y [expr {100 * $share}] $total] builder_$k
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
