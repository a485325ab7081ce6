# The srams block met1 to met4, so a net with pins beside a macro on its
# left and its right, within its height, must go round through the channel
# above or below the row, or the global router takes it across the macro.
# Global placement drew the builders' record registers into the row U gaps
# toward the packer, and the repair placed its buffers on the straight line
# between pins, across the macros. Such cells move up or down, keeping x, to
# the nearer long edge of the row: a builder's cell into the builder band, a
# packer cell toward the stitch channel, each inside its own guide.

proc unspan_macros {label {passes 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # clear of the 15 um halo
  set clear [expr {round(16.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # the nearer long edge of the macro, outside it
  proc ::unspan_target {inst macro} {
    upvar clear clear
    lassign $macro x0 y0 x1 y1
    set box [$inst getBBox]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y1 - $cy <= $cy - $y0} {
      return [expr {$y1 + $clear}]
    }
    return [expr {$y0 - $clear - [[$inst getMaster] getHeight]}]
  }
  proc ::unspan_movable {inst} {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} { return 0 }
    return [expr {[$inst getPlacementStatus] eq "PLACED"}]
  }

  # cells over a macro
  set over 0
  foreach inst [$block getInsts] {
    if {![unspan_movable $inst]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        $inst setLocation [$box xMin] [unspan_target $inst $macro]
        incr over
        break
      }
    }
  }

  # nets that span a macro at its height
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set spanning 0
    set moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF ANALOG}} continue
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
      }
      if {[llength $pins] < 2} continue
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        set left {}
        set right {}
        foreach pin $pins {
          lassign $pin x y inst
          if {$y < $y0 || $y > $y1} continue
          if {$x < $x0} { lappend left $inst }
          if {$x > $x1} { lappend right $inst }
        }
        if {![llength $left] || ![llength $right]} continue
        incr spanning
        set side [expr {[llength $left] <= [llength $right] ? $left : $right}]
        # a port cannot move: take the other side
        if {[lsearch -exact $side ""] >= 0} {
          set side [expr {$side eq $left ? $right : $left}]
        }
        foreach inst $side {
          if {$inst eq "" || ![unspan_movable $inst]} continue
          set box [$inst getBBox]
          $inst setLocation [$box xMin] [unspan_target $inst $macro]
          incr moved
        }
      }
    }
    puts "unspan $label: pass $pass, $spanning nets span a macro at its height, $moved cells moved off its rows"
    incr total $moved
    if {!$moved} break
  }
  puts "unspan $label: $over cells moved off the macros, $total off their rows"
}
