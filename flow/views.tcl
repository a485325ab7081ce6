source $::env(FLOW_ROOT)/flow/load.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set handoff $::env(HANDOFF_DIR)
set work $::env(VIEW_WORK)

read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
  read_liberty $flow_build/macros/${name}_TT_1p8V_25C.lib
}
read_db $flow_build/db/6_final.odb
read_spef $::env(VIEW_SPEF)

# constraints of the mode on the built trees
# The input drivers are held back until the timing model is written, because
# write_timing_model counts the driver of a clock port into every arc and the
# chip's own driver would then be counted twice.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::drivers $args
}
read_sdc $flow_root/constraints/lavalier_hcl.sdc
read_sdc $flow_root/constraints/lavalier_hcl_scan.sdc
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell

# timing model, abstract and netlist without physical-only cells
if {$mode eq "func"} {
  set model $handoff/lavalier_hcl_$corner.lib
  write_timing_model -library_name lavalier_hcl_$corner -cell_name lavalier_hcl $model

  # The model gives the supply ports as plain inputs, which the chip's tools
  # would take for signals, so they become pg pins here.
  set channel [open $model]
  set text [read $channel]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set supplies {}
  foreach term [[ord::get_db_block] getBTerms] {
    switch [$term getSigType] {
      POWER {
        set type primary_power
        set level $voltage
      }
      GROUND {
        set type primary_ground
        set level 0.0
      }
      default {
        continue
      }
    }
    set name [$term getName]
    append supplies "  voltage_map ($name, $level);\n"
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {![regsub $pin $text $pg text]} {
      error "views: no pin $name in $model"
    }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$supplies" text
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}
if {$mode eq "func" && $corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lavalier_hcl.lef

  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  puts "views: physical-only cells [lsort $physical]"
  write_verilog -remove_cells $physical $handoff/lavalier_hcl_logic.v
}

foreach arguments $drivers {
  set_driving_cell {*}$arguments
}

# port budgets at the pins
# The constraints count each budget from the clock arrival at a reference
# register, late for -max and early for -min. At the pin an input delay
# grows by that arrival and an output delay shrinks by it.
write_sdc -no_timestamp -digits 4 $work/${mode}_$corner.written.sdc
set channel [open $work/${mode}_$corner.written.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set channel [open $work/${mode}_$corner.sdc w]
set arrivals [open $work/${mode}_$corner.arrivals w]
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$}
foreach line [split $text \n] {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp $pattern $line -> command value clock side pin ports]} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    puts $arrivals [list $clock $side $pin $arrival]
    if {$command eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command [expr {$value + $arrival}] $clock $side $ports]
  } elseif {[string match "*-reference_pin*" $line]} {
    error "views: a budget that cannot be placed at the pin: $line"
  }
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  puts $channel $line
}
close $arrivals
close $channel
