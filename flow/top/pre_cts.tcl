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
