# A gate that has no stronger size in the library and drives a long net
# gets a buffer beside it before the electrical repair. The repair cannot
# size such a gate up, and it then splits the whole net into short stages of
# the smallest buffers, each as long as the weak gate could drive: on the
# read chain an a222oi_1 drove 67 stages of clkbuf_1 and clkbuf_2, 33 um
# apart, across 1.9 mm (runs/full25.rst, Read chain). With a buffer beside
# the gate the repair sizes that buffer up and needs one more on the same
# net. Tie cells are left to repair_tie_fanout, and the clock muxes and
# controllers to the clock trees.
proc buffer_weak_drivers {min_length} {
  global block db dbu
  set strongest {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]} {
        if {![dict exists $strongest $base] || $size > [dict get $strongest $base]} {
          dict set strongest $base $size
        }
      }
    }
  }
  set master [$db findMaster sky130_fd_sc_hd__buf_4]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isBlock] || [regexp {^u_(occ_core|occ_link|pclk_mux)\.} [plain_name $inst]]} continue
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName] -> base size]} continue
    if {$base eq "sky130_fd_sc_hd__conb" || $size > 2 || $size < [dict get $strongest $base]} continue
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$length < $min_length} continue
    set name drive_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts [format "drive: %s beside %s (%s), %.0f um, %d loads" $name [plain_name $inst] [[$inst getMaster] getName] $length [llength $loads]]
    incr count
  }
  puts "drive: $count weak drivers of nets over $min_length um buffered"
}
