# Clock H-tree of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::htree_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
set ::htree_cells {}

# Whether a buffer of the tree already stands where a new one would overlap it
set ::htree_spots {}
proc htree_taken {x y} {
  set width [$::htree_master getWidth]
  foreach spot $::htree_spots {
    lassign $spot other_x other_y
    if {$other_y == $y && abs($other_x - $x) < $width} {
      return 1
    }
  }
  return 0
}

# Snap a point to the site grid of the row that holds it, in that row's orientation. Where a
# macro, its halo or another buffer of the tree covers the point, take the nearest free spot
# along the row, east or west.
proc htree_spot {x y} {
  set width [$::htree_master getWidth]
  for {set step 0} {$step < 2500} {incr step} {
    set shift [expr {($step + 1) / 2 * 480 * ($step % 2 ? 1 : -1)}]
    set trial [expr {$x + $shift}]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $trial >= [$box xMin] && $trial + $width <= [$box xMax]} {
        set site [[$row getSite] getWidth]
        set spot_x [expr {[$box xMin] + ($trial - [$box xMin]) / $site * $site}]
        if {![htree_taken $spot_x [$box yMin]]} {
          lappend ::htree_spots [list $spot_x [$box yMin]]
          return [list $spot_x [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "htree: no free row spot within 600 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Add one buffer of the tree at a point, fixed there, driving a new net
proc htree_buffer {name x y input} {
  set block [ord::get_db_block]
  lassign [htree_spot $x $y] x y orient
  set inst [odb::dbInst_create $block $::htree_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::htree_cells $inst
  return $output
}

# Centre of a pin or a port
proc pin_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Lane taps and the root, equidistant from the four lane clock pins
set taps {}
set sum_x 0
set sum_y 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane [$block findInst $name]
  set pin [$lane findITerm clk]
  lassign [pin_centre [$pin getBBox]] x y
  set centre [expr {([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2}]
  dict set taps $name [list $x $y [expr {$x > $centre ? 1 : -1}] [$pin getNet]]
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / 4}]
set root_y [expr {$sum_y / 4}]
puts [format "htree: root at (%.2f, %.2f) um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Remove buffers that placement repair left between the clk port and the tree's root,
# since the trunk replaces them
set port [$block findBTerm clk]
set port_net [$port getNet]
while {[llength [$port_net getITerms]] == 1} {
  set load [lindex [$port_net getITerms] 0]
  set inst [$load getInst]
  set master [$inst getMaster]
  if {![$master isCore] || ![string match sg13g2_buf_* [$master getName]] || [string match clkbuf* [$inst getName]]} {
    break
  }
  set output [[$inst findITerm X] getNet]
  set loads [$output getITerms]
  puts "htree: removing [$inst getName] ([$master getName]) from the clk port"
  odb::dbInst_destroy $inst
  foreach pin $loads {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $port_net
    }
  }
  odb::dbNet_destroy $output
}

# Detach the region taps (flow/top/pre_cts.tcl) from the clk port. The tree builder's net
# repair may have put buffers between the port and the taps, and those go, since each tap
# gets its own branch below.
proc region_tap_pins {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    if {[string match clock_region_* [$inst getName]]} {
      lappend pins $load
      continue
    }
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      error "htree: [$inst getName] ([[$inst getMaster] getName]) between the clk port and the region taps"
    }
    set below [$output getNet]
    lappend pins {*}[region_tap_pins $below]
    puts "htree: removing [$inst getName] ([[$inst getMaster] getName]) between the clk port and the region taps"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
  }
  return $pins
}
set top_loads [region_tap_pins $port_net]
foreach load $top_loads {
  $load disconnect
}
puts "htree: [llength $top_loads] region taps moved off the clk port"

# Trunk: from the port along the south corridor to the root's column, then north to the root.
# A buffer stands at the port, then one at most every HTREE_SPACING along the way, and one at the root.
lassign [pin_centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set step_max [expr {round($::env(HTREE_SPACING) * $dbu)}]
set start_x [expr {$port_x + round(2.0 * $dbu)}]
set east_run [expr {$root_x - $start_x}]
set north_run [expr {$root_y - $port_y}]
set trunk_length [expr {$east_run + $north_run}]
set segments [expr {int(ceil(double($trunk_length) / $step_max))}]
set net [htree_buffer htree_trunk_0 $start_x $port_y $port_net]
for {set index 1} {$index <= $segments} {incr index} {
  set distance [expr {$trunk_length * $index / $segments}]
  if {$distance <= $east_run} {
    set x [expr {$start_x + $distance}]
    set y $port_y
  } else {
    set x $root_x
    set y [expr {$port_y + $distance - $east_run}]
  }
  set name [expr {$index == $segments ? "htree_root" : "htree_trunk_$index"}]
  set net [htree_buffer $name $x $y $net]
}
set root_net $net
puts [format "htree: trunk of %.0f um with %d buffers" [expr {$trunk_length / double($dbu)}] [expr {$segments + 1}]]

# Branches: north and south from the root to a junction level with each pair of taps, then
# east or west to a leaf buffer beside each lane's clock pin, just outside the lane's halo. Every branch has the same
# length and the same buffers. Offsets keep the buffers off the column that the trunk takes.
set column_offset [expr {round(12.0 * $dbu)}]
set leaf_offset [expr {round(($::env(TOP_SRAM_HALO) + 2.0) * $dbu)}]
foreach {direction lane_pair} {north {u_lane1 u_lane2} south {u_lane0 u_lane3}} {
  set tap_y [lindex [dict get $taps [lindex $lane_pair 0]] 1]
  set middle_y [expr {($root_y + $tap_y) / 2}]
  set net [htree_buffer htree_${direction}_middle [expr {$root_x + $column_offset}] $middle_y $root_net]
  set junction [htree_buffer htree_${direction}_junction [expr {$root_x + $column_offset}] $tap_y $net]
  foreach lane $lane_pair {
    lassign [dict get $taps $lane] x y side tap_net
    set leaf_x [expr {$x + $side * $leaf_offset - ($side < 0 ? [$::htree_master getWidth] : 0)}]
    set leaf [htree_buffer htree_${lane}_leaf $leaf_x $y $junction]
    foreach pin [$tap_net getITerms] {
      $pin disconnect
      $pin connect $leaf
    }
    odb::dbNet_destroy $tap_net
  }
}

# Region branches: two hubs beside the root share the region taps, and each tap is reached
# along an L path with a buffer at most every HTREE_SPACING. The hubs keep the root within
# the fanout limit of 8.
set region_taps [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $top_loads]
set hub_count 2
set hubs {}
for {set hub 0} {$hub < $hub_count} {incr hub} {
  lappend hubs [htree_buffer htree_hub_$hub [expr {$root_x - $column_offset - ($hub + 1) * [$::htree_master getWidth]}] $root_y $root_net]
}
set index 0
foreach load $region_taps {
  set tap [$load getInst]
  set region [string range [$tap getName] [string length clock_region_] end]
  set net [lindex $hubs [expr {$index * $hub_count / [llength $region_taps]}]]
  incr index
  lassign [$tap getLocation] tap_x tap_y
  set run_x [expr {$tap_x - $root_x}]
  set run_y [expr {$tap_y - $root_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set segments [expr {max(1, int(ceil(double($length) / $step_max)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set distance [expr {$length * $step / $segments}]
    if {$distance <= abs($run_x)} {
      set x [expr {$root_x + ($run_x < 0 ? -$distance : $distance)}]
      set y $root_y
    } else {
      set x $tap_x
      set y [expr {$root_y + ($run_y < 0 ? -1 : 1) * ($distance - abs($run_x))}]
    }
    set net [htree_buffer htree_${region}_$step $x $y $net]
  }
  $load connect $net
  puts [format "htree: region %s, tap at (%.2f, %.2f) um, %.0f um from the root, %d buffers on its branch" \
    $region [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [expr {$length / double($dbu)}] [expr {$segments - 1}]]
}

# Route the tree's own nets at twice the width and spacing on Metal5. TopMetal1 keeps its own
# rule, 1.64 um wide, since a wider rule there needs three of the few tracks between its power
# straps, and global routing cannot fit it through a single layer of a routing cell.
create_ndr -name htree -width {Metal5 0.40} -spacing {Metal5 0.42}
foreach inst $::htree_cells {
  assign_ndr -ndr htree -net [[[$inst findITerm X] getNet] getName]
}
assign_ndr -ndr htree -net [$port_net getName]

# Mean arrival at a set of clock pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The lane's internal clock latency, from its slow timing view
set view [open $::env(LANE_SLOW_LIB)]
set text [read $view]
close $view
set clock_pin [string first {pin("clk")} $text]
if {$clock_pin < 0 || ![regexp -start $clock_pin {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> lane_latency]} {
  error "htree: no clock-tree path in $::env(LANE_SLOW_LIB)"
}
puts "htree: lane internal latency $lane_latency ns at the slow corner"

# Clock pins of the top's own registers and SRAMs by region, and the lane taps. A sink
# belongs to the region whose tap its clock comes through (clock_root, flow/common/gate_balance.tcl).
set region_pins [dict create]
set sinks [dict create]
foreach pin [concat [all_registers -clock clk -clock_pins] [get_pins -quiet {*/A_CLK */B_CLK}]] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [dict values $sinks] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getInst] getName] in {u_lane0 u_lane1 u_lane2 u_lane3}} {
    continue
  }
  set root [clock_root [$iterm getNet]]
  if {![regexp {^clock_region_(.*)_clock$} $root -> region]} {
    error "htree: [get_full_name $pin] is not under a region tap (root $root)"
  }
  dict lappend region_pins $region $pin
}
set tap_pins [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]
if {[dict size $region_pins] == 0} {
  error "htree: no register or SRAM clock pin found on clk"
}

# Add one buffer in front of a clock pin, moving the pin to the new buffer
proc htree_delay {name pin x y} {
  set output [htree_buffer $name $x $y [$pin getNet]]
  $pin disconnect
  $pin connect $output
  assign_ndr -ndr htree -net [$output getName]
}

# Balance the regions against the lanes, in rounds at the slow corner. A region that arrives
# more than HTREE_TOLERANCE before the lanes' mean gets delay buffers in front of its tap,
# about one for each 0.15 ns of lag, and a region later than that puts one in front of every
# lane tap. Buffers come in steps of about 0.1 ns, so the target is the lanes' mean, not the
# latest arrival, which every step would move on.
# Clock wires are estimated with the platform's figure for the lower layers, where the
# regions' trees run. With Metal5's figure for every clock net, the balanced regions read
# 0.45 ns apart on the lower layers' figure. The H-tree's own nets, from the trunk to the lane
# clock pins, take Metal5's and TopMetal1's figures, since global routing holds them there
# (flow/top/pre_global_route.tcl): on the lower layers' figure the regions came out 0.11 to
# 0.30 ns after the lanes at global route.
proc htree_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set nets {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set net [[[$block findInst $lane] findITerm clk] getNet]
    while {$net ne $port_net && $net ni $nets} {
      lappend nets $net
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
  return $nets
}
set_propagated_clock [all_clocks]
set tolerance $::env(HTREE_TOLERANCE)
set width [$::htree_master getWidth]
set delays 0
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set_wire_rc -clock -layers {Metal5 TopMetal1}
  foreach net [htree_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  sta::delays_invalid
  set lanes [expr {[mean_arrival $tap_pins] + $lane_latency}]
  set means [dict create]
  dict for {region pins} $region_pins {
    dict set means $region [mean_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "htree: round %d, lanes %.3f ns, regions %s ns" $round $lanes [join [lmap {name value} $means {format "%s %.3f" $name $value}] ", "]]
  if {$latest - $lanes <= $tolerance && $lanes - $earliest <= $tolerance} {
    break
  }
  if {$latest - $lanes > $tolerance} {
    incr delays
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      lassign [dict get $taps $lane] x y side
      set pin [[$block findInst $lane] findITerm clk]
      set last [[[$pin getNet] getFirstOutput] getInst]
      htree_delay htree_${lane}_delay_$delays $pin [expr {[lindex [$last getLocation] 0] + $side * $width}] $y
    }
    continue
  }
  dict for {name mean} $means {
    set lag [expr {$lanes - $mean}]
    if {$lag <= $tolerance} {
      continue
    }
    for {set buffer 0} {$buffer < max(1, int($lag / 0.15))} {incr buffer} {
      incr delays
      set tap [$block findInst clock_region_$name]
      lassign [$tap getLocation] x y
      htree_delay htree_${name}_delay_$delays [$tap findITerm A] [expr {$x - $width}] $y
    }
  }
}
if {$latest - $lanes > $tolerance || $lanes - $earliest > $tolerance} {
  write_db $::env(RESULTS_DIR)/4_1_htree-failed.odb
  error [format "htree: regions at %.3f to %.3f ns, lanes at %.3f ns" $earliest $latest $lanes]
}

# Take the rule off the short stubs into the lane clock pins, whose routing cells beside the
# lane edge have a track or two left
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  [[[$block findInst $lane] findITerm clk] getNet] setNonDefaultRule NULL
}

# Report the taps
foreach pin $tap_pins {
  puts [format "htree: tap %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "htree: [llength $::htree_cells] buffers"
