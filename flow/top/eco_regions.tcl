# Region balance of the top's clock in its ECO

# The H-tree script balances the regions' mean arrivals against the lanes' on placement
# estimates. Here they are measured again at the slow corner on the extracted wires of the
# routed top (flow/common/eco.tcl loads them before sourcing this file). A region more than
# ECO_REGION_TOLERANCE before the lanes' mean gets one more delay buffer in front of its tap
# for each 0.1 ns of lag, and one later than that loses a delay buffer that the H-tree
# script put there, if it has one.
set block [ord::get_db_block]
set tolerance $::env(ECO_REGION_TOLERANCE)
set delay_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]

# The lane's internal clock latency, from its slow timing view
set view [open $::env(LANE_SLOW_LIB)]
set text [read $view]
close $view
set clock_pin [string first {pin("clk")} $text]
if {$clock_pin < 0 || ![regexp -start $clock_pin {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> lane_latency]} {
  error "eco_regions: no clock-tree path in $::env(LANE_SLOW_LIB)"
}

# Region tap above a clock net, through buffers and clock gates
proc region_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_region_(.*)$} [$inst getName]] && ![string match *_delay* [$inst getName]]} {
      return [string range [$inst getName] [string length clock_region_] end]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean arrivals of the lanes and of each region
set lane_total 0.0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_total [expr {$lane_total + [get_property [get_pins $lane/clk] arrival_max_rise]}]
}
set lanes [expr {$lane_total / 4.0 + $lane_latency}]
set sinks [dict create]
foreach pin [concat [all_registers -clock clk -clock_pins] [get_pins -quiet {*/A_CLK */B_CLK}]] {
  dict set sinks [get_full_name $pin] $pin
}
set arrivals [dict create]
foreach pin [dict values $sinks] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match u_lane* [[$iterm getInst] getName]]} {
    continue
  }
  set region [region_of [$iterm getNet]]
  set arrival [get_property $pin arrival_max_rise]
  if {$region ne "" && [string is double -strict $arrival]} {
    dict lappend arrivals $region $arrival
  }
}
if {[dict size $arrivals] == 0} {
  error "eco_regions: no register under a region tap"
}

# Add or take out delay buffers in front of each region's tap
dict for {region values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lag [expr {$lanes - $mean}]
  set tap [$block findInst clock_region_$region]
  set pin [$tap findITerm A]
  set action "kept"
  if {$lag > $tolerance} {
    set count [expr {max(1, round($lag / 0.1))}]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name "eco_region_${region}_delay$index"
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation [expr {$x - ($index + 1) * [$delay_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$pin getNet]
      set output [odb::dbNet_create $block "${name}_clock"]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      $pin disconnect
      $pin connect $output
    }
    set action "$count delay buffers added"
  } elseif {$lag < -$tolerance} {
    set driver [[$pin getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst ne "NULL" && [string match "htree_${region}_delay_*" [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [$pin getNet]
      odb::dbInst_destroy $inst
      $pin disconnect
      $pin connect $input
      odb::dbNet_destroy $output
      set action "one delay buffer taken out"
    } else {
      set action "late, with no delay buffer to take out"
    }
  }
  puts [format "eco_regions: %-12s %5d sinks, mean %.3f ns against the lanes' %.3f ns, %s" $region [llength $values] $mean $lanes $action]
}
