source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# the chain of a flip-flop's unit, until the chains are stitched by location
proc chain_of {name} {
  if {[regexp {^g_(region|boundary)\[(\d)\]} $name -> unit index]} {
    return $index
  }
  return 7
}

# every flip-flop but the clock controllers' own becomes its scan twin, with
# SCE on scan_en and SCD on the scan input of its chain
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan twin $twin"
  }
  set name [$inst getName]
  set unit [plain_name $inst]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set replacement [odb::dbInst_create $block $master "${name}_scan"]
  odb::dbInst_destroy $inst
  $replacement rename $name
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  dict for {pin net} $nets {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_enable
  [$replacement findITerm SCD] connect [port_net "scan_in\[[chain_of $unit]\]"]
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# fan-out trees for the enable, scan input and reset nets
# A load list in name order keeps the flip-flops of one unit together, so
# each buffer serves neighbours once placed. Without the trees the repair of
# a net of 15,000 loads runs for many minutes.
proc fanout_tree {name chunk master_name} {
  global block db
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set master [$db findMaster $master_name]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [plain_name [$iterm getInst]] $iterm]
    }
  }
  set loads [lmap load [lsort -dictionary -index 0 $loads] {lindex $load 1}]
  set level 0
  set count 0
  while {[llength $loads] > $chunk} {
    incr level
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $chunk} {
      set label ${base}_fanout_${level}_[incr count]
      set buffer [odb::dbInst_create $block $master $label]
      set branch [odb::dbNet_create $block ${label}_net]
      foreach iterm [lrange $loads $first [expr {$first + $chunk - 1}]] {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
    }
    set loads $next
  }
  puts "scan: $name fans out through $count buffers in $level levels"
}

foreach name {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  core_reset_n link_reset_n apb_reset_n} {
  fanout_tree $name 24 sky130_fd_sc_hd__buf_4
}
global_connect

save_stage 2_3_scan
