# Broken copies of the top's layout for the H-tree layer check

set case $::env(HTREE_BROKEN)
set odb $::env(STAGE_ODB)
set copy $::env(BROKEN_ODB)
puts "htree_broken: $case copy of $odb"
read_db $odb
set block [ord::get_db_block]

proc find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    puts "htree_broken: no [string tolower $kind] $name to break"
    exit 2
  }
  return $object
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

switch -- $case {
  lower {
    # Route the first trunk net on Metal3 and Metal2, from its driver's pin to its load's
    set net [[[find Inst htree_trunk_0] findITerm X] getNet]
    lassign [centre [[[find Inst htree_trunk_0] findITerm X] getBBox]] x0 y0
    lassign [centre [[[find Inst htree_trunk_1] findITerm A] getBBox]] x1 y1
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y0
    $encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
    $encoder addPoint $x1 $y0
    $encoder addPoint $x1 $y1
    $encoder end
    puts "htree_broken: [$net getName] now runs on Metal3 and Metal2"
  }
  unrouted {
    # Take the wires off the root's net
    set net [[[find Inst htree_root] findITerm X] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "htree_broken: [$net getName] has no wires"
  }
  unhooked {
    # Take lane 2's clock pin off its net, so that its branch cannot be followed
    set pin [[find Inst u_lane2] findITerm clk]
    $pin disconnect
    puts "htree_broken: u_lane2/clk taken off its net"
  }
  default {
    puts "htree_broken: unknown case $case"
    exit 2
  }
}
write_db $copy
puts "htree_broken: wrote $copy"
