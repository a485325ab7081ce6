source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_1_global_place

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

# one tie cell beside each constant pin
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10

report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch
