source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
set_thread_count 8
read_liberty -corner slow $::env(BANK_VIEWS)/rsi_bank_slow.lib
read_liberty -corner fast $::env(BANK_VIEWS)/rsi_bank_fast.lib
read_db $::env(OPEN_DB)

# nets whose extracted wire misses one of their pins
# Parasitics annotated by the extraction itself show no partial net. Read back from the
# SPEF, a net whose wire misses a pin counts as partially annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OPEN_LIST).spef
read_spef $::env(OPEN_LIST).spef
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $report -> count listing]} {
  puts $report
  error "the annotation report has no line for partially unannotated drivers"
}
set nets {}
foreach line [split $listing \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $driver]]]
  }
}
if {[llength $nets] != $count} {
  error "$count partially unannotated drivers, [llength $nets] read"
}
puts "open nets: [llength $nets] $nets"
set list [open $::env(OPEN_LIST) w]
puts -nonewline $list [join $nets \n]
close $list
