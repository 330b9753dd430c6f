# Top lane and SRAM placement

source flow/common/macro_place.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set halo $::env(TOP_SRAM_HALO)
set corridor $::env(TOP_CORRIDOR)
set arm_width $::env(TOP_ARM_WIDTH)
set arm_height $::env(TOP_ARM_HEIGHT)

# Place the lanes in the quadrants, mirrored so that each lane's pins face the die centre
lassign [placed_size [find_macro u_lane0] R0] lane_width lane_height
set arm_bottom [expr {$corridor + $lane_height}]
set arm_top [expr {$arm_bottom + $arm_height}]
set east_quadrant [expr {$lane_width + $arm_width}]
place_at [find_macro u_lane0] 0.0 $corridor R0
place_at [find_macro u_lane1] 0.0 $arm_top MX
place_at [find_macro u_lane2] $east_quadrant $arm_top R180
place_at [find_macro u_lane3] $east_quadrant $corridor MY

# Place the pixel line SRAM at the west end of the north row and a tensor line SRAM beside it,
# and the other tensor line SRAM at the east end of the south row, all with their pins facing
# the logic strip between the rows. With the pixel SRAM turned across both rows between the
# tensors, the corners beside it were closed off and held empty squares of up to 85 um
# (layout-check-6). The south row's west end now stays open to the strip and to the west pins.
set pixels [find_macro *u_sram_pixels*]
lassign [placed_size $pixels R0] width height
set pixels_left [on_grid $halo 0.48]
place_at $pixels $pixels_left [on_grid [expr {$arm_top - $height}] 0.42] R0
set tensor0 [find_macro *u_sram_tensor0*]
place_at $tensor0 [on_grid [expr {$pixels_left + $width + 2.0 * $halo}] 0.48] [on_grid [expr {$arm_top - $height}] 0.42] R0
set tensor1 [find_macro *u_sram_tensor1*]
lassign [placed_size $tensor1 MX] width height
place_at $tensor1 [on_grid [expr {$lane_width - $halo - $width}] 0.48] [on_grid $arm_bottom 0.42] MX

# Place the score line SRAM turned in the west half of the south arm, pins facing east. It
# stands two halos off the lane, because lane 0's clock pin faces it and its clock wire
# comes down to the pin in that channel, which holds no rows.
set scores [find_macro *u_sram_scores*]
place_at $scores [on_grid [expr {$lane_width + 2.0 * $halo + 0.16}] 0.48] [on_grid [expr {$corridor + $halo}] 0.42] R90

# Place the correspondence table and solver scratch in the north and south rows of the east arm, pins facing each other
set table_left [on_grid [expr {$east_quadrant + 40.0}] 0.48]
set table [find_macro *u_table*]
lassign [placed_size $table R0] width height
place_at $table $table_left [on_grid [expr {$arm_top - $height}] 0.42] R0
place_at [find_macro *u_sram_scratch*] $table_left [on_grid $arm_bottom 0.42] MX
