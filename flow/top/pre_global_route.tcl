# H-tree layers in global routing

# The router holds signal nets to one layer range and clock nets between buffers to another,
# but has no range for single nets, and a clock range of Metal5 to TopMetal1 put all 3,900
# nets of the tree there and overflowed. So the H-tree's own nets, the trunk from the clk
# port's first buffer to the root and the branches from the root to the lane leaf buffers,
# are routed again alone straight after the full route, with the clock range raised to Metal5
# and TopMetal1 while they are. The region branches, the tap stubs and the rest of the tree
# keep the full route's layers.
set block [ord::get_db_block]
set ::htree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^htree_(trunk_[0-9]+|root|(north|south)_(middle|junction))$} [$inst getName]]} {
    lappend ::htree_nets [[$inst findITerm X] getNet]
  }
}
if {[llength $::htree_nets] < 7} {
  error "pre_global_route: [llength $::htree_nets] H-tree nets found, at least 7 expected"
}
puts "pre_global_route: [llength $::htree_nets] H-tree nets to hold to Metal5 and TopMetal1"

# An incremental route takes up a net again only when its pins have moved, so one load of
# each net comes off in one session and goes back in the next
proc route_htree {} {
  set block [ord::get_db_block]
  set clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set_routing_layers -clock Metal5-TopMetal1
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
  $block setMinLayerForClock [lindex $clock_layers 0]
  $block setMaxLayerForClock [lindex $clock_layers 1]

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
