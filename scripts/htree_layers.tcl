# H-tree layers of the top

set check htree_layers
set failures 0

proc fail {message} {
  puts "$::check: FAIL $message"
  incr ::failures
}

proc give_up {message} {
  puts "$::check: FAIL $message"
  exit 1
}

# Read the layout and the kind of route to judge
if {![info exists ::env(STAGE_ODB)] || ![file readable $::env(STAGE_ODB)]} {
  give_up "STAGE_ODB [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : {is not set and}}] does not exist"
}
set odb $::env(STAGE_ODB)
set source wires
if {[info exists ::env(HTREE_ROUTE)]} {
  set source $::env(HTREE_ROUTE)
}
if {$source ni {wires guides}} {
  give_up "HTREE_ROUTE $source is neither wires nor guides"
}
set report ""
if {[info exists ::env(HTREE_REPORT)]} {
  set report $::env(HTREE_REPORT)
}
puts "$check: the H-tree's $source in $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Routing layers in order, and the lowest that the tree may run on
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set lowest Metal5
if {$lowest ni $layers} {
  give_up "no routing layer $lowest in the layout's technology"
}
set allowed [lrange $layers [lsearch $layers $lowest] end]

# Wire below Metal5 counts as a landing where it lies within one routing cell of a pin of its
# net: the via stack down to a buffer's pin, the router's jogs beside it, and the short hop
# between two buffers or a buffer and a lane pin that stand in neighbouring cells
set reach [$block getGCellTileSize]
puts [format "$check: below %s only landings within %.2f um of a pin" $lowest [expr {$reach / double($dbu)}]]

# Pin boxes of a net, grown by the reach
proc pin_boxes {net} {
  set boxes {}
  foreach box [concat [lmap pin [$net getITerms] {$pin getBBox}] [lmap port [$net getBTerms] {$port getBBox}]] {
    lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
      [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
  }
  return $boxes
}

# Length of a straight segment that no grown pin box covers
proc uncovered {boxes x0 y0 x1 y1} {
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
    if {$start >= $end || $end <= $reached} {
      continue
    }
    if {$start > $reached} {
      incr free [expr {$start - $reached}]
    }
    set reached $end
  }
  return [expr {$free + max(0, $high - $reached)}]
}

# Lengths of a net's wires or guides by layer, with what lies below Metal5 off the pins,
# as a dict of layer lengths, the length off the pins and the count of shapes. A guide counts
# from the centre of its first routing cell to the centre of its last.
proc layer_lengths {net} {
  set lengths [dict create]
  set off 0
  set shapes 0
  set boxes [pin_boxes $net]
  if {$::source eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      set half [expr {min([$box dx], [$box dy]) / 2}]
      if {[$box dx] >= [$box dy]} {
        set segment [list [expr {[$box xMin] + $half}] [expr {[$box yMin] + $half}] [expr {[$box xMax] - $half}] [expr {[$box yMin] + $half}]]
      } else {
        set segment [list [expr {[$box xMin] + $half}] [expr {[$box yMin] + $half}] [expr {[$box xMin] + $half}] [expr {[$box yMax] - $half}]]
      }
      lassign $segment x0 y0 x1 y1
      dict incr lengths $name [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      incr shapes
      if {$name ni $::allowed} {
        incr off [uncovered $boxes $x0 $y0 $x1 $y1]
      }
    }
    return [list $lengths $off $shapes]
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return [list $lengths 0 0]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        lassign $last x0 y0
        lassign $point x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr shapes
        if {$layer ni $::allowed} {
          incr off [uncovered $boxes $x0 $y0 $x1 $y1]
        }
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      incr shapes
    }
  }
  $decoder -delete
  return [list $lengths $off $shapes]
}

# Follow the clock from each lane's clk pin back through buffers to the clk port. Every net on
# the way but the port's own, which joins the port's pin to the first buffer beside it, is the
# H-tree's: the trunk, the branches and the stubs into the lane clock pins.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  give_up "no clk port"
}
set tree {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  if {$inst eq "NULL"} {
    fail "no lane $lane"
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set path {}
  while {$net ne "NULL" && [llength $path] < 32 && $port ni [$net getBTerms]} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $port ni [$net getBTerms] || [llength $path] == 0} {
    fail "the clock of $lane does not lead back through buffers to the clk port"
    continue
  }
  set port_net $net
  foreach net [lreverse $path] {
    if {$net ni $tree} {
      lappend tree $net
    }
  }
}
if {[llength $tree] == 0} {
  give_up "no H-tree nets found"
}
puts "$check: [llength $tree] H-tree nets from the clk port's first buffer to the four lane clock pins"

# Measure each net and judge the tree's
set header [format "  %-30s" Net]
foreach layer $layers {
  append header [format " %9s" $layer]
}
append header [format " %9s  %s" "Off pins" Verdict]
set lines [list "H-tree layers, $source of $odb" \
  [format "Lengths in um%s; below %s only landings within %.2f um of a pin of the net are allowed" \
    [expr {$source eq "guides" ? ", guides from the centre of their first routing cell to that of their last" : ""}] $lowest [expr {$reach / double($dbu)}]] \
  "" "H-tree nets, from the clk port's first buffer to the lane clock pins" $header]
set totals [dict create]
set total_off 0
proc row {name lengths off verdict} {
  set text [format "  %-30s" $name]
  foreach layer $::layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    append text [format " %9.1f" [expr {$length / double($::dbu)}]]
  }
  append text [format " %9.1f  %s" [expr {$off / double($::dbu)}] $verdict]
  return $text
}
foreach net $tree {
  lassign [layer_lengths $net] lengths off shapes
  dict for {layer length} $lengths {
    dict incr totals $layer $length
  }
  incr total_off $off
  if {$shapes == 0} {
    set verdict "FAIL, no $source"
    fail "[$net getName] has no $source"
  } elseif {$off > 0} {
    set verdict "FAIL, below $lowest off the pins"
    fail [format "%s has %.1f um below %s away from its pins" [$net getName] [expr {$off / double($dbu)}] $lowest]
  } else {
    set verdict pass
  }
  lappend lines [row [$net getName] $lengths $off $verdict]
}
lappend lines [row Total $totals $total_off ""] "" "The clk port's net, from its pin to the first buffer, not judged" $header
if {[info exists port_net]} {
  lassign [layer_lengths $port_net] lengths off shapes
  lappend lines [row [$port_net getName] $lengths $off "port"]
}
lappend lines "" "Result: [expr {$failures ? "FAIL, $failures faults" : "pass"}]" ""

puts [join $lines "\n"]
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
}
if {$failures > 0} {
  puts "$check: FAILED with $failures faults"
  exit 1
}
puts "$check: passed"
