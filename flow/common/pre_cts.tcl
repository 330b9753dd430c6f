# Clock tree settings ahead of the tree builder

# Build the tree without non-default rules. The tree builder gives clock nets a rule of its
# own by default, and global routing then drops these rules one net at a time under
# congestion, restarting its congestion iterations after each. At the top, 237 such nets kept
# it iterating and left it overflowed; the lane's third pass showed the same loop.
set_cts_config -apply_ndr none
