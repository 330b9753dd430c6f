# The H-tree's own nets after an ECO stage's detailed route (flow/common/eco_steps.tcl, which
# sources this file where ECO_HTREE_TCL names it): those that the route left off Metal5 and
# TopMetal1 are routed there again (flow/top/htree_route.tcl).
source flow/top/htree_route.tcl

# The given H-tree nets, which break the layer rule or are open (htree_route_strays), lose their
# wire and are routed again on Metal5 and TopMetal1 alone, globally and then in detail. In
# fetch-flow-2 the ECO round's detailed route, after antenna diodes went in, moved 44.6 um of the
# trunk's first net to Metal3 and left it and a junction net open (top-signoff-22).
proc htree_route_mend {stage nets detailed_args} {
  foreach net $nets {
    puts "$stage: H-tree net [$net getName] off Metal5 and TopMetal1 or open, to be routed again there"
  }

  # Take up the other nets in their corridors on Metal5 and TopMetal1 as well. In a trial on
  # fetch-flow-2's ECO round, with the H-tree's nets routed again alone, the detailed router
  # found other nets' wires on those layers and put 190 um of a trunk net on Metal4 and Metal2.
  # The H-tree's other nets keep their wires.
  set tree [htree_route_nets]
  set others [lmap net [htree_route_corridor_nets $nets] {
    if {$net in $tree} {
      continue
    }
    set net
  }]
  puts "$stage: [llength $others] other nets with Metal5 or TopMetal1 guides in their corridors, to be routed again after them"
  foreach net [concat $nets $others] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  htree_route_global global_route $nets $others
  htree_route_report_guides $stage $nets
  detailed_route {*}$detailed_args
}
