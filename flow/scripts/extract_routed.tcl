set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] asap7_views.tcl]
set_thread_count 8
if {$level eq "bank"} {
  set build $::env(BANK_BUILD)
} else {
  set build $::env(TOP_BUILD)
}
read_db $build/5_2_route.odb

# Extraction rewrites every wire of the database that it reads and drops the router's
# patches, so it runs in a session of its own and the repair stage reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
