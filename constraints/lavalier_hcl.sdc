# mode: func, shift or capture for sign-off, or flow for implementation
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

# clocks
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_link -period 10.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {$mode in {shift capture}} {
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# mode pins
# Both are held at 0 in the application and are static during a test. The
# flow leaves them free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram macros have a typical view only
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# slew limit
# The srams' Liberty sets 0.04 ns on address and mask pins, the end of its
# tables, which no cell meets. The flow reads a copy without that limit, whose
# default of 0.5 ns then holds the sram pins, and the rest is held to 0.75 ns.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# region ports and frame strobe
set region_inputs [get_ports {region*_row region*_column region*_frame_end region*_valid frame_strobe}]
set region_outputs [get_ports region*_ready]
if {$mode ne "shift"} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 5.0 $region_inputs
  set_input_delay {*}$outside -min 0.4 $region_inputs
  set_output_delay {*}$outside -max 5.4 $region_outputs
  set_output_delay {*}$outside -min 0.0 $region_outputs
}

# link port
set link_outputs [get_ports {link_data* link_valid}]
if {$mode ne "shift"} {
  set outside [at_mean_arrival clk_link]
  set_output_delay {*}$outside -max 4.5 $link_outputs
  set_output_delay {*}$outside -min 0.0 $link_outputs
}

# apb, on pclk in func and on scan_clk through u_pclk_mux in test
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
if {$mode in {func flow}} {
  set outside [at_mean_arrival pclk]
} else {
  set outside [at_mean_arrival scan_clk]
}
set_input_delay {*}$outside -max 20.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 20.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# test port
# In shift every register runs on scan_clk, so the tester also drives the
# region and link ports on it with its own 20 ns budget. The scan inputs and
# outputs, which the flow stitches, are constrained in lavalier_hcl_scan.sdc.
if {$mode in {shift capture}} {
  set outside [at_mean_arrival scan_clk]
  set test_inputs [get_ports {scan_en test_mode capture_domain}]
  set_input_delay {*}$outside -max 20.0 $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs
}
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 $region_inputs
  set_input_delay {*}$outside -min 0.0 $region_inputs
  set_output_delay {*}$outside -max 20.0 $region_outputs
  set_output_delay {*}$outside -min 0.0 $region_outputs
  set_output_delay {*}$outside -max 20.0 $link_outputs
  set_output_delay {*}$outside -min 0.0 $link_outputs
}

# mode pins in the flow
# The flow times the functional clocks with scan_en and test_mode free, so that
# the paths from Q to SCD get setup and hold repair and the nets of the mode
# pins get buffered. The mode pins, the scan inputs and the reset pins are
# bounded like asynchronous inputs. Each takes the edge of its domain's clock
# at the pin, because its bound ignores the clock latency at the far end.
if {$mode eq "flow"} {
  set_input_delay -clock clk_core 0.0 [get_ports {scan_en test_mode rst_core_n}]
  set_input_delay -clock clk_link 0.0 [get_ports rst_link_n]
  set_input_delay -clock pclk 0.0 [get_ports presetn]
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]

  # Through the root muxes' selects the mode pins would reach every clock
  # pin as data once the trees are built.
  set_false_path -from [get_ports {scan_en test_mode}] \
    -through [get_pins {u_occ_core.u_mux.u_mux/S u_occ_link.u_mux.u_mux/S u_pclk_mux.u_mux/S}]
}

# test inputs into the fast domains
# capture_domain is static during a test. It is bounded like an asynchronous
# input: 10 ns of wire and logic, after the tester's 20 ns.
if {$mode in {shift capture}} {
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports capture_domain]
  set_false_path -hold -from [get_ports capture_domain]
}

# reset pins
# Each pin is asynchronous to its clock. In func it reaches only the first
# stage of its hcl_reset_sync, in test the bypass takes it to every reset pin
# of the domain, so it is bounded by one period of the domain clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# core and link
# Gray pointers and reset notices of the output fifo cross in hcl_sync. Their
# bits must arrive within one link period of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# apb and the fast domains
# Control values and counter snapshots are held while a synchronized request
# or acknowledge qualifies them. The bound of one fast period keeps every bit
# settled before the qualifier arrives two cycles later.
if {$mode in {func flow}} {
  set apb_clock pclk
} else {
  set apb_clock scan_clk
}
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $apb_clock]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_link]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks $apb_clock]

# counter snapshots into the APB read data
# A snapshot register changes only in the first round trip of a SNAPSHOT
# handshake, and a counter read waits until SNAPSHOT_BUSY falls after the
# second, so at least two pclk periods lie between a change and the edge at
# which prdata takes it (interface, Snapshot handshake). The read chain from
# the regions and the link band to the APB column is therefore bounded by
# one pclk period, like the APB's own paths, in the modes in which the
# snapshots and prdata have different clocks. With one fast period it read
# -0.28 ns after detailed placement in run full-14, through about 30 wire
# buffers (runs/full15.rst).
if {$mode in {func flow capture}} {
  set_max_delay 50.0 -ignore_clock_latency -from [get_cells *snapshot_value*] -to [get_cells u_apb.prdata*]
}
