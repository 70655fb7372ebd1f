set level $::env(FLOW_LEVEL)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8

# The routed database is repaired once more on extracted parasitics. Global routing
# estimates the clock wires differently from extraction, so the last setup and hold
# misses only show here. The top reads the routed bank's views at this stage, and the
# SPEF comes from a session of its own (extract_routed.tcl).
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
read_spef $build/5_2_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# cells and connections before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] ,]
}

# saved wires
# Timing repair drops the wires of nets whose moves it tries and undoes, and incremental
# global routing drops the wires of every net that it marks. Each routed net's wire and
# guides are therefore copied first, and put back afterwards on nets whose pins and cells
# are unchanged.
# the copies belong to no net, which ODB-0062 reports for each of them
suppress_message ODB 62
proc save_routes {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] [list $copy [net_pins $net] $guides]
  }
  return $saved
}

proc restore_routes {block saved changed} {
  set restored 0
  dict for {name route} $saved {
    lassign $route copy pins guides
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
      set unchanged 1
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set unchanged 0
        }
      }
      if {$unchanged} {
        [odb::dbWire_create $net] append $copy
        $net clearGuides
        foreach guide $guides {
          lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
          set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
          $new_guide setIsConnectedToTerm $to_term
          $new_guide setIsJumper $jumper
        }
        incr restored
      }
    }
    odb::dbWire_destroy $copy
  }
  return $restored
}

# repair
# On the routed database, buffering and buffer removal fail to rebuild trees from the
# global routes (RSZ-0074), so setup is repaired by sizing, swapping and cloning only.
remove_fillers
global_route -start_incremental
set saved [save_routes $block]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells are legalized. The rest stay fixed while they do, so that
# their wires stay valid. Should that fail for lack of room, every cell may move.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$legal != 0} {
  puts "repair: legalization with fixed cells failed ($message), legalizing all"
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    dict set changed $name 1
  }
}
check_placement -verbose
puts "repair: [dict size $changed] cells added or changed"

# routing of the changed nets
# On the routed top, global routing of the repaired nets ended with overflow (GRT-0116),
# so it may leave overflow for detailed routing to resolve.
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt
puts "repair: wires of [restore_routes $block $saved $changed] unchanged nets put back"
detailed_route -output_drc $build/5_3_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
# a net without guides is left unrouted without a fault
if {![design_is_routed -verbose]} {
  error "repair: nets left unrouted"
}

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
