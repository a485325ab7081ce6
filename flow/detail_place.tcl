source $::env(FLOW_ROOT)/flow/load.tcl
source $::env(FLOW_ROOT)/flow/unspan.tcl
load_stage 3_2_scan_stitch

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# sram read ports
# Each dout1 pin drives one buffer just outside the macro's halo, because the
# read port's Liberty limit of 27.56 fF is less than a wire across the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set read_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match "dout1*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set label sram_read_[incr read_buffers]
    set buffer [odb::dbInst_create $block $read_master $label]
    set branch [odb::dbNet_create $block ${label}_net]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] > $middle ? [$box yMax] + round(17.0 * $dbu) : [$box yMin] - round(20.0 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "detail_place: $read_buffers sram read pins buffered at the macro edge"

# legal placement
# Global placement has mapped each group into its guide, so the detailed
# placer runs without the guides and moves cells by a few micrometres. With
# them, it packed some groups from a corner of their region (a mean move of
# 86 um, 47% more wire) and crashed in its padding check.
set guides [detach_guides]
# With the packer held to the stitch channel, the placer found no site for
# 20 cells there within its default reach of 500 sites and 100 rows
# (DPL-0036, run full-6); the reach stays wide.
set reach {-max_displacement {2000 400}}
detailed_placement {*}$reach
# Legalization of the stitch stage's buffers in the builders' full columns
# moved them by 44 to 55 um on average and added 30% of half-perimeter wire
# in run full-11 (6.72 to 8.72 m by the placer's count); the placer's
# improvement pass then took it to 6.96 m, and global routing of that
# placement had 11.4 m of wire and an overflow of 99,793 against 13.6 m and
# 229,835 without it (runs/full11.rst).
improve_placement

# electrical and setup repair against the ideal clocks
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 20 -skip_last_gasp
unspan_macros repair

detailed_placement {*}$reach
optimize_mirroring

# members that legalization pushed out of their guide go back inside, and
# the detailed placer runs again, three rounds at most
for {set round 1} {$::env(FLOW_MAP_GUIDES) && $round <= 3} {incr round} {
  set moved [pull_back_into_guides $guides]
  puts "detail_place: round $round, $moved members pulled back into their guides"
  if {!$moved} break
  detailed_placement {*}$reach
}
# The pull-back rounds move cells of the repaired paths: on run full-6 the
# repair reached -0.177 ns and the rounds left -1.662 ns. A second repair
# follows them.
if {$::env(FLOW_MAP_GUIDES)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 20 -skip_last_gasp
  unspan_macros second_repair
  detailed_placement {*}$reach
}
check_placement -verbose
attach_guides $guides

estimate_parasitics -placement
report_stage 3_3_detail_place
save_stage 3_3_detail_place
