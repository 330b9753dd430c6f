# Synthesized cell count

set level $::env(LEVEL)
set odb $::env(STAGE_ODB)
puts "report_synth: ftrk $level from $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by kind, buffers and ties apart from logic
set counts [dict create logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
set areas [dict create logic 0.0 flops 0.0 clock_gates 0.0 buffers 0.0 ties 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffers
  } elseif {[string match sg13g2_tie* $name]} {
    set kind ties
  } elseif {[string match sg13g2_slgcp_* $name] || [string match sg13g2_lgcp_* $name]} {
    set kind clock_gates
  } elseif {[$master isSequential]} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# Report
set cells [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts clock_gates]}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas flops] + [dict get $areas clock_gates]}]
foreach kind {logic flops clock_gates buffers ties macros} {
  puts [format "  %-12s %8d cells %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "report_synth: %s logic cells without buffers and ties %d, area %.1f um2" $level $cells $cell_area]
