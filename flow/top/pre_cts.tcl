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

# Move each clock gate to the centre of its registers. The placer puts a gate beside its
# enable logic, and the tree below it starts at its registers' centre, so the gate drove up
# to 922 um of wire with 1.58 ns of slew (u_harris.u_stage0_gate, clock-report-5). The tree
# above it now reaches the gate there instead, and the post-tree legalization settles it.
set gate_reach [expr {round(50 * $dbu)}]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[$gclk getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      set box [[$pin getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance > $gate_reach} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "pre_cts: clock gate %s moved %.0f um to its %d registers" [$inst getName] [expr {$distance / double($dbu)}] [llength $xs]]
  }
}

# Regional taps of the top's own sinks. The cross is cut into nine regions: the centre where
# the arms meet, and an inner and an outer half of each arm. Each region's registers, clock
# gates and SRAM clock pins move to a tap buffer at their centre, and the tree builder builds
# a tree below each tap, balancing the gated branches within it. flow/top/htree.tcl then
# drives each tap from the H-tree's root and balances the regions against the lanes. One tree
# over the whole cross spread its registers over 0.70 ns. The tree builder is given no list
# of root nets: with one, it builds each clock gate's tree apart and leaves gated registers
# 0.4 to 0.7 ns after the free ones of their region.
set tap_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
set source_net $clock_net
while {[llength [$source_net getITerms]] == 1} {
  set inst [[lindex [$source_net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set source_net [[$inst findITerm X] getNet]
}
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
