# Hand-off abstract, netlists and parasitics

set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
file mkdir $out
puts "handoff: $design layout views from $::env(STAGE_ODB)"
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "handoff: $::env(STAGE_ODB) holds [$block getName], not $design"
}

# Write the abstract with its supply straps as pins
write_abstract_lef -bloat_occupied_layers $out/$design.lef.new

# Keep the supply pins on the strap layer alone. The writer also takes the ends of Metal1
# rails that touch the outline as pin shapes, where the chip grid must not join.
set supply_layer $::env(SUPPLY_LAYER)
set channel [open $out/$design.lef.new]
set lines [split [read $channel] \n]
close $channel
set kept {}
set supply 0
set layer ""
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(PIN|OBS|END \S)} $line]} {
    set supply 0
  } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
    set supply 1
  } elseif {$supply && [regexp {^\s*LAYER (\S+)} $line -> layer] && $layer ne $supply_layer} {
    continue
  } elseif {$supply && [regexp {^\s*RECT} $line] && $layer ne $supply_layer} {
    incr dropped
    continue
  }
  lappend kept $line
}
set channel [open $out/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $out/$design.lef.new
puts "handoff: wrote $out/$design.lef, supply pins on $supply_layer ($dropped shapes on other layers left out)"

# Write the netlist without and with supply pins, leaving out fill, decap and antenna cells as the flow's netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_power.v
puts "handoff: wrote $out/$design.v and $out/${design}_power.v without [llength $physical] physical cell types"

# Extract as sign-off does: the kit's OpenRCX rules with its cut resistances (the platform's
# LEF gives a tenth of them), and capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast one
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Write one SPEF for each corner. The factors of adjust_rc apply to the extracted values, not to
# those of the last call.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $out/${design}_$corner.spef
  puts "handoff: wrote $out/${design}_$corner.spef (capacitance x $factor)"
}
