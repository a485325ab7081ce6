if {[catch {read_db $::env(MEASURE_ODB)} message]} {
  puts "FAIL  cannot read $::env(MEASURE_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set chain_count 8
set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

set buffer_masters {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set inverter_masters {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
# repair may size the lockup latches up
set lockup_masters {^sky130_fd_sc_hd__dlxtn_[0-9]+$}

# The source of a net, back through buffers and inverters: {kind object
# inversions}, kind one of port, scan (a scan flip-flop's Q), lockup (a
# latch's Q), cell (anything else) or none.
proc source_of {net} {
  global buffer_masters inverter_masters lockup_masters
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm $inversions]
        }
      }
      return [list none $net $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp $buffer_masters $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $inverter_masters $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp $lockup_masters $master] && $pin eq "Q"} {
      return [list lockup $inst $inversions]
    } elseif {[$inst findITerm SCD] ne "NULL" && $pin eq "Q"} {
      return [list scan $inst $inversions]
    } else {
      return [list cell $driver $inversions]
    }
  }
}

# clock roots: the two controllers' muxes and the apb mux
set roots {}
foreach {domain prefix} {core u_occ_core. link u_occ_link. apb u_pclk_mux.} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [plain_name $inst]] && [regexp {^sky130_fd_sc_hd__mux2_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "expected one clock mux under $prefix, found [llength $found]"
  }
  dict set roots [[lindex $found 0] getName] $domain
}

# the tree that clocks a pin, named by its root mux
set tree_of_net {}
proc tree_of {iterm} {
  global roots tree_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  set key [$net getName]
  if {![dict exists $tree_of_net $key]} {
    lassign [source_of $net] kind object
    set tree "unknown"
    if {$kind eq "cell" && [dict exists $roots [[$object getInst] getName]]} {
      set tree [dict get $roots [[$object getInst] getName]]
    }
    dict set tree_of_net $key $tree
  }
  return [dict get $tree_of_net $key]
}

# scan flip-flops and the controllers' own flip-flops
set scan_flops {}
set controller_flops {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
  if {[regexp {^u_occ_(core|link)[./]} $name] && [regexp {__s?e?df} $master]} {
    lappend controller_flops $inst
  }
}
if {![llength $scan_flops]} {
  stop "no scan flip-flops in $::env(MEASURE_ODB)"
}
if {![llength $controller_flops]} {
  stop "no flip-flops of u_occ_core or u_occ_link in $::env(MEASURE_ODB)"
}

# each chain back from its scan_out
# Walking back from the output port through each element's SCD or D gives
# one predecessor per element, so a fork or a loop shows as an element that
# is reached twice or never.
set visits {}
set chains {}
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    stop "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set members {}
  set inversions 0
  lassign [source_of [$out_port getNet]] kind object count
  incr inversions $count
  set seen {}
  while {$kind in {scan lockup}} {
    if {[dict exists $seen [$object getName]]} {
      puts "FAIL  chain $chain loops at [plain_name $object]"
      incr broken
      break
    }
    dict set seen [$object getName] 1
    dict incr visits [$object getName]
    set members [linsert $members 0 [list $kind $object]]
    set input [expr {$kind eq "scan" ? "SCD" : "D"}]
    lassign [source_of [[$object findITerm $input] getNet]] kind next count
    incr inversions $count
    set last_input "[plain_name $object]/$input"
    set object $next
  }
  if {$kind ne "port" || [$object getName] ne "scan_in\[$chain\]"} {
    set where [expr {[llength $members] ? $last_input : "scan_out\[$chain\]"}]
    switch $kind {
      port {set what "port [$object getName]"}
      cell {set what "[plain_name [$object getInst]]/[[$object getMTerm] getName]"}
      default {set what "nothing"}
    }
    puts "FAIL  chain $chain: $where is driven by $what, not by scan_in\[$chain\] or a chain element"
    incr broken
  }
  lappend chains [list $members $inversions]
}
result [expr {$broken == 0}] "eight chains run from scan_in\[k\] to scan_out\[k\]"

# lengths, lockups and domains of each chain
set lengths {}
set crossing_faults 0
set chain 0
foreach entry $chains {
  lassign $entry members inversions
  set length 0
  set lockups 0
  set runs {}
  set previous_tree ""
  set previous_flop ""
  set pending_lockup ""
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "lockup"} {
      incr lockups
      set pending_lockup $inst
      continue
    }
    incr length
    set tree [tree_of [$inst findITerm CLK]]
    if {$tree in {unknown unclocked}} {
      puts "FAIL  chain $chain: clock of [plain_name $inst] reaches no clock root"
      incr crossing_faults
    }
    if {$previous_flop ne ""} {
      if {$tree ne $previous_tree && $pending_lockup eq ""} {
        puts "FAIL  chain $chain: [plain_name $previous_flop] ($previous_tree) to [plain_name $inst] ($tree) without a lockup latch"
        incr crossing_faults
      }
      if {$pending_lockup ne ""} {
        set gate [tree_of [$pending_lockup findITerm GATE_N]]
        if {$gate ne $previous_tree} {
          puts "FAIL  chain $chain: lockup [plain_name $pending_lockup] opens on the $gate tree, after a $previous_tree flip-flop"
          incr crossing_faults
        }
        if {$tree eq $previous_tree} {
          puts "NOTE  chain $chain: lockup [plain_name $pending_lockup] within the $tree domain"
        }
      }
    }
    if {$tree ne $previous_tree} {
      lappend runs [list $tree 0]
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    set previous_tree $tree
    set previous_flop $inst
    set pending_lockup ""
  }
  if {$pending_lockup ne ""} {
    puts "NOTE  chain $chain: lockup [plain_name $pending_lockup] drives scan_out\[$chain\]"
  }
  lappend lengths $length
  set domains [join [lmap run $runs {format "%s %d" {*}$run}] ", "]
  set last [expr {[llength $members] ? [plain_name [lindex $members end 1]] : "none"}]
  puts [format "chain %d  %5d flip-flops  %d lockups  %s, last %s%s" $chain $length $lockups $domains $last \
    [expr {$inversions % 2 ? "  inverting" : ""}]]
  incr chain
}

# balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
  "lengths $shortest to $longest, the longest within 10% of the shortest"

# every scan flip-flop on exactly one chain
set missing {}
set repeated {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {![dict exists $visits $name]} {
    lappend missing [plain_name $inst]
  } elseif {[dict get $visits $name] > 1} {
    lappend repeated [plain_name $inst]
  }
}
foreach name [lrange $missing 0 9] {
  puts "      on no chain: $name"
}
foreach name [lrange $repeated 0 9] {
  puts "      on more than one chain: $name"
}
result [expr {![llength $missing] && ![llength $repeated]}] \
  "[llength $scan_flops] scan flip-flops, [llength $missing] on no chain, [llength $repeated] on more than one"

result [expr {$crossing_faults == 0 && $broken == 0}] "every change of clock tree along a chain passes a lockup latch opened by the launching tree"

# chain ends
# The first stage of an hcl_sync or hcl_reset_sync is the register named
# stage1 inside it.
set bad_ends 0
set chain 0
foreach entry $chains {
  set members [lindex $entry 0]
  set flops [lsearch -all -inline -index 0 $members scan]
  if {[llength $flops]} {
    set last [plain_name [lindex $flops end 1]]
    if {[regexp {(^|[./])stage1(\[[0-9]+\])?(\$|$)} $last]} {
      puts "FAIL  chain $chain ends on synchronizer first stage $last"
      incr bad_ends
    }
  }
  incr chain
}
result [expr {$bad_ends == 0 && $broken == 0}] "no chain ends on a synchronizer's first stage"

# the controllers' own flip-flops
set scanned {}
foreach inst $controller_flops {
  if {[$inst findITerm SCD] ne "NULL" || [dict exists $visits [$inst getName]]} {
    lappend scanned [plain_name $inst]
  }
}
result [expr {![llength $scanned]}] \
  "[llength $controller_flops] flip-flops of u_occ_core and u_occ_link, none a scan flip-flop or on a chain [join $scanned]"

if {$failures} {
  puts "FAIL  scan_chains: $failures checks failed"
  exit 1
}
puts "PASS  scan_chains"
