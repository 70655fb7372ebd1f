set level $::env(FLOW_LEVEL)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8
if {$level eq "bank"} {
  set build $::env(BANK_BUILD)
  set sdc flow/sdc/rsi_bank_func.sdc
} else {
  set build $::env(TOP_BUILD)
  set sdc flow/sdc/rsi_index_func.sdc
  read_liberty -corner slow $::env(BANK_VIEWS)/rsi_bank_slow.lib
  read_liberty -corner fast $::env(BANK_VIEWS)/rsi_bank_fast.lib
}
# the top's repair stage is followed by a stage that routes open nets again
if {[info exists ::env(FINAL_DB)]} {
  read_db $::env(FINAL_DB)
} else {
  read_db $build/5_3_eco.odb
}

# hand-off files
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted parasitics
set ::clock_tree_built 1
read_checked_sdc $sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_checked_sdc $::env(REVISION_SDC)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# The extraction annotates only one of the two corners, which left the slow one without wire
# delays, so the report reads the written file back for each corner.
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# timing in function mode, both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# register clock arrivals
set arrivals [lsort -real [lmap pin [get_pins -hierarchical */CLK] {get_property $pin arrival_max_rise}]]
puts [format "clock pins: %d, arrival %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

# cells by threshold voltage
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
  dict incr counts $vt
}
puts "cells by threshold voltage: $counts"
report_design_area

# layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png
