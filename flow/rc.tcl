# wire estimates for each corner from sky130A's calibre rules
# Each routing layer takes the rules' wire over substrate with both
# neighbours at twice the minimum spacing: two coupling and two fringe terms
# per micrometre, and the resistance of a minimum-width wire.
proc read_calibre_layers {path} {
  set names {2 met1 3 met2 4 met3 5 met4 6 met5}
  set found {}
  set channel [open $path]
  set layer ""
  set row 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d) OVER 0$} $line -> number]} {
      set layer [expr {[dict exists $names $number] ? [dict get $names $number] : ""}]
      set row 0
      continue
    }
    if {$layer eq ""} continue
    if {[string match "DIST*" $line]} continue
    incr row
    if {$row == 2} {
      lassign $line distance coupling fringe resistance
      dict set found $layer [list [expr {2.0 * ($coupling + $fringe)}] $resistance]
      set layer ""
    }
  }
  close $channel
  return $found
}

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {ss max ff min} {
  dict for {layer values} [read_calibre_layers $rules.$rc.calibre] {
    lassign $values capacitance resistance
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}
