# The H-tree's own nets after an ECO stage's detailed route (flow/common/eco_steps.tcl, which
# sources this file where ECO_HTREE_TCL names it): those whose wires the route changed are
# routed again on Metal5 and TopMetal1 (flow/top/htree_route.tcl).
source flow/top/htree_route.tcl

# A net's wire as text: each path's layer, its points and its vias, in the wire's own order
proc htree_route_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return none
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend text [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lappend text [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend text [$decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend text [[$decoder getVia] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend text [[$decoder getTechVia] getName]
    } else {
      lappend text $opcode
    }
  }
  $decoder -delete
  return $text
}

# A record of each H-tree net's wire
proc htree_route_snapshot {} {
  set record [dict create]
  foreach net [htree_route_nets] {
    dict set record [$net getName] [htree_route_wire_text $net]
  }
  return $record
}

# The wire's count of shapes, for the log
proc htree_route_shapes {text} {
  return [expr {$text eq "none" ? "no wire" : "[llength $text] items"}]
}

# After an ECO stage's detailed route: the H-tree nets whose wire differs from the record taken
# before the route, because the stage changed their pins or the detailed router took them up in
# its repair of other nets' violations, lose their wire and are routed again on Metal5 and
# TopMetal1 alone, globally and then in detail. In fetch-flow-2 the ECO round's detailed route,
# after antenna diodes went in, moved 44.6 um of the trunk's first net to Metal3 and left it and
# a junction net open (top-signoff-22). Returns the names of the nets routed again.
proc htree_route_mend {stage record detailed_args} {
  set now [htree_route_snapshot]
  set changed {}
  foreach net [htree_route_nets] {
    set name [$net getName]
    if {![dict exists $record $name] || [dict get $record $name] ne [dict get $now $name]} {
      set before [expr {[dict exists $record $name] ? [htree_route_shapes [dict get $record $name]] : "not an H-tree net"}]
      puts "$stage: H-tree net $name changed in the route (from $before to [htree_route_shapes [dict get $now $name]]), to be routed again on Metal5 and TopMetal1"
      lappend changed $net
    }
  }
  if {[llength $changed] == 0} {
    puts "$stage: the H-tree's [dict size $now] nets kept their wires"
    return {}
  }

  # Take up the other nets in their corridors on Metal5 and TopMetal1 as well. In a trial on
  # fetch-flow-2's ECO round, with the H-tree's nets routed again alone, the detailed router
  # found other nets' wires on those layers and put 190 um of a trunk net on Metal4 and Metal2.
  # The H-tree's other nets keep their wires.
  set tree [htree_route_nets]
  set others [lmap net [htree_route_corridor_nets $changed] {
    if {$net in $tree} {
      continue
    }
    set net
  }]
  puts "$stage: [llength $others] other nets with Metal5 or TopMetal1 guides in their corridors, to be routed again after them"
  foreach net [concat $changed $others] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  htree_route_global global_route $changed $others
  htree_route_report_guides $stage $changed
  detailed_route {*}$detailed_args
  set after [htree_route_snapshot]
  foreach net $changed {
    puts "$stage: H-tree net [$net getName] routed again, [htree_route_shapes [dict get $after [$net getName]]]"
  }
  return [lmap net $changed {$net getName}]
}
