set corner $::env(MEASURE_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(MEASURE_OUT)
set root $::env(FLOW_ROOT)

proc stop {what} {
  global corner mode
  puts "FAIL  $corner $mode: $what"
  exit 1
}

# targets of the requirements, Targets: insertion at the slow corner, skew at
# every corner, both in func and capture
set insertion_limit {clk_core 3.5 clk_link 3.0}
set skew_limit {clk_core 0.6 clk_link 0.5}
set slow_corner ss_100C_1v60
set judged_modes {func capture}

# libraries of this corner only
suppress_message STA 1212
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(MEASURE_MACROS)/${name}_TT_1p8V_25C.lib
}
read_db $::env(MEASURE_ODB)

# The SPEF names its own hierarchy divider, which the reader must use.
proc load_parasitics {} {
  global spef
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
set spef $::env(MEASURE_SPEF)
load_parasitics

# constraints of the mode with the built tree
set ::clock_tree_built 1
cd $root
read_sdc constraints/lavalier_hcl.sdc
read_sdc constraints/lavalier_hcl_scan.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# An arrival asked for in the constraints fixes each net's reduced model, so
# the parasitics are read again once the loads are set.
load_parasitics

# slew limit as the constraints set it
set written $out/${corner}_$mode.sdc
write_sdc $written
set channel [open $written]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
  stop "the constraints set no set_max_transition on the design"
}
set clock_slew_limits {}
foreach {line value clocks} [regexp -all -line -inline {^set_max_transition\s+-clock_path\s+([0-9.]+)\s+(.*)$} $sdc_text] {
  foreach clock [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {\{([^\}]*)\}} $clocks] 1]] {
    dict set clock_slew_limits $clock $value
  }
}

# the clock trees
# Each walk starts at a clock port or a root mux and passes buffers,
# inverters and the controller's clock gate. A root mux ends the walk from a
# port, and its output starts the walk of the tree below it.
set root_muxes {u_occ_core.u_mux.u_mux core u_occ_link.u_mux.u_mux link u_pclk_mux.u_mux apb}
set tree_pins {}
set tree_nets {}
set sinks {}

proc walk {net part} {
  global root_muxes tree_pins tree_nets sinks
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set tree_nets [get_full_name $net] $part
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} continue
        dict set tree_pins [get_full_name $pin] [list $pin $part]
        if {[$pin is_driver]} continue
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        set lib_cell [get_property $inst liberty_cell]
        # the antenna repair's diodes on the trees' nets time nothing
        if {[dict exists $root_muxes [get_full_name $inst]] || [string match *__diode_* $cell]} {
          continue
        } elseif {[$lib_cell is_buffer] || [$lib_cell is_inverter]
                  || ([string match *dlclkp* $cell] && [get_name [$pin port]] eq "CLK")} {
          set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        } else {
          dict set sinks [get_full_name $pin] [list $pin $part]
          continue
        }
        dict set tree_pins [get_full_name $output] [list $output $part]
        if {[$output net] ne "NULL"} {
          lappend next [$output net]
        }
      }
      $pins finish
    }
    set front $next
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the port $name"
  }
  set net [sta::find_net [[$bterm getNet] getName]]
  if {$net eq "NULL"} {
    stop "no timing net for the port $name"
  }
  return $net
}

foreach {port part} {clk_core core_pin clk_link link_pin pclk apb_pin scan_clk scan_pin} {
  walk [port_net $port] $part
}
dict for {name part} $root_muxes {
  set mux [get_cells -quiet $name]
  if {$mux eq ""} {
    stop "no root mux $name"
  }
  set output [get_pins $name/X]
  if {[$output net] eq "NULL"} {
    stop "the root mux $name drives nothing"
  }
  dict set tree_pins $name/X [list $output $part]
  walk [$output net] $part
}

# every net of the trees must carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "no annotation report"
}
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && $name ne ""} {
    set driver [sta::find_pin $name]
    if {[dict exists $tree_nets $name]
        || ($driver ne "NULL" && [$driver net] ne "NULL" && [dict exists $tree_nets [get_full_name [$driver net]]])} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] clock tree nets carry no parasitics from $spef, for example [lindex $unannotated 0]"
}

# latency of every sink, grouped by clock
# Latency is the late arrival of the rising clock edge, derate included. The
# controllers' own flip-flops sit ahead of the gate and are reported apart
# from the trees below the root muxes.
set groups {}
dict for {name entry} $sinks {
  lassign $entry pin part
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    if {[string match *_pin $part]} continue
    stop "no clock reaches $name"
  }
  if {[llength $clocks] > 1} {
    stop "several clocks reach $name: $clocks"
  }
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    stop "no arrival at $name"
  }
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "register"}]
  set group [expr {[string match *_pin $part] ? "controller" : "tree"}]
  dict lappend groups [list [lindex $clocks 0] $group] [list $latency $kind $name]
}

set expected {func {clk_core clk_link pclk} capture {clk_core clk_link scan_clk} shift scan_clk}
foreach clock [dict get $expected $mode] {
  if {![dict exists $groups [list $clock tree]]} {
    stop "$clock reaches no sink below a root mux"
  }
}

# slew at every pin of the trees
set slews {}
dict for {name entry} $tree_pins {
  lassign $entry pin part
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at $name"
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  lappend slews [list $slew $name $clocks $part]
}
set slews [lsort -real -decreasing -index 0 $slews]

proc limit_of {clocks} {
  global slew_limit clock_slew_limits
  set limit $slew_limit
  foreach clock $clocks {
    if {[dict exists $clock_slew_limits $clock]} {
      set limit [expr {min($limit, [dict get $clock_slew_limits $clock])}]
    }
  }
  return $limit
}

set failures 0
proc judge {ok what} {
  global failures corner mode
  if {$ok} {
    puts "PASS  $corner $mode: $what"
  } else {
    puts "FAIL  $corner $mode: $what"
    incr failures
  }
}

set over {}
foreach entry $slews {
  lassign $entry slew name clocks
  if {$slew > [limit_of $clocks]} {
    lappend over $entry
  }
}
set report [open $out/slew_${corner}_$mode.txt w]
puts $report "pin slew_ns limit_ns clocks"
foreach entry [lrange $slews 0 19] {
  lassign $entry slew name clocks
  puts $report [format "%s %.3f %.3f %s" $name $slew [limit_of $clocks] [join $clocks ,]]
}
close $report
foreach entry [lrange $over 0 9] {
  lassign $entry slew name clocks
  puts [format "      over: %s %.3f ns" $name $slew]
}
lassign [lindex $slews 0] worst_slew worst_pin
judge [expr {![llength $over]}] [format "slew at %d clock tree pins, worst %.3f ns at %s, %d over the limit of %.3f ns" \
  [llength $slews] $worst_slew $worst_pin [llength $over] $slew_limit]

# one row per clock and group
set rows [open $out/${corner}_$mode.tsv w]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  set entries [dict get $groups $key]
  set all [lmap entry $entries {lindex $entry 0}]
  set registers [lmap entry [lsearch -all -inline -index 1 $entries register] {lindex $entry 0}]
  set srams [expr {[llength $all] - [llength $registers]}]
  if {![llength $registers]} {
    stop "$clock has no register sinks in its $group"
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set skew_all [expr {$high - $low}]
  set latest [lindex [lsort -real -decreasing -index 0 $entries] 0 2]

  set clock_worst 0.0
  set clock_worst_pin none
  foreach entry $slews {
    if {$clock in [lindex $entry 2] && ($group eq "tree" || [string match *_pin [lindex $entry 3]])} {
      lassign $entry clock_worst clock_worst_pin
      break
    }
  }
  puts $rows [join [list $clock $group $mode $corner [llength $all] [llength $registers] $srams \
    [format %.3f $low] [format %.3f $high] [format %.3f $skew] [format %.3f $skew_all] \
    [format %.3f $clock_worst] $clock_worst_pin $latest] "\t"]

  if {$group ne "tree" || ![dict exists $skew_limit $clock] || $mode ni $judged_modes} continue
  if {$corner eq $slow_corner} {
    set limit [dict get $insertion_limit $clock]
    judge [expr {$high <= $limit}] [format "%s insertion %.3f ns at %s, limit %.1f ns" $clock $high $latest $limit]
  }
  set limit [dict get $skew_limit $clock]
  judge [expr {$skew <= $limit}] [format "%s skew %.3f ns over %d register clock pins (%.3f ns with the %d sram clock pins), limit %.1f ns" \
    $clock $skew [llength $registers] $skew_all $srams $limit]
}
close $rows

puts "DONE  $corner $mode $failures"
