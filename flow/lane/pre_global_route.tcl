# Lane global routing settings

# Give Metal5 all but 5% of its tracks. The port buffers beside the pin edge fill the
# horizontal layers there, and after antenna repair the incremental route overflowed by one
# track in 19 routing cells with Metal5 at 15% and only 5% of it in use.
set_global_routing_layer_adjustment Metal5 0.05
