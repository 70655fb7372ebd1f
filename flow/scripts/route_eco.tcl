set level $::env(FLOW_LEVEL)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8

# The routed database is repaired once more on extracted parasitics. Global routing
# estimates the clock wires differently from extraction, so the last setup and hold
# misses only show here. The top reads the routed bank's views at this stage.
if {$level eq "bank"} {
  set build $::env(BANK_BUILD)
  set sdc flow/sdc/rsi_bank_func.sdc
  set top_layer M6
  # flat timing of the hierarchy reads hold inside a bank a few ps worse than the bank
  # alone, so the bank keeps that much more
  set hold_margin 8
} else {
  set build $::env(TOP_BUILD)
  set sdc flow/sdc/rsi_index_func.sdc
  set top_layer M7
  set hold_margin 4
  set ::sketch_link_budget 650
  read_liberty -corner slow $::env(BANK_VIEWS)/rsi_bank_slow.lib
  read_liberty -corner fast $::env(BANK_VIEWS)/rsi_bank_fast.lib
}
read_db $build/5_2_route.odb

# constraints as in routing
set ::clock_tree_built 1
read_checked_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {$level eq "bank"} {
  set_global_routing_layer_adjustment M2-M3 0.40
} else {
  set_global_routing_layer_adjustment M2-M3 0.25
}
set_global_routing_layer_adjustment M4-$top_layer 0.15

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells are legalized. The rest stay fixed while they do, so that
# their wires stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "repair: [llength $changed] cells added or changed"

# nets of those cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $nets] nets routed again"
# On the routed top, global routing of the repaired nets ended with overflow (GRT-0116),
# so it may leave overflow for detailed routing to resolve.
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt
detailed_route -output_drc $build/5_3_eco_drc.rpt \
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
write_db $build/5_3_eco.odb
