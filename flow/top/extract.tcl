# Parasitics of a routed database at the slow and the fast corner, in a session of its own, for
# flow/top/eco_trim.tcl. OpenRCX rewrites the wires that it reads, and a detailed route in the
# same session then stops on them (DRT-1010, a non-orthogonal wire, at ports and macro pins), so
# the stage that routes again reads these files and never extracts before its route.
#
# The kit's OpenRCX rules and cut resistances (the platform's LEF gives a tenth of them), and the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does. Each
# factor is given as it stands, since adjust_rc scales by the ratio of its factor to the one
# that it last applied (run record Closure-8).
read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach corner {slow fast} {
  set factor [expr {$corner eq "slow" ? 1.12 : 0.88}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_STEM)_$corner.spef
  puts "extract: wrote $::env(EXTRACT_STEM)_$corner.spef (capacitance x $factor)"
}
