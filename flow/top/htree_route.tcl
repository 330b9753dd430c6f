# Routing of the H-tree's own nets on Metal5 and TopMetal1: procedures that global routing
# (flow/top/pre_global_route.tcl) and the routed top's ECO stages (flow/top/htree_mend.tcl)
# share.
#
# The router holds signal nets to one layer range and clock nets between buffers to another,
# but has no range for single nets, and a clock range of Metal5 to TopMetal1 put all 3,900
# nets of the tree there and overflowed. So the H-tree's own nets, the trunk from the clk
# port's first buffer to the root and the branches from the root to the lane clock pins, are
# routed alone with both ranges raised to Metal5 and TopMetal1 while they are. The region
# branches and the rest of the tree keep the full route's layers.

# The H-tree's own nets: from each lane's clock pin back through buffers to the net of the clk
# port, which is not one of them
proc htree_route_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set nets {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set net [[[$block findInst $lane] findITerm clk] getNet]
    for {set step 0} {$net ne $port_net} {incr step} {
      set driver [$net getFirstOutput]
      if {$step > 32 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "htree_route: the clock of $lane does not lead back through buffers to the clk port"
      }
      if {$net ni $nets} {
        lappend nets $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

# The H-tree nets that break the layer rule of the H-tree layer check (scripts/htree_layers.tcl):
# no wire, or wire below Metal5 that leaves the box of every pin of the net grown by a routing
# cell. A net that the router only moved on Metal5 and TopMetal1 passes. A net whose wire does
# not join all its pins is open and counts as well: a wire that touches every pin can still be
# broken between them.
proc htree_route_strays {} {
  set tile [[ord::get_db_block] getGCellTileSize]
  set strays {}
  foreach net [htree_route_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend strays $net
      continue
    }
    set boxes [lmap pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      list [expr {[$box xMin] - $tile}] [expr {[$box yMin] - $tile}] [expr {[$box xMax] + $tile}] [expr {[$box yMax] + $tile}]
    }]
    if {[htree_route_off_pins $wire $boxes] > 0} {
      lappend strays $net
      continue
    }
    set apart [htree_route_open_pins $net]
    if {[llength $apart] > 0} {
      puts "htree_route: [$net getName] open, its wire does not join [join $apart {, }] to the rest of the net"
      lappend strays $net
    }
  }
  return $strays
}

# Pins of a net that its wire's shapes do not join to the net's first pin. Shapes join where
# they overlap or touch on one layer, and through the layers of a via. The wire's own junctions
# are not taken as joins, nor are its short and virtual connections, since sign-off's routing
# check sees only the metal.
proc htree_route_open_pins {net} {
  set name [$net getName]
  set shapes [htree_route_wire_shapes $net]
  set count [llength $shapes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }

  # Pin shapes
  set pins {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set boxes [htree_route_iterm_shapes $iterm]
    if {[llength $boxes] == 0} {
      error "htree_route: $name pin $label has no shapes to check"
    }
    lappend pins $label [llength $shapes] [llength $boxes]
    lappend shapes {*}$boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
      }
    }
    if {[llength $boxes] == 0} {
      error "htree_route: $name port [$bterm getName] has no shapes to check"
    }
    lappend pins [$bterm getName] [llength $shapes] [llength $boxes]
    lappend shapes {*}$boxes
  }
  if {[llength $pins] < 6} {
    return {}
  }
  for {set index [llength $parent]} {$index < [llength $shapes]} {incr index} {
    lappend parent $index
  }

  # Joins by via and by overlap
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    lassign [lindex $shapes $index] layer left bottom right top via
    if {$via ne ""} {
      htree_route_join parent $index $via
    }
    for {set other [expr {$index + 1}]} {$other < [llength $shapes]} {incr other} {
      lassign [lindex $shapes $other] other_layer other_left other_bottom other_right other_top
      if {$layer eq $other_layer && $left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top} {
        htree_route_join parent $index $other
      }
    }
  }

  # Pins apart from the first
  set roots {}
  foreach {label first size} $pins {
    set reached {}
    for {set index $first} {$index < $first + $size} {incr index} {
      lappend reached [htree_route_root parent $index]
    }
    lappend roots $label $reached
  }
  set home [lindex $roots 1]
  set apart {}
  foreach {label reached} [lrange $roots 2 end] {
    set joined 0
    foreach root $reached {
      if {$root in $home} {
        set joined 1
      }
    }
    if {!$joined} {
      lappend apart $label
    }
  }
  return $apart
}

proc htree_route_root {parent_name index} {
  upvar 1 $parent_name parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc htree_route_join {parent_name first second} {
  upvar 1 $parent_name parent
  set first [htree_route_root parent $first]
  set second [htree_route_root parent $second]
  if {$first != $second} {
    lset parent [expr {max($first, $second)}] [expr {min($first, $second)}]
  }
}

# Shapes of a net's wire as {layer left bottom right top via}, where via names another shape of
# the same via. A segment runs half its width past each end unless the wire gives an extension.
proc htree_route_wire_shapes {net} {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "htree_route: $name has no wire to check"
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  set virtual 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
        set virtual [expr {$opcode == $::odb::dbWireDecoder_VWIRE}]
      } \
      $::odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set half [expr {$width / 2}]
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set point [list $x $y $half]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {$last ne "" && !$virtual} {
          lassign $last x0 y0 ext0
          lassign $point x1 y1 ext1
          if {$x0 != $x1 && $y0 != $y1} {
            error "htree_route: $name has a diagonal segment from $x0 $y0 to $x1 $y1"
          }
          if {$x0 > $x1 || $y0 > $y1} {
            lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
          }
          if {$y0 == $y1} {
            lappend shapes [list [$layer getName] [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}] {}]
          } else {
            lappend shapes [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}] {}]
          }
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$last eq ""} {
          error "htree_route: $name has via [$via getName] with no point before it"
        }
        lassign $last x y
        set first [llength $shapes]
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $first]
        }
        set layer [$decoder getLayer]
        set last [list $x $y [expr {[$layer getWidth] / 2}]]
      } \
      $::odb::dbWireDecoder_RECT {
        # The Tcl interface cannot return the rectangle's corners, so they are read from the
        # wire's data: four offsets from the last point, after the rectangle's opcode.
        set index [$decoder getJunctionId]
        if {$last eq "" || [$wire getOpcode [expr {$index + 1}]] != [$wire getOpcode [expr {$index + 2}]] \
          || [$wire getOpcode [expr {$index + 2}]] != [$wire getOpcode [expr {$index + 3}]]} {
          error "htree_route: $name has a rectangle at wire index $index that cannot be decoded"
        }
        lassign $last x y
        lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] left bottom right top
        lappend shapes [list [$layer getName] [expr {$x + min($left, $right)}] [expr {$y + min($bottom, $top)}] \
          [expr {$x + max($left, $right)}] [expr {$y + max($bottom, $top)}] {}]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      default {
        $decoder -delete
        error "htree_route: $name has wire opcode $opcode, which the check does not decode"
      }
  }
  $decoder -delete
  return $shapes
}

# An instance pin's shapes in the block: each box of its master pin, mirrored and turned as the
# instance is, then moved to the instance's origin
proc htree_route_iterm_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch -- $orient {
          R0 { set point [list $x $y] }
          R90 { set point [list [expr {-$y}] $x] }
          R180 { set point [list [expr {-$x}] [expr {-$y}]] }
          R270 { set point [list $y [expr {-$x}]] }
          MY { set point [list [expr {-$x}] $y] }
          MX { set point [list $x [expr {-$y}]] }
          MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
          MXR90 { set point [list $y $x] }
          default { error "htree_route: [$inst getName] has orientation $orient" }
        }
        lappend corners [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
      }
      lassign $corners x0 y0 x1 y1
      lappend shapes [list [[$box getTechLayer] getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] {}]
    }
  }
  return $shapes
}

# Length of a wire below Metal5 that no box covers, measured as the layer check measures it
proc htree_route_off_pins {wire boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set off 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $layer ni {Metal5 TopMetal1 TopMetal2}} {
        lassign $last x0 y0
        lassign $point x1 y1
        set off [expr {$off + [htree_route_uncovered $boxes $x0 $y0 $x1 $y1]}]
      }
      set last $point
    }
  }
  $decoder -delete
  return $off
}

# Length of a straight segment outside every box
proc htree_route_uncovered {boxes x0 y0 x1 y1} {
  set horizontal [expr {$y0 == $y1}]
  set low [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
  set high [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
  set spans {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$horizontal && $y0 >= $bottom && $y0 <= $top} {
      lappend spans [list [expr {max($low, $left)}] [expr {min($high, $right)}]]
    } elseif {!$horizontal && $x0 >= $left && $x0 <= $right} {
      lappend spans [list [expr {max($low, $bottom)}] [expr {min($high, $top)}]]
    }
  }
  set free 0
  set reached $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start < $end && $end > $reached} {
      incr free [expr {max(0, $start - $reached)}]
      set reached $end
    }
  }
  return [expr {$free + max(0, $high - $reached)}]
}

# Other nets with Metal5 or TopMetal1 guides across the box of an H-tree net's pins, grown by
# a routing cell. TopMetal1 has about three tracks in a routing cell, fewer where power straps
# run, and where the full route had put other nets there, the router moved 245 um of two
# H-tree nets down to Metal4 rather than overflow.
proc htree_route_corridor_nets {nets} {
  set block [ord::get_db_block]
  set tile [$block getGCellTileSize]
  set boxes {}
  foreach net $nets {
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
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $nets} {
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
  return $others
}

# Global route of the given H-tree nets on Metal5 and TopMetal1, by the global router's
# incremental mode, which routes a net again only when its pins have changed: the loads of the
# nets come off in one session and go back in the next. The other nets given are taken up first
# and routed again after the H-tree in the usual ranges. grt names the global routing command.
proc htree_route_global {grt nets others} {
  set block [ord::get_db_block]
  set ranges [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
  set loads [dict create]
  $grt -start_incremental
  foreach net [concat $nets $others] {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        dict lappend loads $net $pin
        $pin disconnect
      }
    }
  }
  $grt -end_incremental

  # The H-tree on Metal5 and TopMetal1
  $grt -start_incremental
  foreach net $nets {
    foreach pin [dict get $loads $net] {
      $pin connect $net
    }
    dict unset loads $net
  }
  $grt -end_incremental
  $block setMinRoutingLayer [lindex $ranges 0]
  $block setMaxRoutingLayer [lindex $ranges 1]
  $block setMinLayerForClock [lindex $ranges 2]
  $block setMaxLayerForClock [lindex $ranges 3]

  # The other nets in the usual ranges
  if {[dict size $loads] > 0} {
    $grt -start_incremental
    dict for {net pins} $loads {
      foreach pin $pins {
        $pin connect $net
      }
    }
    $grt -end_incremental
  }
}

# Layers of each H-tree net's guides, one line a net
proc htree_route_report_guides {prefix nets} {
  foreach net $nets {
    set layers [dict create]
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    puts "$prefix: [$net getName] guides [lsort -stride 2 [dict get $layers]]"
  }
}
