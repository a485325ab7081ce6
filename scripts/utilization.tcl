if {[catch {read_db $::env(MEASURE_ODB)} message]} {
  puts "FAIL  cannot read $::env(MEASURE_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $::env(MEASURE_ODB) holds no block"
  exit 1
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# cells that repair and port buffering add carry OpenROAD's names, and the
# cells of the clock trees the names that the clock-tree stage gives them
set added_names {^(wire|load_slew|max_cap|max_length|input|output|rebuffer|split|hold|clone|clkload|delaybuf)[0-9]+$|^(clkbuf_|clk_(core|link|apb)_)}

# areas by kind
set total [dict create cells 0.0 added 0.0 taps 0.0 macros 0.0 fill 0.0 decap 0.0 twins 0.0]
set count [dict create cells 0 added 0 taps 0 macros 0 fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match *__fill_* $name]} {
    set kind fill
  } elseif {[string match *decap* $name]} {
    set kind decap
  } else {
    set kind cells
  }
  dict set total $kind [expr {[dict get $total $kind] + $area}]
  dict incr count $kind
  if {$kind ne "cells"} continue

  # a flip-flop that is not yet a scan flip-flop counts at its scan twin's area
  set leaf [lindex [split [string map {\\ ""} [$inst getName]] /.] end]
  if {[regexp $added_names $leaf]} {
    dict set total added [expr {[dict get $total added] + $area}]
    dict incr count added
  } elseif {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop] && ![string match u_occ_* [$inst getName]]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin ne "NULL"} {
      dict set total twins [expr {[dict get $total twins] + [area_of $twin] - $area}]
    }
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0 || [dict get $count cells] == 0} {
  puts "FAIL  no core area or no standard cells in $::env(MEASURE_ODB)"
  exit 1
}

# row and site sizes from the rows themselves
set rows [$block getRows]
if {![llength $rows]} {
  puts "FAIL  $::env(MEASURE_ODB) has no rows"
  exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc share {value} {
  global core_area
  return [format %.2f%% [expr {100.0 * $value / $core_area}]]
}

puts "database  $::env(MEASURE_ODB)"
puts [format "core      %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "die       %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts ""
puts [format "%-34s %8s %12s %8s" item count um2 core]
foreach {kind label} {cells "standard cells" added "  of which repair and tree" taps "tap cells" macros macros fill "fill (not counted)" decap "decap (not counted)"} {
  set area [dict get $total $kind]
  puts [format "%-34s %8d %12.0f %8s" $label [dict get $count $kind] $area [share $area]]
}
set used [expr {[dict get $total cells] + [dict get $total taps] + [dict get $total macros]}]
puts [format "%-34s %8s %12.0f %8s" "utilization (cells, taps, macros)" "" $used [share $used]]

# outline at RTL freeze
# The scan-inserted area is the netlist's own cells, each flip-flop at its
# scan twin's area, without what repair and the tree added.
set utilization 0.45
set aspect_ratio 2.5
set scan_cells [expr {[dict get $total cells] - [dict get $total added] + [dict get $total twins]}]
set macros [dict get $total macros]
set freeze_core [expr {($scan_cells + $macros) / $utilization}]
set freeze_height [expr {ceil(sqrt($freeze_core / $aspect_ratio) / $row_height) * $row_height}]
set freeze_width [expr {ceil($aspect_ratio * $freeze_height / $site_width) * $site_width}]
set margin_left [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set margin_right [expr {([$die xMax] - [$core xMax]) / double($dbu)}]
set margin_bottom [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set margin_top [expr {([$die yMax] - [$core yMax]) / double($dbu)}]
puts ""
puts "outline at 45% of cells and macros over the core, 2.5 times as wide as tall"
puts [format "  scan-inserted cells %12.0f um2" $scan_cells]
if {[dict get $count added]} {
  puts "  note: repair has also resized cells, so this figure is exact only before placement"
}
puts [format "  macros              %12.0f um2" $macros]
puts [format "  core needed         %12.0f um2" $freeze_core]
puts [format "  core                %.2f x %.2f um (%d sites, %d rows)" $freeze_width $freeze_height \
  [expr {round($freeze_width / $site_width)}] [expr {round($freeze_height / $row_height)}]]
puts [format "  die                 %.2f x %.2f um (margins %.2f %.2f %.2f %.2f left right bottom top)" \
  [expr {$freeze_width + $margin_left + $margin_right}] [expr {$freeze_height + $margin_bottom + $margin_top}] \
  $margin_left $margin_right $margin_bottom $margin_top]
puts [format "  against this core   %+.2f x %+.2f um" [expr {$freeze_width - $core_width}] [expr {$freeze_height - $core_height}]]
puts "DONE  utilization"
