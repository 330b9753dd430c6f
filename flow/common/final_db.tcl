# The flow's final database, DEF and netlist of a stage, without its final report: the steps
# that the flow's final report takes before it extracts and reports (load 6_1_fill, connect the
# supplies, write 6_final.odb, remove routing obstructions, write 6_final.def and 6_final.v).
# The ECO round and the top's last stage each print their own extracted slack, and sign-off
# and the own checks extract and judge the final layouts on their own, so the report's 7 to 9
# minutes at the top are left out of the build.
utl::set_metrics_stage "finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "final_db: wrote 6_final.odb, 6_final.def and 6_final.v in $::env(RESULTS_DIR)"
