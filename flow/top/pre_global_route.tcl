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

# An incremental route takes up a net again only when its pins have moved, so one load of
# each net comes off in one session and goes back in the next
proc route_htree {} {
  set block [ord::get_db_block]
  set ranges [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
  set loads {}
  flow_global_route -start_incremental
  foreach net $::htree_nets {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin $net
        $pin disconnect
        break
      }
    }
  }
  flow_global_route -end_incremental
  flow_global_route -start_incremental
  foreach {pin net} $loads {
    $pin connect $net
  }
  flow_global_route -end_incremental
  $block setMinRoutingLayer [lindex $ranges 0]
  $block setMaxRoutingLayer [lindex $ranges 1]
  $block setMinLayerForClock [lindex $ranges 2]
  $block setMaxLayerForClock [lindex $ranges 3]

  # Report the layers of each net's guides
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
