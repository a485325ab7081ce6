source $::env(FLOW_ROOT)/flow/load.tcl
source $::env(FLOW_ROOT)/flow/unspan.tcl
source $::env(FLOW_ROOT)/flow/drive.tcl
load_stage 3_1_global_place

# cells off the SRAMs and their rows, before the chains follow the locations
unspan_macros global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 8
set stripe [expr {20 * $dbu}]

# scan flip-flops by clock net
set domains {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "[$inst getName] has no rising-edge clock pin"
  }
  $scan_input disconnect
  lassign [$inst getLocation] x y
  dict lappend domains [[$clock_pin getNet] getName] [list $inst $x $y]
}

# the fan-out trees that fed every SCD from the scan inputs until now
foreach inst [$block getInsts] {
  if {[string match {scan_in_*_fanout_*} [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# one order through all flip-flops
# Each domain is walked in horizontal stripes of 20 um, left to right and back,
# and the domains follow each other, largest first, so that a domain changes
# only where one ends.
set order {}
set sizes {}
dict for {clock flops} $domains {
  lappend sizes [list $clock [llength $flops]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  set clock [lindex $entry 0]
  set keyed {}
  foreach flop [dict get $domains $clock] {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $clock]
  }
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $flop 2 3]
  }
  puts "scan: $clock has [llength [dict get $domains $clock]] flip-flops"
}

# a chain must not end on a synchronizer's first stage
proc first_stage {inst} {
  return [regexp {(sync|reset)\.stage1} [$inst getName]]
}

# eight chains of equal length
set total [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  set end [expr {[llength $members] - 1}]
  while {[first_stage [lindex $members $end 0]]} {
    incr end -1
  }
  if {$end != [llength $members] - 1} {
    set moved [lindex $members $end]
    set members [linsert [lreplace $members $end $end] end $moved]
  }
  lappend chains $members
  set first [expr {$last + 1}]
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_scan_q"]
    $pin connect $net
  }
  return $net
}

# stitching
# Where a chain changes clock, a dlxtn latch opened by the low phase of the
# launching clock holds the bit for half a cycle, so that the capturing
# domain's later edge cannot take the next one.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $flow_build/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[incr lockups]"]
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
      [$latch findITerm Q] connect $latched
      set previous_net $latched
      puts $report "$chain\t-\t[$latch getName]\t$previous_clock"
    }
    [$inst findITerm SCD] connect $previous_net
    puts $report "$chain\t[incr position]\t[plain_name $inst]\t$clock"
    set previous_net [output_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }

  # the port buffer that held scan_out low now drives the chain's last bit
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] disconnect
  [[$driver getInst] findITerm A] connect $previous_net
  puts "scan: chain $chain has $position flip-flops"
}
close $report
puts "scan: $lockups lockup latches"

# the tie that held the outputs low
if {[llength [$tie_net getITerms]] == 1} {
  set tie [[$tie_net getFirstOutput] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
global_connect

# the start and stop register's own logic
# u_frame_control.running feeds its own D pin through the comparison with the
# enable and the all-idle term. In the frozen RTL its output also ran to the
# APB domain's synchronizer at the left edge, so the wire-length placer put
# the comparison there and the loop crossed half the die twice (-0.568 ns at
# ss in the sign-off of run full-4); frame control now registers the enable
# and the status copy itself. The gates that feed the D pin and nothing else,
# four levels deep, move to the register, and detailed placement legalizes
# them there.
proc pull_cone {name depth} {
  global block
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "no register $name"
  }
  lassign [$register getLocation] x y
  set cone [list $register]
  set frontier [list [$register findITerm D]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {$inst in $cone || [$inst findITerm CLK] ne "NULL" || [$inst isFixed]} continue
      set private 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $cone} {
            set private 0
          }
        }
      }
      if {!$private} continue
      lappend cone $inst
      $inst setLocation $x $y
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  puts "scan_stitch: [expr {[llength $cone] - 1}] gates moved to $name"
}
pull_cone {u_frame_control.running$_DFF_PN0_} 4

# fan-out trees by location
# The trees that the scan stage built before placement group the loads by
# name, so that once placed a buffer may serve loads across the die. Each
# tree is taken out and built again from the placed loads: the loads are cut
# in two across the longer side of their box until a group has at most 24,
# each group gets a buffer at its centre, and the buffers are grouped in the
# same way, 12 at most, up to the root net.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc rebuild_fanout {name} {
  global block db
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    error "no net $name"
  }
  # the old tree's buffers, and the loads below them
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match "${base}_fanout_*" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    error "no fan-out tree on $name"
  }
  set loads {}
  foreach net [concat [list $root] [lmap buffer $buffers {[$buffer findITerm X] getNet}]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match "${base}_fanout_*" [[$iterm getInst] getName]]} continue
      lappend loads $iterm
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set items {}
  foreach iterm $loads {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
  set upper_master [$db findMaster sky130_fd_sc_hd__buf_8]
  set level 0
  set count 0
  set limit 24
  set master $leaf_master
  while {[llength $items] > $limit} {
    incr level
    set next {}
    foreach group [split_by_location $items $limit] {
      set label ${base}_fanout_${level}_[incr count]
      set buffer [odb::dbInst_create $block $master $label]
      set branch [odb::dbNet_create $block ${label}_net]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    set limit 12
    set master $upper_master
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  puts "scan_stitch: $name fans out by location through $count buffers in $level levels to [llength $loads] loads"
}

foreach name {scan_en core_reset_n link_reset_n apb_reset_n} {
  rebuild_fanout $name
}

# one tie cell beside each constant pin
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# port buffers and electrical repair
# Gain-based buffering goes first. On run full-5's placement the plain
# repair took 69 minutes (11,058 buffers, 7.8% of area); the gain pass and
# the plain repair after it took 13 minutes (17,009 buffers, 14.1%), with
# clk_core at -1.56 ns against -1.86 ns.
buffer_weak_drivers 100
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -buffer_gain 4.0 -slew_margin 10 -cap_margin 10 -verbose
repair_design -slew_margin 10 -cap_margin 10 -verbose
# the repair's buffers off the SRAMs and their rows
unspan_macros scan_stitch

report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch
