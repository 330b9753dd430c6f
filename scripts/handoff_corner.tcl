# Hand-off timing view and clock arrivals at one corner

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_DIR)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
puts "handoff: $design at the $corner corner in mode $mode"

# Read one corner only, since with several loaded every view would get the slow clock-to-output
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram $::env(SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(STAGE_ODB)

# Leave the clock ports undriven in the timing view, since write_timing_model would count the
# driving cell into every arc. The lane's SDC does so in its view mode, and the top's SDC,
# which has no such mode, is read with its driving cells kept off the clock ports.
set ::clock_tree_built 1
if {$mode eq "view"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in {clk cfg_clk}} {
        puts "handoff: [get_full_name $port] left undriven"
      } else {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(SDC_FILE)
if {$mode eq "view"} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Write the timing view
if {$mode eq "view"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "handoff: wrote $out/${design}_$corner.lib"
  exit
}

# Write the mean register arrival of each clock, which the SDC's port budgets count from
set file $::env(ARRIVAL_FILE)
file mkdir [file dirname $file]
set channel [open $file.new w]
foreach clock {clk cfg_clk} {
  set arrival [format %.3f [mean_clock_arrival $clock]]
  puts $channel "$clock $arrival"
  puts "handoff: $design $clock arrives at $arrival ns on average at the $corner corner"
}
close $channel
file rename -force $file.new $file
