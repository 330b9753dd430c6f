# Lane rows

# Cut rows under the SRAMs and their halos
puts "rows: cutting rows around SRAMs with a $::env(LANE_SRAM_HALO) um halo"
cut_rows -halo_width_x $::env(LANE_SRAM_HALO) -halo_width_y $::env(LANE_SRAM_HALO)

# Keep a band beside the pin edge free of logic. Hold repair puts up to eight delay cells and a
# port buffer on each input there, and with the logic packed up to the edge they were legalized
# up to 180 um away, on long wires that cost the inputs 2.7 ns of setup. The blockage is soft,
# so detailed placement can still put repair cells in it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set low ""
set high ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set y [[$bpin getBBox] yMin]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
}
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [expr {[$core xMax] - $band}] [expr {$low - $margin}] [$core xMax] [expr {min($high + $margin, [$core yMax])}]]
$blockage setSoft
puts [format "rows: soft placement blockage 40 um wide beside the pins, y %.2f to %.2f um" [expr {($low - $margin) / double($dbu)}] [expr {min($high + $margin, [$core yMax]) / double($dbu)}]]
