# Test-mode balance of the three clock trees
# In shift, scan_clk clocks every register through the test inputs of the
# three root muxes: the clk_core trunk, the clk_link tree and the APB tree.
# The trees differ in depth, so the registers of one domain would take their
# scan_clk edge up to 3.7 ns before those of another, which breaks hold on
# the paths between the domains and the port budgets of the APB registers.
# Delay cells on the scan_clk branch of each early tree bring the mean
# arrival of its registers at the slow corner to that of the latest tree.
# The functional clocks take the other mux inputs and do not pass them.
# This stage runs with the shift mode's constraints (HCL_MODE=shift).
source $::env(FLOW_ROOT)/flow/load.tcl
if {$::env(HCL_MODE) ne "shift"} {
  error "test_balance: runs in the shift mode, not $::env(HCL_MODE)"
}
set ::clock_tree_built 1
load_stage 4_0_cts_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]

proc mux_inst {prefix} {
  global block
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*u_mux" [plain_name $inst]] && [string match "sky130_fd_sc_hd__mux2_*" [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "test_balance: no clock mux under $prefix"
}

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s|dlygate)} [[$inst getMaster] getName]]
}

# the output of a buffer or inverter of the trees, or NULL
proc tree_output {inst} {
  if {[regexp {^sky130_fd_sc_hd__(clk)?inv_} [[$inst getMaster] getName]]} {
    return [$inst findITerm Y]
  }
  if {[is_buffer $inst]} {
    return [$inst findITerm X]
  }
  return NULL
}

# the names of the clock pins below a root net, through the tree's buffers
# and inverters
proc tree_pins {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output_pin [tree_output $inst]
        if {$output_pin ne "NULL"} {
          set output [$output_pin getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $pins
}

# the mux input that scan_clk reaches through buffers
proc scan_clock_pin {mux} {
  foreach name {A0 A1} {
    set net [[$mux findITerm $name] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_clk"} {
          return [$mux findITerm $name]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "test_balance: scan_clk reaches no input of [$mux getName]"
}

set trees {}
foreach {tree prefix} {core u_occ_core. link u_occ_link. apb u_pclk_mux.} {
  set mux [mux_inst $prefix]
  dict set trees $tree mux $mux
  dict set trees $tree pins [tree_pins [[$mux findITerm X] getNet]]
  dict set trees $tree input [scan_clock_pin $mux]
  dict set trees $tree cells 0
}

# mean scan_clk arrival of each tree's registers at a corner, in ns
proc tree_means {corner} {
  global trees
  set arrival {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies scan_clk]} {
    error "test_balance: scan_clk reaches no register"
  }
  dict for {pin corners} [dict get $latencies scan_clk] {
    if {[dict exists $corners $corner]} {
      dict set arrival [sta::get_full_name $pin] [dict get $corners $corner]
    }
  }
  set means {}
  dict for {tree entry} $trees {
    set sum 0.0
    set count 0
    foreach pin [dict get $entry pins] {
      if {[dict exists $arrival $pin]} {
        set sum [expr {$sum + [dict get $arrival $pin]}]
        incr count
      }
    }
    if {!$count} {
      error "test_balance: no register of the $tree tree has a scan_clk arrival"
    }
    dict set means $tree [sta::time_sta_ui [expr {$sum / $count}]]
  }
  return $means
}

proc add_delay {tree count} {
  global block trees delay_master
  set pin [dict get $trees $tree input]
  set mux [dict get $trees $tree mux]
  lassign [$mux getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set index [dict get $trees $tree cells]
    set name "${tree}_scan_clk_delay_$index"
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set input [$pin getNet]
    $pin disconnect
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    $pin connect $output
    dict set trees $tree cells [expr {$index + 1}]
  }
}

proc report_means {label} {
  foreach corner {ss ff} {
    set line "test_balance: $label, mean scan_clk arrival at $corner:"
    dict for {tree mean} [tree_means $corner] {
      append line [format " %s %.3f ns" $tree $mean]
    }
    puts $line
  }
}

report_means before
set means [tree_means ss]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {tree mean} $means {
  if {$latest - $mean < 0.3} continue
  # one cell first, to learn its delay here, then the rest
  add_delay $tree 1
  estimate_parasitics -placement
  set step [expr {[dict get [tree_means ss] $tree] - $mean}]
  if {$step <= 0.05} {
    error "test_balance: a delay cell added [format %.3f $step] ns to the $tree tree"
  }
  set more [expr {int(round(($latest - $mean) / $step)) - 1}]
  if {$more > 0} {
    add_delay $tree $more
    estimate_parasitics -placement
  }
  puts [format "test_balance: %s tree %.3f ns early, %d delay cells of %.3f ns" \
    $tree [expr {$latest - $mean}] [dict get $trees $tree cells] $step]
}
report_means after

save_stage 4_0_cts_balance
