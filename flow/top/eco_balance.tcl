# Clock balance of the top in its ECO (sourced by flow/common/eco.tcl after the clock slew step,
# with the extracted parasitics loaded)

# Clock balance at the slow corner. The tree builder balanced its gated branches on estimated
# wires, and the routed top has its registers up to 0.7 ns apart and the lanes' registers ahead
# of them. Arrivals here are the late ones, which the SDC derates by 1.05, and are
# compared with that derate taken off. Three edits, each on the tree as the extracted wires give it:
#  - a delay buffer of the tree (delaybuf_*, gate_balance_*) whose every top sink arrives after
#    ECO_CLOCK_LATE is taken out, the one nearest the root on each such path
#  - a clock gate whose every sink arrives before ECO_CLOCK_EARLY gets a buffer at its clock pin
#  - each lane's clk pin gets a chain of ECO_LANE_TAP_BUFFERS buffers, which moves the lanes'
#    registers towards the top's
set late_bound $::env(ECO_CLOCK_LATE)
set early_bound $::env(ECO_CLOCK_EARLY)
set late_derate 1.05
set parent [dict create]
proc clock_parent {inst} {
  # The cell that drives the clock input of a clock-tree cell, or "" at a port
  global parent
  if {[dict exists $parent $inst]} {
    return [dict get $parent $inst]
  }
  set up ""
  foreach name {A CLK} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other direction] eq "output"} {
            set up [get_cells -of_objects $other]
          }
        }
      }
      break
    }
  }
  dict set parent $inst $up
  return $up
}
proc pin_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
}
set cone_min [dict create]
set cone_max [dict create]
set cell_of [dict create]
set sink_path [dict create]
set sink_count 0
foreach pin [concat [get_pins */CLK] [get_pins */A_CLK] [get_pins */B_CLK]] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq "ftrk_lane" || [string match "*gcp*" $ref]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set ancestors {}
  set inst [get_cells -of_objects $drivers]
  while {$inst ne ""} {
    set name [get_full_name $inst]
    lappend ancestors $name
    dict set cell_of $name $inst
    set inst [clock_parent $inst]
  }
  # Only the clk tree, whose trunk starts at htree_trunk_0
  if {[lindex $ancestors end] ne "htree_trunk_0"} {
    continue
  }
  set time [pin_arrival $pin]
  incr sink_count
  foreach name $ancestors {
    if {![dict exists $cone_min $name] || $time < [dict get $cone_min $name]} {
      dict set cone_min $name $time
    }
    if {![dict exists $cone_max $name] || $time > [dict get $cone_max $name]} {
      dict set cone_max $name $time
    }
  }
  dict set sink_path [get_full_name $pin] $ancestors
}
puts "eco: $sink_count clk sinks of the top traced"

# Delay buffers to take out: on each late sink's path, the one nearest the root whose cone is late
set take_out [dict create]
dict for {sink ancestors} $sink_path {
  foreach name [lreverse $ancestors] {
    if {([string match delaybuf_* $name] || [string match gate_balance_* $name]) &&
        [dict get $cone_min $name] > $late_bound} {
      dict set take_out $name 1
      break
    }
  }
}
# Clock gates whose whole group is early
set slow_gates {}
dict for {name latest} $cone_max {
  set cell [dict get $cell_of $name]
  if {[string match "*gcp*" [get_property $cell ref_name]] && $latest < $early_bound} {
    lappend slow_gates [list $name $latest]
  }
}

dict for {name unused} $take_out {
  set inst [sta::sta_to_db_inst [dict get $cell_of $name]]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set moved 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
      incr moved
    }
  }
  puts [format "eco: clock delay buffer %s taken out, its %d loads on %s (cone %.3f to %.3f ns)" \
    $name $moved [$in getName] [dict get $cone_min $name] [dict get $cone_max $name]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# A chain of buffers in front of a clock input pin, beside the pin's cell or at a given place
set balance_count 0
proc buffer_chain {iterm count master_name x y} {
  global balance_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "eco_balance_$balance_count"]
    set out [odb::dbNet_create $block "eco_balance_${balance_count}_clock"]
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $iterm disconnect
    $iterm connect $out
    set iterm [$buffer findITerm A]
    incr balance_count
  }
}
foreach entry $slow_gates {
  lassign $entry name latest
  set inst [sta::sta_to_db_inst [dict get $cell_of $name]]
  buffer_chain [$inst findITerm CLK] 1 $::env(ECO_BALANCE_BUFFER) {*}[$inst getLocation]
  puts [format "eco: clock gate %s (sinks up to %.3f ns) gets a buffer" $name $latest]
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set lane_box [$inst getBBox]
  # Just outside the lane's edge that holds the pin
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {5 * [$block getDbUnitsPerMicron]}]
  if {abs($px - [$lane_box xMax]) < abs($px - [$lane_box xMin])} {
    set x [expr {[$lane_box xMax] + $gap}]
  } else {
    set x [expr {[$lane_box xMin] - $gap - [[[ord::get_db] findMaster $::env(ECO_BALANCE_BUFFER)] getWidth]}]
  }
  buffer_chain $iterm $::env(ECO_LANE_TAP_BUFFERS) $::env(ECO_BALANCE_BUFFER) $x $py
  puts "eco: $lane clk gets $::env(ECO_LANE_TAP_BUFFERS) buffers at ([expr {$x / 1000.0}], [expr {$py / 1000.0}]) um"
}
puts "eco: [dict size $take_out] clock delay buffers taken out, [llength $slow_gates] clock gates delayed"

