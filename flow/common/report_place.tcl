# Placement timing at the slow corner

set level $::env(LEVEL)
set odb $::env(STAGE_ODB)
set sdc [dict get {lane flow/lane/ftrk_lane.sdc top flow/top/ftrk.sdc} $level]
puts "report_place: ftrk $level from $odb"

# Read the slow corner's views of every cell and macro in the design
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  if {$macro eq "ftrk_lane"} {
    read_liberty $::env(LANE_VIEWS)/ftrk_lane_slow.lib
  } else {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# Time the sign-off mode with placement parasitics
set mode $::env(SIGNOFF_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $sdc
estimate_parasitics -placement
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
puts "report_place: $level $mode setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts "report_place: $level $mode hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"

# Count scan flops and clock gates
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    incr clock_gates
  }
}
puts "report_place: $level $scan_flops scan flops, $clock_gates clock gates"

# Check that every endpoint is constrained
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
