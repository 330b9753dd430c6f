# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that drives a net, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set source [$iterm getNet]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan_stitch: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Remove a net whose only other connection is a tie cell
proc drop_tied_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# The net after a port's input buffer, or the port's own net where it has none
proc buffered_input {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The pin that the chain's last flop must drive: an output buffer's input, else the port or block pin itself
proc chain_end {name} {
  set block [ord::get_db_block]
  if {[string first / $name] > 0} {
    lassign [split $name /] inst_name pin_name
    return [pin_of [$block findInst $inst_name] $pin_name]
  }
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

# Collect scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[pin_of $inst CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Order a chain by placement, in columns of rows walked back and forth
proc serpentine {members band} {
  set ordered {}
  set forward 1
  set by_row [dict create]
  foreach member $members {
    dict lappend by_row [expr {int([lindex $member 2] / $band)}] $member
  }
  foreach row [lsort -integer [dict keys $by_row]] {
    set sorted [lsort -real -index 1 [dict get $by_row $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Stitch each planned chain: clock port, chain numbers, and where the last flop ends
set chains 0
foreach {clock numbers} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $numbers]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  foreach number $numbers {
    set column [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set ordered [serpentine $column 20.0]

    # Keep a synchronizer's first stage off the chain end, so that its output feeds only the second stage
    set last [lindex $ordered end]
    if {[string match *sync*stage1* [[lindex $last 0] getName]]} {
      for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match *sync*stage1* [[lindex [lindex $ordered $i] 0] getName]]} {
          set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
          break
        }
      }
    }

    set input [$block findBTerm "scan_in\[$number\]"]
    set previous [buffered_input $input]
    set start $previous
    foreach member $ordered {
      set inst [lindex $member 0]
      [pin_of $inst SCD] connect $previous
      set previous [[pin_of $inst Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [pin_of $inst Q] connect $previous
      }
    }

    # End on the chain's output port, or on the pin named for it where the chain runs on through a block
    set end_name "scan_out\[$number\]"
    if {[info exists ::env(SCAN_CHAIN_ENDS)] && [dict exists $::env(SCAN_CHAIN_ENDS) $number]} {
      set end_name [dict get $::env(SCAN_CHAIN_ENDS) $number]
    }
    set end [chain_end $end_name]
    set replaced [$end getNet]
    $end disconnect
    $end connect $previous
    drop_tied_net $replaced

    # Buffer the scan input at its port where synthesis left it unread
    if {$start eq [$input getNet]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_in_${number}_buffer"]
      set buffered [odb::dbNet_create $block "scan_in_${number}_buffered"]
      foreach load [$start getITerms] {
        $load disconnect
        $load connect $buffered
      }
      [$buffer findITerm A] connect $start
      [$buffer findITerm X] connect $buffered
      set box [$input getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }

    puts "scan_stitch: chain $number on $clock, [llength $ordered] flops, ends at $end_name"
    incr chains
  }
  if {[llength $members] > 0} {
    error "scan_stitch: [llength $members] flops on $clock left over"
  }
}
puts "scan_stitch: $chains chains"

# Join new cells to the supplies
global_connect
