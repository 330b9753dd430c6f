# Clock gate outputs in the top's second ECO round

# A clock gate whose output wire is long gets an ECO_GATE_BUFFER beside it, which then drives
# that wire. The post-tree legalization put u_harris.g_stage_gate[10] 780 um from its tree,
# since its registers' centre lay inside lane 0, and the gate's sg13g2_slgcp_1 drove the wire
# with 1.38 ns of slew. Its registers were clocked 1.0 ns after their region's mean, which
# set the flat skew at 1.206 ns (clock-report-7) and sign-off's port skew at 0.570 ns, and
# held four paths from stage 9 past their hold time (top-signoff-10). A gate is chosen by the
# slew at its output's load at the slow corner, over ECO_GATE_SLEW. The repairs that follow
# in flow/common/eco.tcl see the earlier arrival of its registers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_slew_bound $::env(ECO_GATE_SLEW)
set gate_buffers 0
foreach output [get_pins -hierarchical */GCLK] {
  set net [get_nets -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= $gate_slew_bound} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]

  # Put the buffer beside the gate, so that the gate drives only its input
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(ECO_GATE_BUFFER) -net $net \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_gate_buf -net_name eco_gate_net]
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  puts [format "eco_gates: %s drives its load with %.3f ns of slew, now through %s" [$inst getName] $slew [get_full_name $buffer]]
  incr gate_buffers
}
puts "eco_gates: $gate_buffers clock gates buffered"
