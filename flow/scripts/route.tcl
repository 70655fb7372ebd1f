set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8

# The bank routes on M2 to M6 and leaves M7 to the top, whose signals reach M7. The
# clock stays off M2 and M3, which the pin escapes crowd.
if {$level eq "bank"} {
  set build $::env(BANK_BUILD)
  set sdc flow/sdc/rsi_bank_func.sdc
  set top_layer M6
} else {
  set build $::env(TOP_BUILD)
  set sdc flow/sdc/rsi_index_func.sdc
  set top_layer M7
  # the sketch link closes to the next revision's budget, so the base keeps 50 ps
  set ::sketch_link_budget 650
  read_liberty -corner slow $::env(BANK_VIEWS)/rsi_bank_slow.lib
  read_liberty -corner fast $::env(BANK_VIEWS)/rsi_bank_fast.lib
}

set ::clock_tree_built 1
if {$stage eq "global"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_1_grt.odb
}
read_checked_sdc $sdc
unset_case_analysis [get_ports scan_en]
# scan_en is static in function mode and switches only in shift mode, at the 100 MHz
# scan clock, where sign-off times it. The flow leaves it free, so that the shift paths
# into the scan inputs are timed and repaired, and bounds its own paths by one period of
# the scan clock instead of the function clock.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# M2 and M3 keep part of their tracks for pin access. The layers above carry no pins;
# at 0.25 they stayed three quarters empty while M2 and M3 were full (run bank-route-4),
# so they keep less in reserve. In the bank, detailed routing then met most of its
# faults on M2 and M3 beside the cell pins (run bank-route-5), so there M2 and M3 keep
# 40% and the global router moves long connections up.
if {$level eq "bank"} {
  set_global_routing_layer_adjustment M2-M3 0.40
  # every cell keeps one free site on each side, as in placement
  set_placement_padding -global -left 1 -right 1
} else {
  set_global_routing_layer_adjustment M2-M3 0.25
}
set_global_routing_layer_adjustment M4-$top_layer 0.15

if {$stage eq "global"} {
  global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
  write_db $build/5_1_grt_unrepaired.odb
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} -digits 1

  # repair on routed parasitics
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 8
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
  check_placement -verbose

  global_connect
  check_supply_connections
  write_db $build/5_1_grt.odb

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build/5_1_congestion.png
  exit
}

# detailed routing, with fill and decap cells after it as in the stock flow
detailed_route -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1

# fill
set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

check_supply_connections
write_db $build/5_2_route.odb
