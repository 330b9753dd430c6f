# Top power grid

# Connect cells, SRAMs and lanes to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows: Metal1 rails joined to TopMetal1 straps, under TopMetal2 straps across the whole die, whose west and east ends are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 60.0 -extend_to_boundary

# Feed the south corridor's rows from a strap pair of their own. The main straps start above it,
# over the lanes, so the TopMetal1 stubs in the corridor had nothing to join, and the trunk
# buffers there drew their current along 1.1 mm of Metal1 rail (8.6% drop in the flow's report).
# The two straps are wider than 5 um and run the die's width side by side, so the kit's rule
# TM2.bR asks 5 um between them: they are 6 um apart.
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 6.0 -pitch 100.0 -offset 5.0 -number_of_straps 1 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins join the TopMetal2 straps above them
define_pdn_grid -name lane -macro -cells {ftrk_lane} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
define_pdn_grid -name sram -macro -cells $srams -orient {R0 R180 MX MY} -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned SRAMs: their Metal4 pins run east to west, so the TopMetal1 straps cross them directly
define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
