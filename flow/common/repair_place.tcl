# Setup repair after placement

# Repair setup once the cells are placed, because repair_design leaves weak gates on long nets between the arms and the tree stage starts from this netlist
puts "repair_place: repairing setup"
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max -digits 3
