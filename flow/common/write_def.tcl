# DEF of a stage

read_db $::env(STAGE_ODB)
write_def $::env(DEF_FILE)
puts "write_def: wrote $::env(DEF_FILE) from $::env(STAGE_ODB)"
