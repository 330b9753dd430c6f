# Last electrical and timing fixes on the routed top after its ECO round (flow variant fix).
# Reads 5_fix_in.odb, a copy of the eco variant's 6_final.odb, and writes 6_1_fill.odb of the
# fix variant.
#
# The ECO round repairs on extracted wires and then on the placement's estimates before its
# route, so a few pins can end over a limit, and a few paths under their required time, on the
# new wires. On top-eco-8 sign-off found a repair buffer (sg13g2_buf_1) driving 317.5 fF against
# 300 fF and a flop's clock pin at 207 ps of slew against 150 ps at the typical corner
# (top-signoff-12). On top-eco-9, this stage's input read -0.040 ns of setup on its own
# extraction, through an sg13g2_nand3_1 that drives 100 fF of routed wire, and sign-off read
# -0.079 ns on the same path and -0.007 ns of hold into a lockup latch after this stage's route
# (top-signoff-14). This stage
#
# 1. reads the routed wires' parasitics at the slow and the fast corner, extracted as sign-off
#    does but in a session of its own (flow/common/eco_steps.tcl),
# 2. repairs setup by sizing with FIX_SETUP_MARGIN, buffers each driver on a path still under
#    that margin whose slew is over FIX_SETUP_BUFFER_SLEW, repairs hold with FIX_HOLD_MARGIN,
#    and puts a delay cell in front of each endpoint that the hold repair left under that
#    margin, all on the extracted wires,
# 3. sizes up, or puts a FIX_ELECTRICAL_BUFFER beside, each driver of a pin over its slew or
#    capacitance limit on those wires,
# 4. sizes up each buffer that drives more than FIX_CAP_SHARE of its capacitance limit,
# 5. puts a buffer halfway along the wire to each clock pin whose slew is over ECO_CLOCK_SLEW
#    and whose driver is more than FIX_CLOCK_REACH um away,
# 6. legalizes the new and resized cells alone and routes only the nets that changed, keeping
#    every other wire. Routing every signal net again, as this stage did before, took 77 minutes
#    and lengthened one SRAM output's net from 56.98 fF to 78.14 fF against the SRAM view's
#    64 fF (top-fix-5, top-signoff-15); routing the changed nets alone needs the parasitics from
#    a session of their own, since after an extraction in this session the detailed router
#    stops on the wires that it reads back (DRT-1010, a non-orthogonal wire, at ports and macro
#    pins),
# 7. extracts the new wires in a session of its own and reports setup, hold and the electrical
#    limits at both corners, with the worst path of each, so that the run's log shows what the
#    route left before sign-off reads it.

utl::set_metrics_stage "fix__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix_in.odb 5_fix_in.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
source flow/common/eco_steps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fix_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "fix: %-18s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Drivers of the pins over their slew or capacitance limit, from the checker's report: an output
# pin drives its own net, and a load pin over its slew limit names its net's driver
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "fix: $name is over its limit and is no cell pin, left as it is"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} {
        puts "fix: the net of $name has [llength $pin] driver pins, left as it is"
        continue
      }
    }
    dict set drivers [get_full_name $pin] $pin
  }
  return $drivers
}

# 1. The input's parasitics, from a session of its own
eco_read_parasitics $::env(RESULTS_DIR)/5_fix_in.odb $::env(RESULTS_DIR)/5_fix_in
fix_report "input, extracted"

eco_snapshot
remove_fillers
global_route -start_incremental

# 2. Setup and hold on the extracted wires. Sizing first, then a buffer behind each driver on a
# path still under the margin whose slew is over FIX_SETUP_BUFFER_SLEW, since no size of a
# one-drive gate takes a long routed wire (the nand3_1 above reads 1.36 ns of slew); a cell of
# the buffer family goes up one size instead. Nets that these make carry no extracted
# parasitics until they are routed, so the slack printed after them reads only their pin loads.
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
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lassign [eco_relieve_driver $pin $::env(FIX_SETUP_BUFFER_CELL) fix_setup] how what
  if {$how eq "sized"} {
    puts [format "fix: setup driver %s (%s, slew %.3f ns) resized to %s" $name $master $slew $what]
  } else {
    puts [format "fix: setup driver %s (%s, slew %.3f ns) gets %s %s" $name $master $slew \
      $::env(FIX_SETUP_BUFFER_CELL) $what]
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

# 3. The electrical limits on the extracted wires. Each driver of a pin over its slew or
# capacitance limit takes the next size where it is a buffer, and otherwise gets a
# FIX_ELECTRICAL_BUFFER beside it, which takes the whole net. repair_design is not used: on the
# ECO round's output with only the changed nets routed, it stopped on a net whose global route
# reached 2 of its 5 pins (RSZ-0074, Closure-9 run record).
set added 0
dict for {name pin} [electrical_drivers] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set bigger [eco_size_up $inst]
  if {$bigger ne ""} {
    puts "fix: $name ($master) drives a pin over its limit, now $bigger"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $::env(FIX_ELECTRICAL_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list $x $y] -buffer_name fix_electrical_buf -net_name fix_electrical_net]
  puts "fix: $name ($master) drives a pin over its limit, gets $::env(FIX_ELECTRICAL_BUFFER) [get_full_name $buffer]"
  incr added
}
puts "fix: $added buffers beside drivers of pins over their limits"
fix_report "repaired, extracted"

# 4. Buffers near their capacitance limit: the next size up, which has twice the limit. The
# limits are the slow Liberty's, read from the platform's view.
set channel [open [lindex $::env(LIB_FILES) 0]]
set liberty [read $channel]
close $channel
set cap_limit [dict create]
foreach master $::eco_buffer_sizes {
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
  set index [lsearch $::eco_buffer_sizes $master]
  if {$index < 0 || $index == [llength $::eco_buffer_sizes] - 1} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set load [[get_nets -of_objects [get_pins [$inst getName]/X]] capacitance $scene max]
  set limit [dict get $cap_limit $master]
  if {$load > $share * $limit} {
    set bigger [eco_size_up $inst]
    incr sized
    puts [format "fix: %s (%s) drives %.1f fF of its %.0f fF limit, now %s" [$inst getName] $master \
      [expr {$load * 1e15}] [expr {$limit * 1e15}] $bigger]
  }
}
puts "fix: $sized buffers sized up"

# 5. Clock pins over the slew bound far from their driver: a buffer halfway along the wire,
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
  incr inserted
  puts [format "fix: clock pin %s at %.3f ns of slew, %.0f um from %s, gets %s halfway" \
    [get_full_name $pin] $slew [expr {$distance / double($dbu)}] [[$driver getInst] getName] $name]
}
puts "fix: $inserted clock buffers inserted"

# 6. Legalize the new and resized cells with every other cell held in place, and route the
# nets on them, and those whose pins changed, again; every other wire stays
set touched [eco_legalize]
set changed [eco_changed_nets $touched]
puts "fix: [llength $touched] cells new or resized, [dict size $changed] nets to route again"
if {[catch {eco_route fix $changed changed} message]} {
  design_is_routed -verbose
  error $message
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_fix_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# 7. The new wires, extracted in a session of their own, and what they leave at both corners.
# This is a report for the run's record: sign-off extracts and judges the layout on its own.
eco_read_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_fix_route
fix_report "routed, extracted"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3
}
puts "fix: done"
