# Top H-tree and timing repair after the tree

source flow/common/gate_balance.tcl
source flow/top/htree.tcl
source flow/common/post_cts.tcl
