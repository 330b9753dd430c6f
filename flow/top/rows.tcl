# Top rows

# Cut rows under the lanes, the SRAMs and their halos
puts "rows: cutting rows around macros with a $::env(TOP_SRAM_HALO) um halo"
cut_rows -halo_width_x $::env(TOP_SRAM_HALO) -halo_width_y $::env(TOP_SRAM_HALO)

# Keep the placer out of the corridor under the lanes. The corridor exists for the clock
# trunk, and cells placed there under lane 3 could leave only sideways, which overflowed global
# routing across the lane. The blockages are soft, so the trunk buffers and repair cells can
# still be legalized there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set corridor_top [expr {round($::env(TOP_CORRIDOR) * $dbu)}]
set lane_width [expr {($die_right - round($::env(TOP_ARM_WIDTH) * $dbu)) / 2}]
foreach {left right} [list 0 $lane_width [expr {$die_right - $lane_width}] $die_right] {
  set blockage [odb::dbBlockage_create $block $left 0 $right $corridor_top]
  $blockage setSoft
  puts [format "rows: soft placement blockage over the corridor from %.2f to %.2f um" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
