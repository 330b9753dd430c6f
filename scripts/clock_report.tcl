# Tap arrival report of the flat ftrk

set check clock_report
set flat_design_only 1

# Take the limits, which the environment can tighten but never loosen
proc limit {name default} {
  if {![info exists ::env($name)]} {
    return $default
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $default} {
    puts "$::check: FAIL $name $value is not a number at most $default"
    exit 1
  }
  return $value
}
set limits [dict create \
  tap_spread [limit CLOCK_TAP_SPREAD_NS 0.15] \
  insertion [limit CLOCK_INSERTION_NS 5.1] \
  skew [limit CLOCK_SKEW_NS 0.6]]

# Note every clock-path transition limit that the SDC sets
set clock_slew_limits {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set clocks [lmap clock [get_clocks [lindex $words 1]] {get_name $clock}]
    lappend ::clock_slew_limits [list [lindex $words 0] $clocks]
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] flat_timing.tcl]

# Take the arrival of the rising edge midway between early and late. With the SDC's 5% derates
# on both sides this is the arrival without derate.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Regional tap (clock_region_NAME) above a clock net, through buffers and clock gates, or ""
set ::region_of_net [dict create]
proc clock_region {net} {
  if {$net eq ""} {
    return ""
  }
  set name [get_full_name $net]
  if {[dict exists $::region_of_net $name]} {
    return [dict get $::region_of_net $name]
  }
  set region ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[regexp {^clock_region_(.*)$} $cell_name -> tap]} {
      set region $tap
    } else {
      foreach input {A CLK} {
        set pin [get_pins -quiet $cell_name/$input]
        if {$pin ne ""} {
          set region [clock_region [get_nets -quiet -of_objects $pin]]
          break
        }
      }
    }
  }
  dict set ::region_of_net $name $region
  return $region
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

set report_dir $checks_dir/clock_report
file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt
file delete -force $report
set lines [list "Mode $mode, corner $corner" "Parasitics: $top_spef, $lane_spef ($annotated_note)" ""]

foreach clock_name {clk cfg_clk} {
  set judged [expr {$clock_name eq "clk"}]

  # Find the arrival at each lane's tap, at the first cells on the lane's clock port
  lappend lines "Clock $clock_name, lane taps" [format "  %-8s %-40s %12s" Lane "Nearest load of the tap" "Arrival (ns)"]
  set taps {}
  foreach lane $lanes {
    set nearest ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$clock_name]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set time [arrival $pin]
      if {$time ne "" && ($nearest eq "" || $time < [lindex $nearest 1])} {
        set nearest [list [get_full_name $pin] $time]
      }
    }
    if {$nearest eq ""} {
      fail "no clock arrival at the $clock_name tap of $lane"
      continue
    }
    lappend taps [lindex $nearest 1]
    lappend lines [format "  %-8s %-40s %12.3f" $lane {*}$nearest]
  }
  if {[llength $taps] == [llength $lanes]} {
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    if {$judged} {
      lappend lines [format "  Spread %.3f ns, limit %.3f ns" $spread [dict get $limits tap_spread]]
      if {$spread > [dict get $limits tap_spread]} {
        fail [format "$clock_name tap spread %.3f ns over %.3f ns" $spread [dict get $limits tap_spread]]
      }
    } else {
      lappend lines [format "  Spread %.3f ns, no limit" $spread]
    }
  }
  lappend lines ""

  # Measure the insertion delay to every flop and SRAM clock pin, by level, and for the top
  # also by the regional tap that its clock comes through
  set sinks [dict create top {}]
  set regions [dict create]
  foreach lane $lanes {
    dict set sinks $lane {}
  }
  set everything {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set owner top
    regexp {^(u_lane\d+)/} [get_full_name $pin] -> owner
    dict lappend sinks $owner $time
    lappend everything $time
    if {$owner eq "top"} {
      set region [clock_region [get_nets -quiet -of_objects $pin]]
      if {$region ne ""} {
        dict lappend regions $region $time
      }
    }
  }
  if {[llength $everything] == 0} {
    fail "$clock_name reaches no register"
    continue
  }
  lappend lines "Clock $clock_name, insertion delay to flop and SRAM clock pins" \
    [format "  %-8s %8s %10s %10s %10s" Level Sinks "Min (ns)" "Mean (ns)" "Max (ns)"]
  dict set sinks all $everything
  dict for {owner times} $sinks {
    if {[llength $times] == 0} {
      fail "$clock_name reaches no register in $owner"
      continue
    }
    lappend lines [format "  %-8s %8d %10.3f %10.3f %10.3f" $owner {*}[statistics $times]]
  }
  if {[dict size $regions] > 0} {
    lappend lines "  Top regions, by tap" [format "  %-12s %8s %10s %10s %10s" Region Sinks "Min (ns)" "Mean (ns)" "Max (ns)"]
    foreach region [lsort [dict keys $regions]] {
      lappend lines [format "  %-12s %8d %10.3f %10.3f %10.3f" $region {*}[statistics [dict get $regions $region]]]
    }
  }
  lassign [statistics $everything] count earliest mean latest
  set skew [expr {$latest - $earliest}]
  if {$judged} {
    lappend lines [format "  Insertion %.3f ns at most, limit %.3f ns; mean %.3f ns" $latest [dict get $limits insertion] $mean]
    lappend lines [format "  Skew %.3f ns, limit %.3f ns" $skew [dict get $limits skew]]
    if {$latest > [dict get $limits insertion]} {
      fail [format "$clock_name insertion %.3f ns over %.3f ns" $latest [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
      fail [format "$clock_name skew %.3f ns over %.3f ns" $skew [dict get $limits skew]]
    }
  } else {
    lappend lines [format "  Insertion %.3f ns at most, mean %.3f ns, skew %.3f ns, no limits" $latest $mean $skew]
  }
  lappend lines ""
}

# Find the worst slew on the clock networks, at buffers, gates and clock pins
set worst ""
set over 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at clock pin [get_full_name $pin]"
    continue
  }
  if {$worst eq "" || $slew > [lindex $worst 1]} {
    set worst [list [get_full_name $pin] $slew]
  }
  foreach entry $clock_slew_limits {
    lassign $entry bound clocks
    if {$slew <= $bound} {
      continue
    }
    set applies 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        set applies 1
      }
    }
    if {$applies} {
      incr over
      if {$over <= 10} {
        fail [format "clock slew %.3f ns at %s over the SDC's %.3f ns" $slew [get_full_name $pin] $bound]
      }
    }
  }
}
if {$worst eq ""} {
  fail "no clock network pins found"
} else {
  lappend lines [format "Worst clock slew %.3f ns at %s" [lindex $worst 1] [lindex $worst 0]]
}
if {[llength $clock_slew_limits] == 0} {
  lappend lines "The SDC sets no clock-path transition limit, so none applies."
} else {
  lappend lines "Clock-path transition limits of the SDC: [join [lmap entry $clock_slew_limits {format {%s ns on %s} {*}$entry}] {, }]; $over pins over them"
}
lappend lines "" "Result: [expr {$failures ? "FAIL, $failures faults" : "pass"}]" ""

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {$failures > 0} {
  puts "$check: $mode $corner FAILED with $failures faults"
  exit 1
}
puts "$check: $mode $corner passed"
