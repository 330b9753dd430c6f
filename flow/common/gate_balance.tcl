# Gated branches of the clock tree

# At the top, the tree builder left the registers behind each clock gate up to 0.8 ns ahead of those on
# the free branch (a group mean of 3.77 ns against 4.56 ns at the slow corner). Delay each
# gate's clock pin by a chain of buffers until its group arrives within 80 ps of the free
# branch's mean. This moves the gate's own clock later as well, which its enable needs.
set block [ord::get_db_block]
set ::gate_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set ::gate_buffers 0

# Leaf nets of the tree below a net, following clock buffers down
proc clock_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return $leaves
  }
  set drives_sinks 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet]]
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} {
    lappend leaves [$net getName]
  }
  return $leaves
}

# Clock gates and the leaf nets of their branches
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set gates [$inst getName] [clock_leaves [[$inst findITerm GCLK] getNet]]
  }
}
set gated_nets {}
dict for {name leaves} $gates {
  foreach leaf $leaves {
    dict set gated_nets $leaf $name
  }
}

# Root of a clock net: up through buffers and clock gates to a region tap (clock_region_*)
# or a port. Gates are balanced against the free registers of their own root, since the
# top's regions are balanced against each other afterwards.
set ::clock_roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root $name
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match clock_region_* [$inst getName]] &&
        ([string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master])} {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {[$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

# Put one more buffer in front of a gate's clock pin, beside the gate
proc delay_gate {inst} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set input [$clock_pin getNet]
  set name "gate_balance_$::gate_buffers"
  incr ::gate_buffers
  set buffer [odb::dbInst_create $block $::gate_buffer $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
}

# Balance in rounds, at placement parasitics and the slow corner
set tolerance 0.08
set step 0.10
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement

  # Register arrivals by leaf net
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    dict lappend arrivals [[$iterm getNet] getName] $arrival
  }

  # Mean of the free branch under each root
  set totals [dict create]
  set counts [dict create]
  dict for {net values} $arrivals {
    if {![dict exists $gated_nets $net]} {
      set root [clock_root [$block findNet $net]]
      if {![dict exists $totals $root]} {
        dict set totals $root 0.0
      }
      foreach value $values {
        dict set totals $root [expr {[dict get $totals $root] + $value}]
        dict incr counts $root
      }
    }
  }
  if {[dict size $counts] == 0} {
    error "gate_balance: no register on the free branch of clk"
  }
  set targets [dict create]
  dict for {root count} $counts {
    dict set targets $root [expr {[dict get $totals $root] / $count}]
  }

  # Delay each early group by the buffers its lag calls for
  set added 0
  set latest_lag 0.0
  dict for {name leaves} $gates {
    set values {}
    foreach leaf $leaves {
      if {[dict exists $arrivals $leaf]} {
        lappend values {*}[dict get $arrivals $leaf]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set root [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    if {![dict exists $targets $root]} {
      continue
    }
    set lag [expr {[dict get $targets $root] - $mean}]
    set latest_lag [expr {max($latest_lag, $lag)}]
    if {$lag > $tolerance} {
      set inst [$block findInst $name]
      for {set buffer 0} {$buffer < max(1, int($lag / $step))} {incr buffer} {
        delay_gate $inst
        incr added
      }
    }
  }
  puts [format "gate_balance: round %d, %d free branches, latest gated group %.3f ns behind its own, %d buffers added" \
    $round [dict size $targets] $latest_lag $added]
  if {$added == 0} {
    break
  }
}
puts "gate_balance: $::gate_buffers buffers in front of [dict size $gates] clock gates"
