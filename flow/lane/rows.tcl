# Lane rows

# Cut rows under the SRAMs and their halos
puts "rows: cutting rows around SRAMs with a $::env(LANE_SRAM_HALO) um halo"
cut_rows -halo_width_x $::env(LANE_SRAM_HALO) -halo_width_y $::env(LANE_SRAM_HALO)
