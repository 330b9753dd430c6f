# ftrk constraints

# Mode: func, shift, or flow when no sign-off mode is given
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
puts "ftrk.sdc: mode $mode"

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

  # The lanes' timing views are written without case analysis, so they keep the arcs of their
  # scan inputs. Inside a lane these reach only the scan data inputs of the chains, which
  # scan_en at 0 leaves unread, and the lane's own func run times none of them. Cut them at the
  # lanes' pins here. Where the lanes are linked flat, those pins are hierarchical and the
  # paths end at the scan data input of each chain's first flop. A cut through the pins then
  # left those 20 inputs unconstrained endpoints (flat-timing-6), so there they stay timed, as
  # the register-to-register paths that they are, on the same clocks as in shift. The lanes'
  # scan outputs stay timed to the top's scan_out ports, as they are in the flat netlist.
  if {![get_property [get_cells u_lane0] is_hierarchical]} {
    set_false_path -to [get_pins {u_lane*/scan_in[*]}]
  }
} elseif {$mode eq "shift"} {
  # Hold test mode and scan enable on, so that only the chains and the bypassed resets are timed
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold test mode off for the flow's own runs as well. The bypassed resets and test muxes run only at the 40 ns shift period, and timed at 8.5 ns they fail by 3.5 ns and steer placement and repair away from the core's paths.
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# Pixel input
set_input_delay {*}$core -max 3.8 [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_output_delay {*}$core -max 3.8 [get_ports pix_tready]
set_output_delay {*}$core -min 0.0 [get_ports pix_tready]

# Frame store read port
set_input_delay {*}$core -max 4.3 [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set_output_delay {*}$core -max 4.3 [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]

# Result stream
set_input_delay {*}$core -max 3.4 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set_output_delay {*}$core -max 3.4 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {res_tdata[*] res_tvalid res_tlast}]

# Test: scan enable, test mode and the core chains on clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 4.0 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 4.0 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs

# Configuration ring and its scan chain
set_input_delay {*}$ring -max 20.0 [get_ports {ring_din[*] ring_shift ring_update ring_capture scan_in[20]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din[*] ring_shift ring_update ring_capture scan_in[20]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_dout[*] scan_out[20]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_dout[*] scan_out[20]}]

# In the flow's own runs scan_en is left free, so that hold repair sees the shift paths. Its own
# paths are never timed in sign-off, where it is held at 0 in func and at 1 in shift, so their
# setup is cut here to keep repair off them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Resets are asserted asynchronously and never hold-checked. In func and in the flow's runs
# each is released through the top's synchronizers or the lanes' own, and its bound of one
# core period brings every synchronizer into reset within the same cycle. In shift the
# synchronizers are bypassed and each port drives its flops directly. The tester then changes
# a reset only with the clocks held and waits half a shift period (20 ns, as for the ring's
# test inputs) before the next edge, which is the bound there.
set reset_bound [expr {$mode eq "shift" ? 20.0 : 8.5}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Ring transfers cross through synchronized toggles with held words. A bound of one core period keeps every held bit settled before its toggle is seen, and hold does not apply between unrelated clocks
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
