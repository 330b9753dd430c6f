# Top rows

# Cut rows under the lanes, the SRAMs and their halos
puts "rows: cutting rows around macros with a $::env(TOP_SRAM_HALO) um halo"
cut_rows -halo_width_x $::env(TOP_SRAM_HALO) -halo_width_y $::env(TOP_SRAM_HALO)
