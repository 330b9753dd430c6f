# Timing repair after the clock tree

# Split every clock driver with more than 8 loads, since IHP's fanout limit holds on clock
# nets too and the tree builder can leave 16 on the root of a small gated branch. The driver
# keeps its 8 nearest loads, and each further group of 8, taken in order of distance, goes
# to a copy of the driver at the group's centre. Grouping by distance keeps a far sink off
# the driver's own wire, where one pin 900 um away broke the clock slew limit. A copy loads
# the net above, so repeat until no net is over.
proc clock_loads {net origin} {
  lassign $origin x0 y0
  set loads {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $pin]
    }
  }
  return [lsort -integer -index 0 $loads]
}
set block [ord::get_db_block]
set split 0
for {set pass 0} {$pass < 4} {incr pass} {
  set before $split
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set loads [clock_loads $net [$inst getLocation]]
    if {[llength $loads] <= 8} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set group_loads [lrange $loads $first [expr {$first + 7}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 1}]] / double([llength $group_loads]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 2}]] / double([llength $group_loads]))}]
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$split"]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set group [odb::dbNet_create $block "[$net getName]_split$split"]
      $group setSigType CLOCK
      [$copy findITerm X] connect $group
      foreach load $group_loads {
        set pin [lindex $load 3]
        $pin disconnect
        $pin connect $group
      }
      incr split
    }
    puts "post_cts: [$net getName] had [llength $loads] loads, now split in groups of 8 by distance"
  }
  if {$split == $before} {
    break
  }
}
puts "post_cts: $split driver copies added"

# Buffer every output port that a cell other than a buffer drives, as placement repair had
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "${name}output_buffer"]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}output"]
  $bterm disconnect

  # Rename the inner net when it carries the port's name, or the netlist ties both together
  if {[$net getName] eq [$bterm getName]} {
    $net rename "${name}inner"
  }
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  puts "post_cts: buffered output [$bterm getName]"
}

# Read the constraints again with the tree built, so that port budgets count from the propagated arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, add the antenna diodes at block and macro inputs
# (flow/common/pin_diodes.tcl), then legalize the new cells
repair_timing_helper
source flow/common/pin_diodes.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
