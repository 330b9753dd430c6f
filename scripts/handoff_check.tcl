# Hand-off views read back

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set check $::env(CHECK)
puts "handoff-check: $design, $check"

# Read the kit's and the SRAMs' LEF, the lane's abstract in the top, and the level's own abstract
set kit_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
foreach sram $::env(SRAMS) {
  read_lef $sram_dir/lef/$sram.lef
}
if {[info exists ::env(LANE_DIR)]} {
  read_lef $::env(LANE_DIR)/ftrk_lane.lef
}
read_lef $views/$design.lef

# Find the abstract's supply pins
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff-check: $design.lef holds no macro $design"
}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}

proc compare_pins {what pins ports} {
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  if {[llength $extra] || [llength $missing]} {
    error "handoff-check: $what differs from the netlist's ports: [llength $extra] extra ([lrange $extra 0 4]), [llength $missing] missing ([lrange $missing 0 4])"
  }
  puts "handoff-check: $what has the netlist's [llength $ports] signal ports"
}

# Netlist with supply pins: every cell's supply pins must be joined, which only LEF knows of
if {$check eq "supply"} {
  read_verilog $views/${design}_power.v
  link_design $design
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "handoff-check: $open supply pins unconnected in ${design}_power.v"
  }
  puts "handoff-check: ${design}_power.v links with [llength [$block getInsts]] instances, every supply pin joined"
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach supply $supplies {
    if {$supply ni $ports} {
      error "handoff-check: ${design}_power.v has no port $supply"
    }
  }
  set ports [lsort [lmap port $ports { expr {$port in $supplies ? [continue] : $port} }]]

  # Check that the supply pins lie on the strap layer alone, and compare the signal pins with the ports
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ni $supplies} {
      lappend pins $name
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne [list $::env(SUPPLY_LAYER)]} {
      error "handoff-check: supply pin $name of $design.lef lies on [dict keys $layers], not on $::env(SUPPLY_LAYER) alone"
    }
    puts "handoff-check: supply pin $name on $::env(SUPPLY_LAYER)"
  }
  compare_pins "$design.lef" [lsort $pins] $ports
  exit
}

# Netlist, timing view, parasitics and SDC at one corner
set corner $::env(CORNER)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_${sram_corner}.lib
}
if {[info exists ::env(LANE_DIR)]} {
  read_liberty $::env(LANE_DIR)/ftrk_lane_$corner.lib
}
read_liberty $views/${design}_$corner.lib
read_verilog $views/$design.v
link_design $design

# Compare the timing view's pins with the netlist's ports
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set cell [get_lib_cells ${design}_$corner/$design]
set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend pins [get_name [$members next]]
    }
    $members finish
  } else {
    lappend pins [get_name $port]
  }
}
$iterator finish

# The timing view carries the supply pins as plain inputs, which the netlist leaves out
set pins [lmap pin $pins { expr {$pin in $supplies ? [continue] : $pin} }]
compare_pins "${design}_$corner.lib" [lsort $pins] $ports

# Read the SDC and the parasitics, and time the level
read_sdc $views/${design}_$::env(MODE).sdc
read_spef $views/${design}_$corner.spef
report_parasitic_annotation
puts "handoff-check: $design in $::env(MODE) at the $corner corner, setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
