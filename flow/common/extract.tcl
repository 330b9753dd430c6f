# Parasitics of a routed database at each corner of CORNERS, in a session of its own, for
# eco_read_parasitics (flow/common/eco_steps.tcl): EXTRACT_ODB is the database, and each corner's
# SPEF goes to EXTRACT_STEM_corner.spef.
#
# The kit's OpenRCX rules and cut resistances (the platform's LEF gives a tenth of them), and the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.
# adjust_rc scales by the ratio of its factor to the one that it last applied (run record
# Closure-8), and in a session that extracts once, each factor is given as it stands.
read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach corner $::env(CORNERS) {
  switch -- $corner {
    slow {set factor 1.12}
    fast {set factor 0.88}
    default {error "extract: no capacitance factor for corner $corner"}
  }
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_STEM)_$corner.spef
  puts "extract: wrote $::env(EXTRACT_STEM)_$corner.spef (capacitance x $factor)"
}
