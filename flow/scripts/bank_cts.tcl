set build $::env(BANK_BUILD)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count 8
read_db $build/3_place.odb

# constraints
read_checked_sdc flow/sdc/rsi_bank_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-M6 -clock M4-M6
# every cell keeps one free site on each side, as in placement
set_placement_padding -global -left 1 -right 1

# The platform's clock wire model is an average over all layers. The tree is routed
# on M5 and M6, so it is built and timed with M5's resistance.
set_wire_rc -clock -layer M5

# clock tree
# The tree builder puts macros on a separate tree of their own, which would clock the
# SRAMs well ahead of the flip-flops that launch their inputs. The SRAM clock pins are
# taken off the net for the build and joined to the register tree afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

upsize_clock_gates
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels

set root_net [clock_input_buffer core_clk]

# port budgets count from the built tree
set ::clock_tree_built 1
clear_port_delays core_clk
read_checked_sdc flow/sdc/rsi_bank_func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en is static in function mode and switches only in shift mode, at the 100 MHz
# scan clock, where sign-off times it. The flow leaves it free, so that the shift paths
# into the scan inputs are timed and repaired, and bounds its own paths by one period of
# the scan clock instead of the function clock.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
estimate_parasitics -placement

# SRAM clocks
# Each SRAM gets a clock buffer of its own beside its pin, fed from the tree net that
# brings its clock 40 ps ahead of the median register. The early clock takes that much
# off the SRAM's 50 ps input hold, which would otherwise need about five buffers on
# every input, and gives it to the read path into the registers.
set arrivals [lsort -real [lmap pin [get_pins -hierarchical */CLK] {get_property $pin arrival_max_rise}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set index 0
foreach pin $sram_clock_pins {
  attach_at_arrival $pin $root_net [expr {$median - 65}] 150 sram_clock_buffer_$index
  incr index
}
puts [format "clock: median register arrival %.1f ps" $median]

# scan chains by clock leaf
for {set chain 0} {$chain < 4} {incr chain} {
  scan_restitch_by_leaf "scan_in\[$chain\]" "scan_out\[$chain\]"
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# setup and hold repair
# Hold is repaired with 8 ps to spare at the fast corner, because timing inside a bank
# reads a few picoseconds worse in the flat hierarchy than alone. A larger margin would
# put a buffer into almost every scan path.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_connections
check_constraints
write_db $build/4_cts.odb

# clock and slack report
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
