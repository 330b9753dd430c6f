# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set corridor $::env(TOP_CORRIDOR)
set arm_width $::env(TOP_ARM_WIDTH)
set arm_height $::env(TOP_ARM_HEIGHT)
set lane_width [expr {([$die xMax] / double($dbu) - $arm_width) / 2.0}]
set lane_height [expr {([$die yMax] / double($dbu) - $corridor - $arm_height) / 2.0}]
set arm_bottom [expr {$corridor + $lane_height}]
set arm_top [expr {$arm_bottom + $arm_height}]

# Pins placed so far, shared with the procs below, since ORFS sources this file inside a proc
set ::placed {}

# Pins of one interface, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $::placed} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place pins in a row from a start point along an edge, on Metal3 for the west and east edges and Metal2 for the north edge
proc place_row {label names edge start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [expr {$edge eq "north" ? "Metal2" : "Metal3"}]
  set position $start
  foreach name $names {
    set location [switch $edge {
      west {list [expr {[$die xMin] / double($dbu)}] $position}
      east {list [expr {[$die xMax] / double($dbu)}] $position}
      north {list $position [expr {[$die yMax] / double($dbu)}]}
    }]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed $name
    set position [expr {$position + $step}]
  }
  puts [format "pins: %-8s %d pins on the %s edge from %.2f to %.2f" $label [llength $names] $edge $start [expr {$position - $step}]]
}

# Place the clock at the southwest corner, in the south corridor that carries the trunk
place_pin -pin_name clk -layer Metal3 -location [list $west [expr {round($corridor / 2.0 / 0.42) * 0.42}]] -force_to_die_boundary
lappend ::placed clk
puts "pins: clk at the southwest corner"

# Place ring and configuration pins just below the pixel line SRAM, which fills the north row's west end, and pixel, reset and test pins up from the south row
set pixel_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_512x16_c2_bm_bist] getHeight] / double($dbu)}]
set ring [ports_matching {cfg_clk cfg_rst_n ring_din* ring_dout* ring_shift ring_update ring_capture}]
place_row ring $ring west [expr {$arm_top - $pixel_height - 2.0 * $::env(TOP_SRAM_HALO) - 10.08}] -0.84
set pixel [ports_matching {pix_* rst_n}]
place_row pixel $pixel west [expr {$arm_bottom + 10.08}] 0.84
set test [ports_matching {test_mode scan_en scan_in* scan_out*}]
place_row test $test west [expr {$arm_bottom + 10.08 + 0.84 * [llength $pixel] + 2.52}] 0.84

# Place the frame store port at the north end of the north arm
set axi [ports_matching {m_axi_*}]
place_row axi $axi north [expr {$lane_width + ($arm_width - 0.96 * [llength $axi]) / 2.0}] 0.96

# Place the result stream at the east end of the east arm
set result [ports_matching {res_*}]
place_row result $result east [expr {$arm_bottom + ($arm_height - 0.84 * [llength $result]) / 2.0}] 0.84

# Stop on a pin that no interface above names
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::placed} {
    error "pins: [$bterm getName] belongs to no interface"
  }
}
