# Lockup latches and lane taps ahead of the tree

source flow/common/pre_cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set cfg_clock_net [[$block findBTerm cfg_clk] getNet]

# Place a new cell beside a pin, inside the arm that the pin faces, and let legalization settle it
proc place_beside {inst pin_box side offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {$side eq "east" ? $x + round($offset * $dbu) : $x - round($offset * $dbu) - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Insert a lockup latch ahead of each lane's cfg_clk scan input. The chain crosses
# into another block's branch of the cfg_clk tree there, so the latch holds the bit
# for the low phase and the crossing gains half a period of hold.
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [$block findInst $name]
}
foreach lane $lanes {
  set pin [$lane findITerm "scan_in\[4\]"]
  set source [$pin getNet]
  if {$source eq "NULL"} {
    error "pre_cts: [$lane getName]/scan_in\[4\] is not connected"
  }
  set name "[$lane getName]_scan_lockup"
  set center [expr {([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2}]
  set side [expr {[[$pin getBBox] xMin] > $center ? "east" : "west"}]
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  place_beside $latch [$pin getBBox] $side 4.0
  place_beside $tie [$pin getBBox] $side 14.0
  set latched [odb::dbNet_create $block "${name}_q"]
  set high [odb::dbNet_create $block "${name}_high"]
  $pin disconnect
  $pin connect $latched
  [$latch findITerm D] connect $source
  [$latch findITerm Q] connect $latched
  [$latch findITerm GATE_N] connect $cfg_clock_net
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  puts "pre_cts: lockup latch $name on the $side side of [$lane getName]/scan_in\[4\]"
}

# Take the lane clock pins off the clk net, so that the tree builder serves the
# top's registers and SRAMs alone. flow/top/htree.tcl drives these tap nets after the tree is built.
set clock_net [[$block findBTerm clk] getNet]
foreach lane $lanes {
  set pin [$lane findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "pre_cts: [$lane getName]/clk is not on the clk net"
  }
  set tap [odb::dbNet_create $block "[$lane getName]_clk_tap"]
  $pin disconnect
  $pin connect $tap
  puts "pre_cts: [$lane getName]/clk moved to [$tap getName]"
}

# Regions of the cross, and regional taps of the top's own sinks. The cross is cut into nine
# regions: the centre where the arms meet, and an inner and an outer half of each arm. Each region's registers, clock
# gates and SRAM clock pins move to a tap buffer at their centre, and the tree builder builds
# a tree below each tap, balancing the gated branches within it. flow/top/htree.tcl then
# drives each tap from the H-tree's root and balances the regions against the lanes. One tree
# over the whole cross spread its registers over 0.70 ns. The tree builder is given no list
# of root nets: with one, it builds each clock gate's tree apart and leaves gated registers
# 0.4 to 0.7 ns after the free ones of their region.
set die [$block getDieArea]
set west [[[$block findInst u_lane0] getBBox] xMax]
set east [[[$block findInst u_lane3] getBBox] xMin]
set south [[[$block findInst u_lane0] getBBox] yMax]
set north [[[$block findInst u_lane1] getBBox] yMin]
set ::clock_bounds [dict create west $west east $east south $south north $north \
  west_middle [expr {([$die xMin] + $west) / 2}] east_middle [expr {($east + [$die xMax]) / 2}] \
  south_middle [expr {([$die yMin] + $south) / 2}] north_middle [expr {($north + [$die yMax]) / 2}]]

# Region of a point in the cross; the south corridor joins the region above it
proc clock_region {x y} {
  dict with ::clock_bounds {
    if {$x < $west && $y >= $south} {
      return [expr {$x < $west_middle ? "west_outer" : "west_inner"}]
    }
    if {$x > $east && $y >= $south} {
      return [expr {$x > $east_middle ? "east_outer" : "east_inner"}]
    }
    if {$y > $north} {
      return [expr {$y > $north_middle ? "north_outer" : "north_inner"}]
    }
    if {$y < $south} {
      return [expr {$y < $south_middle ? "south_outer" : "south_inner"}]
    }
  }
  return centre
}

# Split and move the clock gates. The placer puts a gate beside its enable logic, and the
# tree below it starts at its registers' centre, so a gate drove up to 922 um of wire with
# 1.58 ns of slew (u_harris.u_stage0_gate, clock-report-5). Moved to the centre of all its
# registers, a gate whose registers lie in two arms landed inside the lane between them, was
# legalized 780 um from its region's tree and clocked its registers 1.0 ns late
# (u_harris.g_stage_gate[10], top-signoff-10). So each gate whose registers lie in more than one
# region gets a copy for each further region, on the same clock, enable and test enable, and
# takes only its own region's registers. Each gate then moves to the centre of its registers,
# or, where that centre lies in a lane, an SRAM or an SRAM's halo, onto the register nearest
# that centre. The region taps below then hang every gate on the tree of its own registers.
set halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set ::blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[string match u_lane* [$inst getName]] ? 0 : $halo}]
  lappend ::blocked [list [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# The lane, SRAM or halo that holds a point, or ""
proc blocked_at {x y} {
  foreach item $::blocked {
    lassign $item name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

proc pin_centre {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gates with registers, and their registers' clock pins by region
set gate_groups [dict create]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach pin [[$gclk getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      dict lappend groups [clock_region {*}[pin_centre $pin]] $pin
    }
  }
  if {[dict size $groups] > 0} {
    dict set gate_groups [$inst getName] $groups
  }
}

set gate_copies 0
dict for {name groups} $gate_groups {
  set gate [$block findInst $name]
  set gclk_net [[$gate findITerm GCLK] getNet]
  # The gate keeps the region with the most registers
  set counted [lmap region [dict keys $groups] {list $region [llength [dict get $groups $region]]}]
  set regions [lmap item [lsort -integer -decreasing -index 1 $counted] {lindex $item 0}]
  set members [list [list $gate [lindex $regions 0]]]
  foreach region [lrange $regions 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_$region"]
    foreach term [$gate getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [[$term getMTerm] getName] ne "GCLK" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gclk_net getName]_$region"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach pin [dict get $groups $region] {
      $pin disconnect
      $pin connect $net
    }
    lappend members [list $copy $region]
    incr gate_copies
  }
  foreach member $members {
    lassign $member inst region
    set pins [dict get $groups $region]
    set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set where "centre"
    if {[blocked_at $x $y] ne ""} {
      set where "register nearest the centre, which lies in [blocked_at $x $y]"
      set best ""
      foreach pin $pins {
        lassign [pin_centre $pin] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set target [list $px $py]
        }
      }
      lassign $target x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[blocked_at $x $y] ne "" || [clock_region $x $y] ne $region} {
      error "pre_cts: clock gate [$inst getName] at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um is not clear in its region $region"
    }
    puts [format "pre_cts: clock gate %s, %d registers in %s, at the %s (%.0f, %.0f) um" \
      [$inst getName] [llength $pins] $region $where [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "pre_cts: [dict size $gate_groups] clock gates, $gate_copies copies for registers in further regions"

set tap_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
set source_net $clock_net
while {[llength [$source_net getITerms]] == 1} {
  set inst [[lindex [$source_net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set source_net [[$inst findITerm X] getNet]
}
# Group the sinks by region
set region_sinks [dict create]
foreach pin [$source_net getITerms] {
  if {[[$pin getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  lassign [[$pin getInst] getLocation] x y
  dict lappend region_sinks [clock_region $x $y] $pin
}

# Put a tap at each region's centre and move its sinks there
dict for {region pins} $region_sinks {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set tap [odb::dbInst_create $block $tap_master "clock_region_$region"]
  $tap setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $source_net
  set net [odb::dbNet_create $block "clock_region_${region}_clock"]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts "pre_cts: region $region, [llength $pins] sinks on [$net getName]"
}
