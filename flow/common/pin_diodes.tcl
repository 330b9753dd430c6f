# Antenna diodes at the inputs of hardened blocks and SRAMs, ahead of legalization
#
# The flow's check_antennas sees the level's own wire and the gates of its standard cells
# only. A wire that ends on an input of a hardened block, or of an SRAM, charges gates inside
# that block, through the block's own wire, which no check of the level that routes it sees;
# the kit's antenna rule counts a driver or diode only from the metal that joins it to the gate.
# So every such input gets a diode of its own, joined by the lowest metal that the router uses:
#  - at each input port of this level, one beside the port's pin, and one beside each gate
#    that the port's net drives, so that the block is safe whatever the level above routes
#    to it;
#  - at each input pin of a hardened block or SRAM placed in this level, one beside the pin,
#    outside the macro, since the gates behind the pin are the macro's own.
# A clock input port counts as any other. The clock pins of macros are left alone: the tree's
# last buffer drives them from a short way off, and at the top the H-tree holds its nets to
# the lanes' clock pins to Metal5 and TopMetal1.
#
# The diodes are placed where they belong, over other cells; the legalization that follows
# in the calling stage moves each to the nearest free site.

# Stage scripts are sourced inside a procedure, and the constraints set globals such as core,
# so all names here are local to the procedures of the namespace pin_diodes.
namespace eval pin_diodes {}

proc pin_diodes::clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

# A diode on the net, its lower left corner at x y (database units), kept inside the core
proc pin_diodes::add {state_name net x y} {
  upvar 1 $state_name state
  set master $state(master)
  set core $state(core)
  set x [clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  set inst [odb::dbInst_create $state(block) $master "pin_diode_$state(count)"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr state(count)
}

proc pin_diodes::signal_net {net clocks} {
  set skip [expr {$clocks ? {POWER GROUND} : {POWER GROUND CLOCK}}]
  return [expr {$net ne "NULL" && [$net getSigType] ni $skip}]
}

proc pin_diodes::is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc pin_diodes::run {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "pin_diodes: no master sg13g2_antennanp"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  array set state [list block $block master $master core [$block getCoreArea] count 0]

  # Input ports of this level: beside the pin, and beside every gate on the port's net
  set ports 0
  set gates 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![signal_net $net 1]} {
      continue
    }
    set box [$bterm getBBox]
    add state $net [expr {([$box xMin] + [$box xMax] - $width) / 2}] [expr {([$box yMin] + [$box yMax] - $height) / 2}]
    incr ports
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [is_diode $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      add state $net [expr {$x + [[$inst getMaster] getWidth]}] $y
      incr gates
    }
  }

  # Input pins of hardened blocks and SRAMs: beside the pin, just outside the macro's nearest edge
  set macro_pins 0
  set offset [expr {round(1.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || ![signal_net $net 0]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
      set y [expr {([$box yMin] + [$box yMax] - $height) / 2}]
      set edges [list \
        [list [expr {[$box xMin] - [$outline xMin]}] west] \
        [list [expr {[$outline xMax] - [$box xMax]}] east] \
        [list [expr {[$box yMin] - [$outline yMin]}] south] \
        [list [expr {[$outline yMax] - [$box yMax]}] north]]
      switch [lindex [lsort -integer -index 0 $edges] 0 1] {
        west  { set x [expr {[$outline xMin] - $offset - $width}] }
        east  { set x [expr {[$outline xMax] + $offset}] }
        south { set y [expr {[$outline yMin] - $offset - $height}] }
        north { set y [expr {[$outline yMax] + $offset}] }
      }
      add state $net $x $y
      incr macro_pins
    }
  }
  puts "pin_diodes: $state(count) diodes, $ports beside input ports, $gates beside the gates that they drive, $macro_pins beside macro input pins"
}

pin_diodes::run
