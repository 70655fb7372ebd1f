set build $::env(BANK_BUILD)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
set_thread_count 8
read_db $build/3_place.odb
read_sdc flow/sdc/rsi_bank_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# setup, worst at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold, worst at the fast corner, before hold repair
report_worst_slack -min -digits 1

# area, utilization and threshold voltages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%% (cells, taps and SRAMs over the core), standard cells alone %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $core_area}]]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
