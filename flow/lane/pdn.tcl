# Lane power grid

# Connect cells and SRAMs to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows: Metal1 rails joined to TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x16_c2_bm_bist} -orient {R0 R180 MX MY} -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned SRAMs: their Metal4 pins run east to west, so the TopMetal1 straps cross them directly
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_2P_512x16_c2_bm_bist} -orient {R90 R270 MXR90 MYR90} -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
