read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(LAYOUT_BOXES) w]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "M" : "C"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
exit
