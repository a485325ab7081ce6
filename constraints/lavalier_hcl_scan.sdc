# Constraints of the scan ports that the flow stitches: scan_in[7:0] and
# scan_out[7:0]. Read after lavalier_hcl.sdc, in the same mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(HCL_MODE)]} {
  set mode $::env(HCL_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture flow}} {
  error "unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# In shift the tester drives scan_in and reads scan_out on scan_clk with its
# own 20 ns budget.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}

# Outside shift, scan_in reaches the fast domains only at SCD pins, which take
# no data while scan_en is 0. scan_in is bounded
# like an asynchronous input: 10 ns of wire and logic, after the tester's
# 20 ns where the mode gives it an input delay.
if {$mode eq "capture"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}
# Outside shift scan_out shows the last register of its chain, which the
# tester does not strobe. The pin keeps the left edge's 20 ns output delay, on
# scan_clk in capture and on pclk, the left edge's functional clock, in func
# and in the flow, and it is bounded like an asynchronous output: 10 ns of logic and wire from
# the register's clock pin, within the 30 ns that the bound includes with the
# output delay, and no hold check.
if {$mode in {func capture flow}} {
  if {$mode in {func flow}} {
    set outside [at_mean_arrival pclk]
  } else {
    set outside [at_mean_arrival scan_clk]
  }
  set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
  # Until the flow stitches the chains a tie drives scan_out, and no path
  # reaches it, so the bound is set only once a register does.
  set chain_ends 0
  foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      incr chain_ends
    }
  }
  if {$chain_ends} {
    set_max_delay 30.0 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
  }
}
if {$mode in {func flow}} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}
if {$mode eq "flow"} {
  set_input_delay -clock clk_core 0.0 [get_ports scan_in*]
}
