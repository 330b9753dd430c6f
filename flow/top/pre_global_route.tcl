# H-tree layers in global routing: after each full global route, the H-tree's own nets are
# routed again alone on Metal5 and TopMetal1 (flow/top/htree_route.tcl). Every other net with
# Metal5 or TopMetal1 guides in the H-tree's corridors is taken up as well and routed again after
# the H-tree in the usual ranges, so that the H-tree gets its corridors first.
source flow/top/htree_route.tcl
set ::htree_nets [htree_route_nets]
puts "pre_global_route: [llength $::htree_nets] H-tree nets to hold to Metal5 and TopMetal1"

proc route_htree {} {
  set others [htree_route_corridor_nets $::htree_nets]
  puts "pre_global_route: [llength $others] other nets with Metal5 or TopMetal1 guides in the H-tree's corridors"
  htree_route_global flow_global_route $::htree_nets $others
  htree_route_report_guides pre_global_route $::htree_nets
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
