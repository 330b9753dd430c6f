# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set odb $::env(STAGE_ODB)
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set failures 0
puts "check_floorplan: ftrk $level from $odb, $stage targets"
if {$stage ni {place final}} {
  puts "check_floorplan: FAIL CHECK_STAGE $stage, place or final expected"
  exit 1
}
if {![file readable $odb]} {
  puts "check_floorplan: FAIL $odb does not exist"
  exit 1
}

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Value of a setting in the level's flow configuration
proc setting {name} {
  set config [open flow/$::level/config.mk]
  set text [read $config]
  close $config
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "check_floorplan: flow/$::level/config.mk does not set $name"
  }
  return [string trim $value]
}

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of each level, leaving 2 to 8 points of the 52% for the clock tree, hold delay cells and repair after placement.
# The final lane must land within one point of 52%, since a fuller lane would no longer match the outline stated at RTL freeze.
# The target can be moved from the environment to show the check failing.
set utilization_range {44.0 50.0}
set final_utilization 52.0
set final_tolerance 1.0
if {[info exists ::env(LANE_UTILIZATION_PCT)]} {
  set final_utilization $::env(LANE_UTILIZATION_PCT)
  if {![string is double -strict $final_utilization] || $final_utilization <= 0.0 || $final_utilization >= 100.0} {
    puts "check_floorplan: FAIL LANE_UTILIZATION_PCT $final_utilization is not a percentage"
    exit 1
  }
}
if {$level eq "lane"} {
  set halo [setting LANE_SRAM_HALO]
  set planned_chains [dict create clk 4 cfg_clk 1]
  set macro_targets {
    *u_sram_even* {R0 north}
    *u_sram_odd* {R0 north}
    *u_sram_tmpl* {R270 east}
  }
} else {
  set halo [setting TOP_SRAM_HALO]
  set planned_chains [dict create clk 20 cfg_clk 1]
  set macro_targets {
    u_lane0 {R0 south west}
    u_lane1 {MX north west}
    u_lane2 {R180 north east}
    u_lane3 {MY south east}
    *u_sram_pixels* {R0 north_row}
    *u_sram_tensor0* {R0 north_row}
    *u_sram_tensor1* {MX south_row}
    *u_sram_scores* {R90 south_arm}
    *u_table* {R0 east_arm}
    *u_sram_scratch* {MX east_arm}
  }
}

# Macros: orientation and place
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# A macro counts as on an edge within one row height of it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {pattern target} $macro_targets {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern, one expected"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set orientation [lindex $target 0]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], $orientation expected"
  }
  foreach side [lrange $target 1 end] {
    set ok [switch $side {
      north {expr {[$core yMax] - [$box yMax] < $row_height}}
      south {expr {[$box yMax] < $die_middle_y}}
      east {expr {$level eq "lane" ? [$core xMax] - [$box xMax] < $row_height : [$box xMin] > $die_middle_x}}
      west {expr {$level eq "lane" ? [$box xMin] - [$core xMin] < $row_height : [$box xMax] < $die_middle_x}}
      north_row {expr {[$box yMin] > $die_middle_y && [$box xMax] < $die_middle_x}}
      south_row {expr {[$box yMax] < $die_middle_y && [$box xMax] < $die_middle_x}}
      south_arm {expr {[$box yMax] < $die_middle_y && [$box xMin] >= [[[$block findInst u_lane0] getBBox] xMax] && [$box xMax] <= [[[$block findInst u_lane3] getBBox] xMin]}}
      east_arm {expr {[$box xMin] > $die_middle_x}}
    }]
    if {!$ok} {
      fail "[$inst getName] is not at the $side side"
    }
  }
}
puts "check_floorplan: [llength $macros] macros checked"

# Keep-outs: no row inside an SRAM's halo, and once the cells are legalized, no cell there either
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
set srams [lsearch -all -inline -not [lmap inst $macros {expr {[[$inst getMaster] getName] eq "ftrk_lane" ? "" : $inst}}] ""]
proc in_halo {box keep halo_dbu} {
  return [expr {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax]
                && [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]}]
}
foreach row [$block getRows] {
  foreach sram $srams {
    if {[in_halo [$row getBBox] [$sram getBBox] [expr {$halo_dbu - 1}]]} {
      fail "row [$row getName] reaches into the $halo um halo of [$sram getName]"
    }
  }
}

# Cells count as legalized when every one stands on a row
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
puts "check_floorplan: cells [expr {$legal ? {are} : {are not yet}}] legalized"
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {!$legal} {
    continue
  }
  foreach sram $srams {
    if {[in_halo [$inst getBBox] [$sram getBBox] $halo_dbu]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the $halo um halo of [$sram getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie within SRAM halos"
}

# Utilization: cell area over the core outside the macros and their halos, counted from the rows
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "check_floorplan: %s cell area %.0f um2 over %.0f um2 of rows, utilization %.1f%%" $level $cell_area $free_area $utilization]
if {$stage eq "place"} {
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $low $high]
  }
} elseif {$level eq "lane"} {
  if {abs($utilization - $final_utilization) > $final_tolerance} {
    fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization [expr {$final_utilization - $final_tolerance}] [expr {$final_utilization + $final_tolerance}]]
  }

  # Find the outline for exactly the target: the rows the cells need, the same area blocked by SRAMs
  # and halos, the same margins around the core and the die's aspect
  set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
  set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
  set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
  set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
  set margin_x [expr {$die_width - $core_width}]
  set margin_y [expr {$die_height - $core_height}]
  set needed_core [expr {100.0 * $cell_area / $final_utilization + $core_width * $core_height - $free_area}]
  set a [expr {$die_width * $die_height}]
  set b [expr {-($die_width * $margin_y + $die_height * $margin_x)}]
  set c [expr {$margin_x * $margin_y - $needed_core}]
  set scale [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  puts [format "check_floorplan: a die of %.2f x %.2f um (now %.2f x %.2f um, aspect %.3f) gives exactly %.0f%%" \
    [expr {$scale * $die_width}] [expr {$scale * $die_height}] $die_width $die_height [expr {$die_height / $die_width}] $final_utilization]
} else {
  puts "check_floorplan: the top's utilization is reported, not judged"
}

# Check the top's outline on the final layout
if {$stage eq "final" && $level eq "top"} {
  set aspect [expr {double([$die yMax] - [$die yMin]) / ([$die xMax] - [$die xMin])}]
  puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f" [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]] $aspect]
  if {$aspect < 1.0 || $aspect > 1.2} {
    fail [format "die aspect %.3f outside 1.0 to 1.2" $aspect]
  }
}

# Channels: the largest square between the lanes that holds no cell, SRAM or halo is at most 40 um
if {$level eq "top"} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {5 * $dbu}]
  set halo_dbu [expr {round([setting TOP_SRAM_HALO] * $dbu)}]
  set columns [expr {([$die xMax] - [$die xMin] + $pitch - 1) / $pitch}]
  set rows [expr {([$die yMax] - [$die yMin] + $pitch - 1) / $pitch}]

  # Mark every 5 um tile that a cell, a lane or an SRAM with its halo touches. Fill and decap cells leave a channel plain.
  array set used {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]] || [string match sg13g2_decap* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set grow 0
    if {[[$inst getMaster] isBlock] && ![string match u_lane* [$inst getName]]} {
      set grow $halo_dbu
    }
    set x0 [expr {max(0, ([$box xMin] - $grow - [$die xMin]) / $pitch)}]
    set x1 [expr {min($columns - 1, ([$box xMax] + $grow - [$die xMin] - 1) / $pitch)}]
    set y0 [expr {max(0, ([$box yMin] - $grow - [$die yMin]) / $pitch)}]
    set y1 [expr {min($rows - 1, ([$box yMax] + $grow - [$die yMin] - 1) / $pitch)}]
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        set used($x,$y) 1
      }
    }
  }

  # Find the largest empty square of tiles, row by row
  set largest 0
  set corner {0 0}
  set previous [lrepeat $columns 0]
  for {set y 0} {$y < $rows} {incr y} {
    set current [lrepeat $columns 0]
    for {set x 0} {$x < $columns} {incr x} {
      if {[info exists used($x,$y)]} {
        continue
      }
      set side 1
      if {$x > 0 && $y > 0} {
        set side [expr {1 + min([lindex $previous $x], [lindex $previous [expr {$x - 1}]], [lindex $current [expr {$x - 1}]])}]
      }
      lset current $x $side
      if {$side > $largest} {
        set largest $side
        set corner [list $x $y]
      }
    }
    set previous $current
  }
  set largest_um [expr {$largest * 5}]
  lassign $corner x y
  puts [format "check_floorplan: largest empty square %d um, ending at (%d, %d) um" $largest_um [expr {($x + 1) * 5}] [expr {($y + 1) * 5}]]
  if {$largest_um > 40} {
    fail "an empty square of $largest_um um between the lanes, more than the 40 um allowed"
  }
}

# Pins: each interface on its edge
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
  }
  return none
}
if {$level eq "lane"} {
  set pin_sides {clk east * east}
} else {
  set pin_sides {clk west rst_n west pix_* west ring_* west cfg_* west test_mode west scan_* west m_axi_* north res_* east}
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set edge [edge_of $bterm]
  if {$expected ne "" && $edge ne $expected} {
    fail "pin $name is on the $edge edge, $expected expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {$level eq "lane"} {
  set offset [microns [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $die_middle_y)}]]
  if {$offset > 10.0} {
    fail [format "clk is %.1f um from the middle of the east edge" $offset]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box yMin] < $die_middle_y} {
        fail "pin [$bterm getName] is in the south half of the east edge, away from the northeast corner"
      }
    }
  }
} else {
  set corner [microns [expr {([$clock_box yMin] - [$die yMin]) + ([$clock_box xMin] - [$die xMin])}]]
  if {$corner > 60.0} {
    fail [format "clk is %.1f um from the southwest corner" $corner]
  }
}

# Routing layers: signals at or below TopMetal1, as the flow sets
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "TopMetal1"} {
  fail "routing layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], Metal2 to TopMetal1 expected"
}
foreach layer [lsort -unique $pin_layers] {
  if {$layer eq "TopMetal2"} {
    fail "a signal pin lies on TopMetal2"
  }
}

# Scan chains: walk each from its scan_in port through scan flops and blocks to a scan_out port
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set source [[$driver findITerm $pin] getNet]
          }
        }
      }
    }
    set net $source
  }
  return ""
}
# Next element of a chain after a net, through buffers and the hold delay cells of timing repair:
# a scan output port, a scan flop, or a block's scan input. Hold repair strings up to eight
# delay cells and a port buffer ahead of the first flop, so follow up to 32.
proc chain_step {net depth} {
  foreach out [$net getBTerms] {
    if {[$out getIoType] eq "OUTPUT" && [string match scan_out* [$out getName]]} {
      return [list port [$out getName]]
    }
  }
  foreach iterm [next_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm]
    }
  }
  if {$depth < 32} {
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set found [chain_step [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
      # Pass through a lockup latch ahead of a block's scan input
      if {[string match sg13g2_dllrq_* $master] && [[$iterm getMTerm] getName] eq "D"} {
        set found [chain_step [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set clocks {}
  set last ""
  set ended ""
  while {$ended eq ""} {
    lassign [chain_step $net 0] kind item
    if {$kind eq "port"} {
      set ended $item
    } elseif {$kind eq "flop"} {
      incr flops
      lappend clocks [clock_port $item]
      set last [$item getName]
      set net [[$item findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$item getMTerm] getName] -> inner
      lappend clocks [expr {$inner == 4 ? "cfg_clk" : "clk"}]
      set last [[$item getInst] getName]/[[$item getMTerm] getName]
      set net [[[$item getInst] findITerm "scan_out\[$inner\]"] getNet]
    } else {
      break
    }
  }
  if {$ended eq ""} {
    if {$flops > 0} {
      fail "chain from scan_in\[$number\] breaks after $last"
    } else {
      fail "chain from scan_in\[$number\] reaches no scan flop"
    }
    continue
  }
  set domains [lsort -unique $clocks]
  if {[llength $domains] != 1} {
    fail "chain from scan_in\[$number\] mixes clocks $domains"
  }
  if {[string match *sync*stage1* $last]} {
    fail "chain from scan_in\[$number\] ends on the synchronizer stage $last"
  }
  dict incr chains [lindex $domains 0]
  puts "check_floorplan: chain $number on [lindex $domains 0], $flops flops of this level, ends at $ended"
}
dict for {clock count} $planned_chains {
  set found [expr {[dict exists $chains $clock] ? [dict get $chains $clock] : 0}]
  if {$found != $count} {
    fail "$found scan chains on $clock, $count planned"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $level FAILED with $failures faults"
  exit 1
}
puts "check_floorplan: $level passed"
