set build $::env(REPAIR_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8

# fast corner alone
# Sign-off times each corner in a session of its own, with the extraction read before
# the constraints, so that at_mean_arrival picks the sketch link's reference register
# on the routed clock tree at FF. It read hold 4.2 ps worse there than the final stage
# on the sketch link's inputs into the intake entries (top-signoff-10). So hold is
# repaired once more in a session that reads the same way.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(BANK_VIEWS)/rsi_bank_fast.lib
read_db $build/5_4_reconnect.odb

# the extraction of the open-net check, made on this database
read_spef $build/5_4_open_after.txt.spef

set ::clock_tree_built 1
read_checked_sdc flow/sdc/rsi_index_func.sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_checked_sdc $::env(REVISION_SDC)
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# port buffers
# An output must come from a buffer, an inverter or a flip-flop, and an input must meet
# only such cells. The fabric reset pin now takes ahb_hreadyout and ahb_hresp straight
# from gates (top-signoff-10), so each such port gets a buffer beside its pin. An
# output's internal loads stay on the old net.
proc is_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && ![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]}
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set logic [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] == $output && [is_logic $iterm] ? $iterm : [continue]}}]
  if {[llength $logic] == 0} continue
  set name [regsub -all {\W} [$bterm getName] _]_port
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [$bterm getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if {$output} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  puts "port buffer: [$bterm getName]"
  incr port_buffers
}
puts "$port_buffers port buffers"

# The banks' arcs count as their views give them, as in sign-off. Setup at SS is not seen
# in this session, so the final stage and sign-off check it.
repair_timing -hold -hold_margin 2

# Only new and resized cells are legalized, so that the rest keep their wires.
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
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fast repair: [llength $changed] cells added or changed, [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_5_congestion.rpt

detailed_route -output_drc $build/5_5_fast_drc.rpt -droute_end_iter 64 -verbose 1
# detailed routing can take a net's wire away and count no fault for it (top-route-14)
if {![design_is_routed -verbose]} {
  detailed_route -output_drc $build/5_5_fast_drc_unrouted.rpt -droute_end_iter 64 -verbose 1
}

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
if {![design_is_routed -verbose]} {
  error "fast repair: nets left unrouted"
}
write_db $build/5_5_fast.odb
