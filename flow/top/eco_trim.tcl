# Electrical repair of the routed top after its last stage, with only the changed nets routed
# again (flow variant trim). Reads 5_trim_in.odb, a copy of the fix variant's 6_final.odb, and
# writes 6_1_fill.odb of the trim variant, whose final report and GDS the flow's own steps make.
#
# The last stage routes every signal net again, and on top-fix-5 that route lengthened one SRAM
# output's net from 56.98 fF to 78.14 fF against the SRAM view's 64 fF (top-signoff-15). This
# stage
#
# 1. reads the routed wires' parasitics at the slow and the fast corner, extracted as the last
#    stage does but in a session of its own (flow/top/extract.tcl),
# 2. runs repair_design with TRIM_CAP_MARGIN and TRIM_SLEW_MARGIN percent on those wires, and
#    puts a TRIM_BUFFER_CELL beside each driver that still reads over its capacitance limit,
# 3. legalizes the new cells alone,
# 4. routes only the nets that changed and keeps every other wire. Such a route stops on wires
#    read back at ports and macro pins (DRT-1010, a non-orthogonal wire) once OpenRCX has
#    extracted them in the same session: so it stopped in the first run of this stage and in
#    top-fix-1, while a trial on top-fix-5 without extraction routed one SRAM output's two nets
#    in 19 minutes on 4 threads with no violation,
# 5. repairs antennas, fills and connects the supplies,
# 6. extracts the new wires and reports the slack and the electrical limits at both corners.

utl::set_metrics_stage "trim__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trim_in.odb 5_trim_in.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 6. The routed wires' parasitics after the database is written: the kit's OpenRCX rules and cut
# resistances, and each corner's capacitance factor as it stands (see flow/top/extract.tcl).
proc trim_extract {stem} {
  set tech [ord::get_db_tech]
  set lef_cuts [dict create]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    dict set lef_cuts $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  dict for {layer ohms} $lef_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    set factor [expr {$corner eq "slow" ? 1.12 : 0.88}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc trim_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "trim: %-18s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Pins over their capacitance limit, from the checker's report
proc cap_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# The input's parasitics, from a session of its own
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_trim_in.odb
set ::env(EXTRACT_STEM) $::env(RESULTS_DIR)/5_trim_in
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit flow/top/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_trim_in_$corner.spef
}
trim_report "input, extracted"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
}
remove_fillers
global_route -start_incremental

# 2. The electrical limits on the extracted wires; nets that the repair makes carry no
# parasitics until they are routed
repair_design -slew_margin $::env(TRIM_SLEW_MARGIN) -cap_margin $::env(TRIM_CAP_MARGIN)
set added 0
foreach name [cap_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    error "trim: capacitance violator $name is not an output pin"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $::env(TRIM_BUFFER_CELL) -net [get_nets -of_objects $pin] \
    -location [list $x $y] -buffer_name trim_buf -net_name trim_net]
  puts "trim: $name over its capacitance limit gets $::env(TRIM_BUFFER_CELL) [get_full_name $buffer]"
  incr added
}
puts "trim: $added buffers beside drivers over their capacitance limit"
trim_report "repaired"

# 3. Legalize the new cells with every other cell held in place
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# 4. Nets on a new, resized or moved cell, or whose pins changed, are routed again; every other
# wire stays
set changed [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now} {
    dict set changed $name $net
  }
}
puts "trim: [llength $touched] cells new, resized or moved, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trim_congestion.rpt
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/trim_route_drc.rpt -output_maze $::env(RESULTS_DIR)/trim_maze.log \
  -droute_end_iter 64 -verbose 1

# 5. Antennas, fill and supplies
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/trim_route_drc.rpt -output_maze $::env(RESULTS_DIR)/trim_maze.log \
    -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
if {![design_is_routed]} {
  error "trim: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_trim_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# 6. The new wires and what they leave, for the run's record; sign-off judges the layout on its own
trim_extract 6_trim_route
trim_report "routed, extracted"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3
}
puts "trim: done"
