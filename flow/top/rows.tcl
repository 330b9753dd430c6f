# Top rows

# Cut rows under the lanes, the SRAMs and their halos
puts "rows: cutting rows around macros with a $::env(TOP_SRAM_HALO) um halo"
cut_rows -halo_width_x $::env(TOP_SRAM_HALO) -halo_width_y $::env(TOP_SRAM_HALO)

# Trim rows that still reach into a lane. Where a lane's halo overlaps an SRAM's, cut_rows left
# rows across the lane's northeast corner, and their rails shorted to its Metal1.
set block [ord::get_db_block]
set halo [expr {round($::env(TOP_SRAM_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ftrk_lane"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - $halo || [$row_box yMin] >= [$box yMax] + $halo} {
      continue
    }
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    foreach {start end suffix} [list $row_left $left a [expr {$right + ($pitch - ($right - $row_left) % $pitch) % $pitch}] $row_right b] {
      set sites [expr {($end - $start) / $pitch}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$suffix $site $start $row_y $orient HORIZONTAL $sites $pitch
      }
    }
    puts "rows: trimmed $name out of [$inst getName]"
  }
}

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
