# Last electrical and timing fixes on the routed top after its ECO round (flow variant fix).
# Reads 5_fix_in.odb, a copy of the eco variant's 6_final.odb, and writes 6_1_fill.odb of the
# fix variant, whose final report and GDS the flow's own steps make.
#
# The ECO round repairs on extracted wires and then on the placement's estimates before it
# routes every signal net again, so a few pins can end over a limit, and a few paths under their
# required time, on the new wires. On top-eco-8 sign-off found a repair buffer (sg13g2_buf_1)
# driving 317.5 fF against 300 fF and a flop's clock pin at 207 ps of slew against 150 ps at the
# typical corner (top-signoff-12). On top-eco-9, this stage's input read -0.040 ns of setup on
# its own extraction, through an sg13g2_nand3_1 that drives 100 fF of routed wire, and sign-off
# read -0.079 ns on the same path and -0.007 ns of hold into a lockup latch after this stage's
# route (top-signoff-14). This stage
#
# 1. extracts the routed wires as the ECO round does, at the slow and the fast corner,
# 2. repairs setup by sizing with FIX_SETUP_MARGIN, buffers each driver on a path still under
#    that margin whose slew is over FIX_SETUP_BUFFER_SLEW, repairs hold with FIX_HOLD_MARGIN,
#    and puts a delay cell in front of each endpoint that the hold repair left under that
#    margin, all on the extracted wires,
# 3. sizes up each buffer that drives more than FIX_CAP_SHARE of its capacitance limit,
# 4. puts a buffer halfway along the wire to each clock pin whose slew is over
#    ECO_CLOCK_SLEW and whose driver is more than FIX_CLOCK_REACH um away,
# 5. legalizes the new and resized cells alone, gives the nets on them new guides, and routes
#    every signal net again,
# 6. extracts the new wires and reports setup and hold at both corners, with the worst path of
#    each, so that the run's log shows what its route left before sign-off reads it.

utl::set_metrics_stage "fix__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix_in.odb 5_fix_in.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1. The routed wires with the kit's OpenRCX rules and cut resistances (the platform's LEF gives
# a tenth of them), and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off does. The stage runs this twice: on its input and on its own route.
#
# adjust_rc scales the present values by the ratio of its factor to the factor that it last
# applied, and a new extraction does not reset that factor. A trial on top-fix-4's wires
# (sums of every net's capacitance in the written SPEF) read 1.12 and then 0.88 of the
# extraction for factors of 1.12 and 0.88, but 1.43 for a factor of 1.12 after a second
# extraction in the same session, which had made this stage's first report on its own route
# read -1.087 ns. So each corner takes its factor as it stands, and the factor is set back to 1
# ahead of the second extraction. flow/common/eco.tcl divides each factor by the one before, which
# gives its fast corner 0.786 of the extraction; it is left as it is, since an edit there would
# rebuild the lane's ECO.
proc fix_extract {stem} {
  set tech [ord::get_db_tech]
  set lef_cuts [dict create]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    dict set lef_cuts $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  # Set the factor back to 1 after an earlier extraction (adjust_rc stops with RCX-0004 before
  # the first)
  if {[info exists ::fix_extracted]} {
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  }
  set ::fix_extracted 1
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

proc fix_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "fix: %-18s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

fix_extract 5_fix_in
fix_report "input, extracted"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set ::changed_nets [dict create]
proc mark_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::changed_nets [$net getName] $net
    }
  }
}

# 2. Setup and hold on the extracted wires. Sizing first, then a buffer behind each driver on a
# path still under the margin whose slew is over FIX_SETUP_BUFFER_SLEW, since no size of a
# one-drive gate takes a long routed wire (the nand3_1 above reads 1.36 ns of slew); a cell of
# the buffer family goes up one size instead. Nets that these make carry no extracted
# parasitics until they are routed, so the slack printed after them reads only their pin loads.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set setup_margin $::env(FIX_SETUP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -sequence "sizeup,swap"
fix_report "sized, extracted"
set slew_bound $::env(FIX_SETUP_BUFFER_SLEW)
set heavy [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack] {
  # The path's pins run from the endpoint back to the startpoint and then into the launching
  # clock's tree, which is left alone
  set start [get_full_name [get_property $path_end startpoint]]
  foreach pin [[$path_end path] pins] {
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $slew_bound} {
        dict set heavy $pin_name [list $pin $slew]
      }
    }
    if {$pin_name eq $start} {
      break
    }
  }
}
puts "fix: [dict size $heavy] drivers over $slew_bound ns of slew on setup paths under $setup_margin ns"
dict for {name entry} $heavy {
  lassign $entry pin slew
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set index [lsearch $buffer_sizes $master]
  if {$index >= 0 && $index < [llength $buffer_sizes] - 1} {
    set bigger [lindex $buffer_sizes [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    puts [format "fix: setup driver %s (%s, slew %.3f ns) resized to %s" $name $master $slew $bigger]
  } else {
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(FIX_SETUP_BUFFER_CELL) -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fix_setup_buf -net_name fix_setup_net]
    puts [format "fix: setup driver %s (%s, slew %.3f ns) gets %s %s" $name $master $slew \
      $::env(FIX_SETUP_BUFFER_CELL) [get_full_name $buffer]]
  }
}
fix_report "buffered, extracted"
set hold_margin $::env(FIX_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin
fix_report "hold, extracted"

# repair_timing can leave endpoints under the hold margin (RSZ-0064): on this stage's first run
# it took lane 2's lockup latch from 0.000 to 0.006 ns alone and stopped. Each such endpoint
# whose setup slack is over FIX_HOLD_SETUP_GUARD gets a FIX_HOLD_CELL in front of it, which
# then drives that pin alone; an output port or a pin short of the guard is printed and left.
set hold_added 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set hold [get_property $path_end slack]
  set setup [get_property $pin slack_max]
  if {[get_property $pin is_port] || $setup eq "" || $setup <= $::env(FIX_HOLD_SETUP_GUARD)} {
    puts [format "fix: hold endpoint %s at %.3f ns, setup slack %s ns, left as it is" $name $hold $setup]
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set cell [insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name fix_hold_buf -net_name fix_hold_net]
  puts [format "fix: hold endpoint %s at %.3f ns (setup %.3f ns) gets %s %s" $name $hold $setup \
    $::env(FIX_HOLD_CELL) [get_full_name $cell]]
  incr hold_added
}
puts "fix: $hold_added delay cells in front of hold endpoints"
fix_report "delayed, extracted"

# 3. Buffers near their capacitance limit: the next size up, which has twice the limit. The
# limits are the slow Liberty's, read from the platform's view.
set channel [open [lindex $::env(LIB_FILES) 0]]
set liberty [read $channel]
close $channel
set cap_limit [dict create]
foreach master $buffer_sizes {
  set at [string first "cell ($master)" $liberty]
  if {$at < 0 || ![regexp -start $at {max_capacitance : ([0-9.]+)} $liberty -> limit]} {
    error "fix: no capacitance limit for $master in [lindex $::env(LIB_FILES) 0]"
  }
  dict set cap_limit $master [expr {$limit * 1e-12}]
}
set share $::env(FIX_CAP_SHARE)
set scene [sta::cmd_scene]
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set index [lsearch $buffer_sizes $master]
  if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set load [[get_nets -of_objects [get_pins [$inst getName]/X]] capacitance $scene max]
  set limit [dict get $cap_limit $master]
  if {$load > $share * $limit} {
    set bigger [lindex $buffer_sizes [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    mark_nets $inst
    incr sized
    puts [format "fix: %s (%s) drives %.1f fF of its %.0f fF limit, now %s" [$inst getName] $master \
      [expr {$load * 1e15}] [expr {$limit * 1e15}] $bigger]
  }
}
puts "fix: $sized buffers sized up"

# 4. Clock pins over the slew bound far from their driver: a buffer halfway along the wire,
# which then drives that pin alone
set slew_bound $::env(ECO_CLOCK_SLEW)
set reach [expr {round($::env(FIX_CLOCK_REACH) * $dbu)}]
set clock_buffer [[ord::get_db] findMaster $::env(FIX_CLOCK_BUFFER)]
set inserted 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bound} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "fix: clock pin [get_full_name $pin] has no driver"
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$sink getInst] getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance <= $reach} {
    puts [format "fix: clock pin %s at %.3f ns of slew lies %.0f um from its driver, left as it is" \
      [get_full_name $pin] $slew [expr {$distance / double($dbu)}]]
    continue
  }
  set name "[[$sink getInst] getName]_fix_clock"
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $sink disconnect
  $sink connect $branch
  mark_nets $buffer
  incr inserted
  puts [format "fix: clock pin %s at %.3f ns of slew, %.0f um from %s, gets %s halfway" \
    [get_full_name $pin] $slew [expr {$distance / double($dbu)}] [[$driver getInst] getName] $name]
}
puts "fix: $inserted clock buffers inserted"

# 5. Legalize the new and resized cells with every other cell held in place; the incremental
# global router gives the nets on them new guides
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
foreach inst $touched {
  mark_nets $inst
}
puts "fix: [llength $touched] cells new or resized, [dict size $::changed_nets] nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/fix_congestion.rpt

# As in the ECO round, the detailed router cannot take up the routed top where it stands: with
# the changed nets' wires alone removed it stopped on 34 untouched nets at ports and macro
# pins (DRT-1010, fix-1). So every signal wire is removed, and the whole top is routed again
# along the round's guides, with the changed nets' new guides.
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "fix: $wires signal wires removed, to be routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -output_maze $::env(RESULTS_DIR)/fix_maze.log \
  -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -output_maze $::env(RESULTS_DIR)/fix_maze.log \
    -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/fix_antennas.log
if {![design_is_routed]} {
  error "fix: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_fix_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# 6. The new wires, extracted as in step 1, and the slack that they leave at both corners. This
# is a report for the run's record: sign-off extracts and judges the layout on its own.
fix_extract 6_fix_route
fix_report "routed, extracted"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3
}
puts "fix: done"
