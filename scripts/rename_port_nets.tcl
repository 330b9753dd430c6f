# Port net names of a routed database

# A net that keeps a port's name after the port moved to a buffer's output is written into the
# netlist as the port itself, which ties the inner driver to the port. Give each such net the
# name that flow/common/post_cts.tcl now gives it, and write the database and its netlist again.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  $net rename "${name}inner"
  puts "rename_port_nets: [$bterm getName] inner net renamed ${name}inner"
  incr renamed
}
puts "rename_port_nets: $renamed nets renamed"
write_db $::env(STAGE_ODB)
write_verilog [file rootname $::env(STAGE_ODB)].v
