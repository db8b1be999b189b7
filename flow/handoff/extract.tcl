# Parasitics of a routed level, for a sign-off folder that has none

read_db $::env(HANDOFF_DB)

# Give the cuts the platform's via resistance, which the technology LEF leaves out
foreach {layer kilohms} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3 V9 6.3e-3} {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: extracted $::env(HANDOFF_SPEF)"
