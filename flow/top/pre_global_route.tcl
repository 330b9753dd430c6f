# H-tree layers in global routing

# The router holds signal nets to one layer range and clock nets between buffers to another,
# but has no range for single nets, and a clock range of Metal5 to TopMetal1 put all 3,900
# nets of the tree there and overflowed. So the H-tree's own nets, the trunk from the clk
# port's first buffer to the root and the branches from the root to the lane clock pins, are
# routed again alone straight after the full route, with both ranges raised to Metal5 and
# TopMetal1 while they are. The region branches and the rest of the tree keep the full
# route's layers.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set ::htree_nets {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set net [[[$block findInst $lane] findITerm clk] getNet]
  for {set step 0} {$net ne $port_net} {incr step} {
    set driver [$net getFirstOutput]
    if {$step > 32 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "pre_global_route: the clock of $lane does not lead back through buffers to the clk port"
    }
    if {$net ni $::htree_nets} {
      lappend ::htree_nets $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts "pre_global_route: [llength $::htree_nets] H-tree nets to hold to Metal5 and TopMetal1"

# Give the H-tree's corridors to the H-tree first. TopMetal1 has about three tracks in a
# routing cell, fewer where power straps run, and where the full route had put other nets
# there, the router moved 245 um of two H-tree nets down to Metal4 rather than overflow. So every other net with Metal5 or TopMetal1 guides
# across the box of an H-tree net's pins, grown by a routing cell, is taken up as well and
# routed again after the H-tree in the usual ranges. An incremental route takes up a net only
# when its pins have moved, so the loads of these nets come off in one session and go back
# in the next two.
proc route_htree {} {
  set block [ord::get_db_block]
  set tile [$block getGCellTileSize]
  set boxes {}
  foreach net $::htree_nets {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $tile}] [expr {[tcl::mathfunc::min {*}$ys] - $tile}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $tile}] [expr {[tcl::mathfunc::max {*}$ys] + $tile}]]
  }
  set upper [list [[ord::get_db_tech] findLayer Metal5] [[ord::get_db_tech] findLayer TopMetal1]]
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $::htree_nets} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] ni $upper} {
        continue
      }
      foreach corridor $boxes {
        lassign $corridor left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          lappend others $net
          break
        }
      }
      if {[lindex $others end] eq $net} {
        break
      }
    }
  }
  puts "pre_global_route: [llength $others] other nets with Metal5 or TopMetal1 guides in the H-tree's corridors"

  # Take up the H-tree and those nets
  set ranges [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
  set loads [dict create]
  flow_global_route -start_incremental
  foreach net [concat $::htree_nets $others] {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        dict lappend loads $net $pin
        $pin disconnect
      }
    }
  }
  flow_global_route -end_incremental

  # Route the H-tree on Metal5 and TopMetal1
  flow_global_route -start_incremental
  foreach net $::htree_nets {
    foreach pin [dict get $loads $net] {
      $pin connect $net
    }
    dict unset loads $net
  }
  flow_global_route -end_incremental
  $block setMinRoutingLayer [lindex $ranges 0]
  $block setMaxRoutingLayer [lindex $ranges 1]
  $block setMinLayerForClock [lindex $ranges 2]
  $block setMaxLayerForClock [lindex $ranges 3]

  # Route the other nets again in the usual ranges
  flow_global_route -start_incremental
  dict for {net pins} $loads {
    foreach pin $pins {
      $pin connect $net
    }
  }
  flow_global_route -end_incremental

  # Report the layers of each H-tree net's guides
  foreach net $::htree_nets {
    set layers [dict create]
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    puts "pre_global_route: [$net getName] guides [lsort -stride 2 [dict get $layers]]"
  }
}

# Route the H-tree again after each full route. The flow defines its routing step after this
# script, so the hook wraps the router's command.
rename global_route flow_global_route
proc global_route {args} {
  flow_global_route {*}$args
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    route_htree
  }
}
