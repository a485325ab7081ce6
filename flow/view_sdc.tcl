set mode $::env(VIEW_MODE)
set work $::env(VIEW_WORK)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# commands that differ by one port are merged into one
proc merge_ports {lines} {
  set order {}
  set ports {}
  foreach line $lines {
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
      if {![dict exists $ports $head]} {
        lappend order $head
      }
      dict lappend ports $head $port
    } else {
      lappend order $line
    }
  }
  lmap head $order {
    expr {[dict exists $ports $head] ? "$head \[get_ports {[dict get $ports $head]}\]" : $head}
  }
}

# budgets by corner, the rest common to all
set budgets {}
foreach corner $corners {
  set channel [open $work/${mode}_$corner.sdc]
  set common {}
  dict set budgets $corner {}
  foreach line [split [string trim [read $channel]] \n] {
    regsub -all { +} $line " " line
    if {[regexp {^set_(input|output)_delay } $line]} {
      dict lappend budgets $corner $line
    } else {
      lappend common $line
    }
  }
  close $channel
  if {[info exists first]} {
    if {$common ne $first} {
      error "view_sdc: the $mode constraints differ between corners beyond the port budgets"
    }
  } else {
    set first $common
  }
}

# An exception between the block's own cells (the read chain's bound) holds
# only where the netlist is read. On the block's timing model those cells
# do not exist, so the line is kept behind a test for its first object.
set channel [open $::env(HANDOFF_DIR)/lavalier_hcl_$mode.sdc w]
foreach line [merge_ports $first] {
  if {[regexp {\[(get_cells|get_pins) (\{[^\}]+\})\]} $line -> command pattern]} {
    puts $channel "if {\[llength \[$command -quiet $pattern\]\]} {"
    puts $channel "  $line"
    puts $channel "}"
  } else {
    puts $channel $line
  }
}
puts $channel ""
puts $channel "# port budgets at the pins"
puts $channel "# Each budget counts from the mean clock arrival at the block's registers,"
puts $channel "# so its value at the pin depends on the corner. Set ::lavalier_hcl_corner"
puts $channel "# before reading this file. Without it the slow corner is taken."
puts $channel "if {!\[info exists ::lavalier_hcl_corner\]} {"
puts $channel "  set ::lavalier_hcl_corner ss_100C_1v60"
puts $channel "}"
puts $channel "switch -- \$::lavalier_hcl_corner {"
foreach corner $corners {
  puts $channel "  $corner {"
  foreach line [merge_ports [dict get $budgets $corner]] {
    puts $channel "    $line"
  }
  puts $channel "  }"
}
puts $channel "  default {"
puts $channel "    error \"lavalier_hcl: no port budgets for corner \$::lavalier_hcl_corner\""
puts $channel "  }"
puts $channel "}"
close $channel
