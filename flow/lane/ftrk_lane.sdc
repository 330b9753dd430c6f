# ftrk_lane constraints

# Mode: func, shift, view for the lane's timing views, or flow when no sign-off mode is given
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
puts "ftrk_lane.sdc: mode $mode"

# Clocks
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.5}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Case analysis by mode
if {$mode eq "func"} {
  # Hold test mode and scan enable off, so that scan muxes and reset bypasses are not timed
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold test mode and scan enable on, so that only the chains and the bypassed resets are timed
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Leave the clock ports undriven in a timing view, since write_timing_model would add the driver to every arc
if {$mode ne "view"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk cfg_clk}]
}

# Port budgets count from the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# Core interfaces: level command, window write bus, result chain, test
set core_inputs [get_ports {feat_valid feat_data[*] win_we win_addr[*] win_data[*] rin_valid rin_data[*] rout_ready test_mode scan_en}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {feat_ready rin_ready rout_valid rout_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
# Inputs leave 4.5 ns inside the lane, where hold delay of up to 0.7 ns at the fast corner
# shares the path with the first logic level. The top delivers them 4 ns after the clock.
set_input_delay {*}$core -max 4.0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# The lane's own rin_ready leaves 0.5 ns earlier, since it returns on the result chain's
# wire between two lanes and must reach the next lane's rout_ready within its 4 ns
set_output_delay {*}$core -max 5.5 [get_ports rin_ready]

# Allow inputs 0.5 ns before the mean arrival: 0.15 ns of tap spread, 0.05 ns of uncertainty
# and 5% OCV on up to 6 ns of unshared clock path across the larger cross
set_input_delay {*}$core -min -0.5 $core_inputs

# The core scan inputs come straight from the top's scan_in ports, whose budget starts at the
# mean arrival, through at least the port's input buffer. The first routed top delivered them
# 0.10 ns after the lanes' mean arrival at the fast corner (flat-timing-4), so their earliest
# arrival is the mean itself, and any hold delay that a faster top needs goes in at the top,
# which sees the whole path.
set_input_delay {*}$core -min 0.0 $core_scan_inputs

# Ring interface and the ring scan chain
set ring_inputs [get_ports {ring_din[*] ring_shift ring_update ring_capture scan_in[4]}]
set ring_outputs [get_ports {ring_dout[*] scan_out[4]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Allow ring inputs 1 ns before the mean arrival, because cfg_clk gets an ordinary tree across the die, not the balanced H-tree
set_input_delay {*}$ring -min -1.0 $ring_inputs

# Released ring reset, driven by the top's synchronizer. It also clears the ring's core-side link synchronizer, so its 5 ns budget keeps that crossing inside the bound below.
# The first routed top delivered it between 1.10 ns after the lane's mean ring arrival at the
# fast corner and 3.3 ns after it at the slow one (flat-timing-4). The earliest arrival is
# taken as 0.5 ns, which leaves 0.6 ns for a rebuilt top, since at -1.0 ns the lane put eight
# hold delay cells on a path whose top half already held it.
set_input_delay {*}$ring -max 5.0 [get_ports cfg_rst_n]
set_input_delay {*}$ring -min 0.5 [get_ports cfg_rst_n]

# In the flow's own runs scan_en is left free, so that hold repair sees the shift paths. Its own
# paths are never timed in sign-off, where it is held at 0 in func and at 1 in shift, so their
# setup is cut here to keep repair off them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# rst_n is asserted asynchronously and released through the lane's own synchronizer, so its delay is bounded and not hold-checked
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring transfers cross through synchronized toggles with held words. A bound of one core period keeps every held bit settled before its toggle is seen, and hold does not apply between unrelated clocks
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
