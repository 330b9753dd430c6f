# Lane timing repair after the tree

source flow/common/gate_balance.tcl
source flow/common/post_cts.tcl
