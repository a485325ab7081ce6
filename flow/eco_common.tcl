# procedures that the ECO stages share (flow/eco_repair.tcl, flow/eco.tcl)

# the pins, places and cell masters of every signal net: a net whose
# signature changes is routed again (a resized cell has its pins elsewhere,
# DRT-1010 otherwise)
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc write_signatures {path} {
  set channel [open $path w]
  dict for {name pins} [net_signatures] {
    puts $channel [list $name $pins]
  }
  close $channel
}

proc read_signatures {path} {
  set channel [open $path]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      close $channel
      error "eco: unparsed signature line in $path: $line"
    }
    dict set found [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict size $found]} {
    error "eco: no signature in $path"
  }
  return $found
}

# the nets whose pins, places or masters differ from the routed design's
proc changed_nets {path} {
  set before [read_signatures $path]
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed [$block findNet $name]
  }
  return $changed
}

# every placed cell's master, to find the new and resized ones
proc cell_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Legalization that moves only the new and resized cells: every other
# placed cell is LOCKED around detailed_placement and PLACED again after it.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells held in legalization"
}

# the routed design's extracted parasitics on every net that the ECO has not
# changed; the changed nets keep the placement's estimate
proc eco_parasitics {signatures} {
  global flow_build
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/6_0_eco_${corner}.spef
  }
  if {[file exists $signatures]} {
    set changed [changed_nets $signatures]
    foreach net $changed {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    puts "eco: [llength $changed] changed nets on the placement's estimate"
  }
}
