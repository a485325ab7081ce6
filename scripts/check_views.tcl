set arguments $::env(CHECK_ARGS)
set part [lindex $arguments 0]
set handoff $::env(CHECK_HANDOFF)
set out $::env(CHECK_OUT)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_names {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# slack tolerance, ns
set tolerance 0.05

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join [lsort -dictionary $lines] \n]
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# The names in each [get_ports {...}] of a line. Names hold no braces, so a
# closing brace is followed by a space to make the rest a Tcl list.
proc port_names {line} {
  set names {}
  foreach at [regexp -all -indices -inline {\[get_ports \{} $line] {
    set rest [string map {"\}\]" "\} \]"} [string range $line [lindex $at 1] end]]
    lappend names {*}[lindex $rest 0]
  }
  return $names
}

proc read_libraries {corner} {
  global cell_lib sram_lib sram_names
  read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib
  foreach name $sram_names {
    read_liberty $sram_lib/${name}_TT_1p8V_25C.lib
  }
}

# abstract and timing models
if {$part eq "models"} {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef -library $handoff/lavalier_hcl.lef
  set master [[ord::get_db] findMaster lavalier_hcl]
  if {$master eq "NULL"} {
    error "the LEF has no macro lavalier_hcl"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set ports {}
  set pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies "[$term getName] [string tolower [$term getSigType]]"
      continue
    }
    lappend ports "[$term getName] [string tolower [$term getIoType]]"
    set edges {}
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == $height} { lappend edges "top $layer" }
        if {[$box yMin] == 0} { lappend edges "bottom $layer" }
        if {[$box xMin] == 0} { lappend edges "left $layer" }
        if {[$box xMax] == $width} { lappend edges "right $layer" }
      }
    }
    if {![llength $edges]} {
      lappend pins "[$term getName] inside"
    } else {
      lappend pins "[$term getName] [lindex $edges 0] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
    }
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  write_lines $out/ports_lef.txt $ports
  write_lines $out/pins_lef.txt $pins
  set channel [open $out/outline_lef.txt w]
  puts $channel "size [expr {$width / 1000.0}] [expr {$height / 1000.0}]"
  puts $channel "obstructions $obstructions"
  close $channel
  write_lines $out/supplies_lef.txt $supplies

  foreach corner $corners {
    read_liberty $handoff/lavalier_hcl_$corner.lib
    set cell [get_lib_cells lavalier_hcl_$corner/lavalier_hcl]
    if {$cell eq ""} {
      error "lavalier_hcl_$corner.lib has no cell lavalier_hcl in a library lavalier_hcl_$corner"
    }
    set ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        lappend ports "[get_name $pin] [get_property $pin direction]"
      }
    }
    write_lines $out/ports_lib_$corner.txt $ports

    # pg pins are not among the cell's pins in OpenSTA
    set channel [open $handoff/lavalier_hcl_$corner.lib]
    set text [read $channel]
    close $channel
    set supplies {}
    foreach {match name type} [regexp -all -inline {pg_pin\("([^"]+)"\)\s*\{[^\}]*pg_type\s*:\s*primary_(\w+)} $text] {
      lappend supplies "$name $type"
    }
    write_lines $out/supplies_lib_$corner.txt $supplies
  }
}

# netlists and parasitics
if {$part eq "netlist"} {
  set name [lindex $arguments 1]
  read_libraries tt_025C_1v80
  sta::redirect_string_begin
  read_verilog $handoff/$name.v
  link_design lavalier_hcl
  set messages [sta::redirect_string_end]

  # Filler and tap cells have no Liberty and become black boxes. Any other
  # missing cell fails.
  set physical {^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+$}
  foreach line [split $messages \n] {
    if {[regexp {module (\S+) not found} $line -> cell] && [regexp $physical $cell]} continue
    if {[string match "*not found*" $line]} {
      error "$name.v: $line"
    }
  }
  set masters [lmap cell [get_cells *] {get_property $cell ref_name}]
  set ports [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
  write_lines $out/ports_$name.txt [lmap port $ports {join $port}]
  puts "netlist $name: [llength $masters] instances, [llength [lsearch -all -regexp $masters $physical]] of them filler or tap, [llength $ports] port bits"

  foreach spef [lrange $arguments 2 end] {
    sta::redirect_string_begin
    read_spef $handoff/$spef
    report_parasitic_annotation
    set messages [sta::redirect_string_end]
    if {[regexp -line {^.*(not found|Warning|Error).*$} $messages line]} {
      error "$spef: $line"
    }
    regexp {Found (\d+) unannotated drivers} $messages -> count
    puts "spef $spef: $count drivers unannotated"
  }
}

# one mode and corner of the timing model, against its constraints
if {$part eq "timing"} {
  lassign [lrange $arguments 1 end] mode corner
  read_libraries $corner
  read_liberty $handoff/lavalier_hcl_$corner.lib

  # a top that holds the block, with the netlist's ports
  set ports [lmap line [read_lines $out/ports_lavalier_hcl.txt] {split $line}]
  set buses {}
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections ".$bus\($bus\)"
  }
  set channel [open $out/top_${mode}_$corner.v w]
  puts $channel "module lavalier_hcl_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  lavalier_hcl u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  sta::redirect_string_begin
  read_verilog $out/top_${mode}_$corner.v
  link_design lavalier_hcl_top
  set messages [sta::redirect_string_end]
  if {[regexp -line {^.*(not found|Warning|Error).*$} $messages line]} {
    error "the model does not take the netlist's ports: $line"
  }

  # every port that the constraints name must exist with its direction
  set ::lavalier_hcl_corner $corner
  sta::redirect_string_begin
  read_sdc $handoff/lavalier_hcl_$mode.sdc
  set messages [sta::redirect_string_end]
  set failed 0
  foreach line [split $messages \n] {
    if {[regexp {not found|STA-\d+} $line] && ![string match "*current_design*" $line]} {
      puts "FAIL  sdc $mode $corner: $line"
      set failed 1
    }
  }
  set channel [open $handoff/lavalier_hcl_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set wanted {set_input_delay input set_driving_cell input create_clock input set_output_delay output set_load output}
  set named {}
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    foreach name [port_names $line] {
      set found [lsearch -exact -inline -index 0 $ports $name]
      if {$found eq ""} {
        if {$name ni $named} {
          puts "FAIL  sdc $mode: port $name is not in the netlist"
        }
        set failed 1
      } elseif {[dict exists $wanted $command] && [lindex $found 1] ne [dict get $wanted $command]} {
        puts "FAIL  sdc $mode: $command on $name, which is an [lindex $found 1]"
        set failed 1
      }
      lappend named $name
    }
  }
  if {!$failed} {
    puts "PASS  sdc $mode $corner: read on the model, [llength [lsort -unique $named]] ports named, each in the netlist with its direction"
  }

  # each port budget against the sign-off's slack of the same ports
  # The model's setup and hold arcs hold the paths inside the block without
  # the 5% derate, so an input's slack may exceed the sign-off's by 5% of
  # the data and clock delays. That is bounded by 5% of the period and 10%
  # of the clock's latest insertion delay for setup, and by the 10% alone
  # for hold, where the data path is no longer than the clock's.
  if {$mode eq "func"} {
    set figures {}
    set channel [open $::env(CHECK_SIGNOFF)/timing/func/$corner/sta.tsv]
    while {[gets $channel line] >= 0} {
      if {![string match "slack\t*" $line]} continue
      lassign [lrange [split $line \t] 1 end] side kind flag slack end start
      set port [expr {[string match "output *" $kind] ? $end : $start}]
      set key [list $side $kind $port]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key $slack
      }
    }
    close $channel
    if {![dict size $figures]} {
      puts "FAIL  timing $corner: no slack in the sign-off's figures"
      set failed 1
    }

    set channel [open $handoff/lavalier_hcl_$corner.lib]
    set library [read $channel]
    close $channel

    set block ""
    foreach line [split $text \n] {
      if {[regexp {^  (\S+) \{$} $line -> name]} {
        set block $name
        continue
      }
      if {$block ne $corner} continue
      if {![regexp {^\s+set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) } \
              $line -> direction value clock side]} continue
      set names [port_names $line]
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      if {$direction eq "output"} {
        set kind "output $kind"
      }

      # outputs that an exception bounds have no port figure
      set compared {}
      set signoff {}
      foreach name $names {
        if {[dict exists $figures [list $side $kind $name]]} {
          lappend compared $name
          lappend signoff [dict get $figures [list $side $kind $name]]
        }
      }
      set label "$direction $clock -$side [format %.3f $value]"
      set left {}
      foreach name $names {
        if {$name ni $compared} {
          lappend left $name
        }
      }
      if {$direction eq "output" && [llength $left]} {
        puts "NOTE  timing $corner: $label, no port figure for [lsort -dictionary $left]"
      }
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $names] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to [get_ports $compared] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      }
      set model [lmap path $paths {sta::time_sta_ui [$path slack]}]
      if {![llength $model] || ![llength $signoff]} {
        puts "FAIL  timing $corner: $label, [llength $model] paths in the model, [llength $signoff] figures in the sign-off"
        set failed 1
        continue
      }
      set model [tcl::mathfunc::min {*}$model]
      set signoff [tcl::mathfunc::min {*}$signoff]

      set above $tolerance
      if {$direction eq "input"} {
        set at [string first "max_clock_tree_path" $library [string first "pin(\"$clock\")" $library]]
        if {$at < 0} {
          puts "FAIL  timing $corner: the model gives $clock no insertion delay"
          set failed 1
          continue
        }
        set insertion 0.0
        foreach edge {rise fall} {
          regexp -start $at -indices {values\("([0-9.]+)"\)} $library match number
          set insertion [expr {max($insertion, [string range $library {*}$number])}]
          set at [lindex $match 1]
        }
        set above [expr {$above + 0.1 * $insertion}]
        if {$side eq "max"} {
          set above [expr {$above + 0.05 * [get_property [get_clocks $clock] period]}]
        }
      }
      set verdict PASS
      if {$model < $signoff - $tolerance || $model > $signoff + $above} {
        set verdict FAIL
        set failed 1
      }
      puts [format "%s  timing %s: %s, %d ports (%d with a sign-off figure), slack %.3f ns in the model, %.3f in the sign-off (%.3f to %+.3f)" \
        $verdict $corner $label [llength $names] [llength $compared] $model $signoff -$tolerance $above]
    }
  }
  puts "DONE  timing $mode $corner $failed"
}
