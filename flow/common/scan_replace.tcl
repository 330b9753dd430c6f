# Scan flops

# Swap every flop for its scan twin before the power grid, since scan_replace crashes on IHP once the grid exists
puts "scan_replace: swapping flops for scan flops"
set_dft_config -clock_mixing no_mix
scan_replace

# Connect every scan enable now, so that timing sees the shift path from the start
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    $enable connect $scan_enable
    incr count
  }
}
puts "scan_replace: $count scan flops on scan_en"
