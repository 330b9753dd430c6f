# Lane pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu)}]

# Pins of one interface, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place the clock pin at the middle of the east edge, where the H-tree tap lands
set middle [expr {round(($north + $south) / 2.0 / 0.42) * 0.42}]
puts "pins: clk at east $middle"
place_pin -pin_name clk -layer Metal3 -location [list $east $middle] -force_to_die_boundary

# Place signal pins on the east edge from near the northeast corner down, one interface after another
set interfaces {
  ring {cfg_clk cfg_rst_n ring_din* ring_dout* ring_shift ring_update ring_capture scan_in\[4\] scan_out\[4\]}
  result_out {rout_valid rout_ready rout_data*}
  result_in {rin_valid rin_ready rin_data*}
  command {feat_valid feat_ready feat_data*}
  window {win_we win_addr* win_data*}
  test {rst_n test_mode scan_en scan_in* scan_out*}
}
set pitch 1.26
set y [expr {$north - $::env(LANE_PIN_CORNER_OFFSET)}]
set placed {clk}
foreach {interface patterns} $interfaces {
  set names [ports_matching $patterns]
  set first $y
  foreach name $names {
    if {$name in $placed} {
      continue
    }
    place_pin -pin_name $name -layer Metal3 -location [list $east $y] -force_to_die_boundary
    lappend placed $name
    set y [expr {$y - $pitch}]
  }
  puts [format "pins: %-10s east %.2f to %.2f" $interface $first [expr {$y + $pitch}]]
}

# Stop on a pin that no interface above names
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] belongs to no interface"
  }
}
if {$y < $middle + 10.0} {
  error "pins: signal pins reach the clock pin"
}
