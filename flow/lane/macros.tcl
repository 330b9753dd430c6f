# Lane SRAM placement

source flow/common/macro_place.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(LANE_SRAM_HALO)

set even [find_macro *u_sram_even*]
set odd [find_macro *u_sram_odd*]
set template [find_macro *u_sram_tmpl*]

# Place the even and odd row SRAMs side by side along the north edge, pins facing south into the datapath
lassign [placed_size $even R0] width height
set y [on_grid [expr {$core_top - $height}] 0.42]
place_at $even $core_left $y R0
place_at $odd [on_grid [expr {$core_left + $width + $halo}] 0.48] $y R0

# Place the template SRAM along the east edge at the south corner, turned so that its pins face west
lassign [placed_size $template R270] width height
place_at $template [on_grid [expr {$core_right - $width}] 0.48] $core_bottom R270
