# Flow checks before routing

set level $::env(LEVEL)
set odb $::env(STAGE_ODB)
set mode $::env(SIGNOFF_MODE)
set sdc [dict get {lane flow/lane/ftrk_lane.sdc top flow/top/ftrk.sdc} $level]
set failures 0
puts "check_flow: ftrk $level in mode $mode from $odb"

proc fail {message} {
  puts "check_flow: FAIL $message"
  incr ::failures
}

# Read the slow corner's views of every cell and macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  if {$name eq "ftrk_lane"} {
    read_liberty build/lane/ftrk_lane_slow.lib
  } else {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
  }
}

# Make every object query in the SDC fail on a name that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::check_flow_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {[llength [::check_flow_COMMAND {*}$flags -quiet $pattern]] == 0} {
        fail "$::sdc: COMMAND $pattern matches nothing"
      }
    }
    return [::check_flow_COMMAND {*}$args]
  }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::check_flow_$command ::$command
}

# Every endpoint must have a setup check. One left only without hold, by a hold false path on a reset or crossing, is fine.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    incr unconstrained
    if {$unconstrained <= 10} {
      puts "check_flow: $name has no setup check"
    }
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained endpoints without a setup check in mode $mode"
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid, in an orientation their LEF allows, and apart
set tech [ord::get_db_tech]
set grid [expr {[$tech getManufacturingGrid]}]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name at $x $y is off the manufacturing grid"
  }
  set master [$inst getMaster]
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    fail "$name is turned [$inst getOrient], which its LEF does not allow"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[string compare [$other getName] $name] > 0
        && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# Every supply pin must be on a supply net of its kind, and each grid must reach every cell
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# Judge the grid itself and its macros without the cells, since global placement leaves them off the rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: $level $mode FAILED with $failures faults"
  exit 1
}
puts "check_flow: $level $mode passed"
