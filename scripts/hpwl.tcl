# Half-perimeter wire length of a placed database, for comparing placements
# of one netlist: the sum over signal nets of 2 to 100 cell pins of the
# bounding box of their cells' origins (not of their pins), in metres.
# Clock, power and ground nets and the wide fan-out trees are left out.
# Usage: HPWL_ODB=db.odb openroad -no_init -no_splash -exit scripts/hpwl.tcl
if {![info exists ::env(HPWL_ODB)] || ![file exists $::env(HPWL_ODB)]} {
  puts "hpwl: no database (HPWL_ODB)"
  exit 1
}
read_db $::env(HPWL_ODB)
set block [ord::get_db_block]
set total 0.0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 100} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      puts "hpwl: [$inst getName] is not placed"
      exit 1
    }
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set total [expr {$total + ($x1 - $x0) + ($y1 - $y0)}]
  incr nets
}
puts [format "hpwl: %.3f m over %d nets" [expr {$total / [$block getDbUnitsPerMicron] / 1e6}] $nets]
