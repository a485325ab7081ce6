# A scan chain must not end on a synchronizer's first stage. Where one does,
# the last two flip-flops of the chain change places. Returns the nets whose
# pins changed.

proc chain_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# the flip-flop whose Q reaches the net through buffers, and the last net
proc chain_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain_end: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![chain_buffer $inst]} {
      return [list $inst $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the buffer input on the path from the net to the pin, or the pin itself
proc chain_sink {net pin} {
  while {[$pin getNet] ne $net} {
    set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  }
  return $pin
}

# a buffer chain that drives nothing any more, back from the net
proc remove_unloaded {net} {
  set removed {}
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![chain_buffer $inst]} break
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

proc first_stage {inst} {
  return [regexp {(sync|reset)\.stage1} [$inst getName]]
}

proc fix_chain_ends {} {
  set block [ord::get_db_block]
  set changed {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [chain_source $port_net] last
    if {![first_stage $last]} continue

    lassign [chain_source [[$last findITerm SCD] getNet]] before
    set last_q [[$last findITerm Q] getNet]
    set before_q [[$before findITerm Q] getNet]
    set into_before [[$before findITerm SCD] getNet]
    set into_last [[$last findITerm SCD] getNet]
    set out_pin [chain_sink $last_q [[[$port_net getFirstOutput] getInst] findITerm A]]
    set old_out [$out_pin getNet]
    lappend changed {*}[lmap net [list $into_before $into_last $last_q $before_q $old_out] {$net getName}]

    # before -> last -> scan_out becomes last -> before -> scan_out
    [$last findITerm SCD] disconnect
    [$last findITerm SCD] connect $into_before
    [$before findITerm SCD] disconnect
    [$before findITerm SCD] connect $last_q
    $out_pin disconnect
    $out_pin connect $before_q
    set removed [concat [remove_unloaded $into_last] [remove_unloaded $old_out]]
    puts "chain_end: chain $chain ended on [$last getName], now on [$before getName]; buffers removed: $removed"
  }
  set nets {}
  foreach name [lsort -unique $changed] {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets $name
    }
  }
  return $nets
}
