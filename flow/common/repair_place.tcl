# Setup repair after placement

# Drive every net into a lane from at least an sg13g2_buf_8 where its pins span more than
# 400 um. Placement's repair left sg13g2_buf_1 and buf_2 on such nets (a buf_2 drove 412 fF
# of wire into a lane's scan input, and a buf_1 the ring reset of a lane), and setup repair
# never sees the scan and bypassed reset paths, which the flow's runs leave untimed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach lane [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}] {
  if {$lane eq "NULL"} {
    continue
  }
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 400.0} {
      [$driver getInst] swapMaster $strong
      incr upsized
    }
  }
}
puts "repair_place: $upsized drivers of long nets into the lanes sized up to sg13g2_buf_8"

# Repair setup once the cells are placed, because repair_design leaves weak gates on long nets between the arms and the tree stage starts from this netlist
puts "repair_place: repairing setup"
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 3
