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
if {$level ne "bank"} {
  # bank arcs counted fast for hold, as in the clock tree stage
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */rsi_bank]
}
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

# threshold voltage swaps
# The three flavours of a cell share one layout, so a swap leaves every wire in place and the
# routed database needs no new routing. Setup and slew misses take the fastest flavour on the
# failing path. Hold misses take a slower one on cells whose setup slack can afford it.
proc flavour {cell vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] "_ASAP7_75t_$vt" name
  return $name
}

proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} break
    # a port is no cell, and the clock tree's cells are kept as built
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]] && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# path objects do not outlive a netlist change, so every path is read before any swap
proc failing_cells {delay margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach cell [data_cells $path_end] {
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc swap_for_setup {margin} {
  set swaps 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    foreach cell [failing_cells max $margin] {
      if {![string match *_SL [get_property $cell ref_name]]} {
        replace_cell $cell [flavour $cell SL]
        incr changed
      }
    }
    puts "setup swaps, pass $pass: $changed cells to SLVT, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    if {$changed == 0} break
    incr swaps $changed
  }
  return $swaps
}

proc swap_for_slew {} {
  set swaps 0
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {[regexp {_ASAP7_75t_(R|L)$} [get_property $cell ref_name]] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        replace_cell $cell [flavour $cell SL]
        incr swaps
      }
    }
  }
  puts "slew swaps: $swaps cells to SLVT"
  return $swaps
}

proc swap_for_hold {margin setup_margin} {
  set swaps 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    foreach cell [failing_cells min $margin] {
      set ref [get_property $cell ref_name]
      if {[string match *_R $ref]} continue
      replace_cell $cell [flavour $cell [expr {[string match *_SL $ref] ? "L" : "R"}]]
      set worst 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      if {$worst < $setup_margin} {
        replace_cell $cell $ref
      } else {
        incr changed
      }
    }
    puts "hold swaps, pass $pass: $changed cells slower, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    if {$changed == 0} break
    incr swaps $changed
  }
  return $swaps
}

# side loads
# Where the driver of a slow net is already SLVT, its other loads can still take a
# slower flavour, whose inputs are lighter (INVx2 A: 1.19 fF SLVT, 1.15 fF LVT, 1.11 fF
# RVT at SS). Each load that is no register, no clock tree cell and not itself on a
# failing path goes to RVT, or to LVT from SLVT, if its own worst slack stays above the
# margin, and back otherwise.
proc worst_cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc lighten_load {pin_name setup_margin} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  set ref [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $ref] || ![regexp {_ASAP7_75t_(L|SL)$} $ref]} {
    return 0
  }
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    return 0
  }
  foreach vt [expr {[string match *_SL $ref] ? {R L} : {R}}] {
    replace_cell $cell [flavour $cell $vt]
    if {[worst_cell_slack $cell] >= $setup_margin} {
      return 1
    }
  }
  replace_cell $cell $ref
  return 0
}

proc lighten_nets {driver_pins on_path setup_margin} {
  set swaps 0
  foreach driver $driver_pins {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $on_path $name]} continue
      incr swaps [lighten_load $name $setup_margin]
    }
  }
  return $swaps
}

proc lighten_setup_paths {margin} {
  set swaps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    set on_path [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        dict set on_path [get_full_name $pin] 1
        if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]] == 1} {
          lappend drivers [get_full_name $pin]
        }
      }
    }
    set changed [lighten_nets [lsort -unique $drivers] $on_path $margin]
    puts "setup side loads, pass $pass: $changed cells lighter, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    if {$changed == 0} break
    incr swaps $changed
  }
  return $swaps
}

# A slew miss whose driver is already SLVT also gets a faster edge at that driver's
# input, from its own driver in SLVT.
proc lighten_slew_nets {setup_margin} {
  set drivers {}
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  set drivers [lsort -unique $drivers]
  set swaps [lighten_nets $drivers [dict create] $setup_margin]
  foreach driver $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
        set source_cell [get_cells -quiet -of_objects $source]
        if {[llength $source_cell] != 1 || [[sta::sta_to_db_inst $source_cell] isDoNotTouch]} continue
        if {[regexp {_ASAP7_75t_(R|L)$} [get_property $source_cell ref_name]]} {
          replace_cell $source_cell [flavour $source_cell SL]
          incr swaps
        }
      }
    }
  }
  puts "slew side loads and input drivers: $swaps cells swapped"
  return $swaps
}

# repair
swap_for_setup 5
swap_for_slew
lighten_setup_paths 5
lighten_slew_nets 5
swap_for_hold $hold_margin 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# slow nets of the top
# Sign-off times each corner in a session of its own, and read 329.7 ps at FF on a
# return crossbar pin that this session reads at 301.5 ps fast and 317.8 ps slow
# (top-signoff-8). So the top's nets are held to 300 ps here, and every net with a pin
# above that is split by a buffer. The banks' input pins count too, since their views
# carry no limit of their own and each of them feeds a register.
set slow_nets {}
if {$level ne "bank"} {
  set_max_transition 300 [current_design]
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  set_max_transition 320 [current_design]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] == 1 && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      lappend slow_nets [get_full_name $net]
    }
  }
  set slow_nets [lsort -unique $slow_nets]
}

# The buffer takes the farther half of the loads, or the only load, and stands at their
# centre, or halfway to the only one.
proc split_net {net_name index} {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    return 0
  }
  lassign [[sta::sta_to_db_pin $drivers] getAvgXY] ok driver_x driver_y
  set by_distance {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
  }
  set by_distance [lsort -real -decreasing -index 0 $by_distance]
  set far [lrange $by_distance 0 [expr {max(0, [llength $by_distance] / 2 - 1)}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far])}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far])}]
  if {[llength $loads] == 1} {
    set x [expr {($x + $driver_x) / 2.0}]
    set y [expr {($y + $driver_y) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $net -load_pins [lmap entry $far {lindex $entry 3}] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_split_$index -net_name slew_split_net_$index
  return 1
}

# buffer round
# Hold misses on cells that are already RVT and slew misses on long nets need buffers.
# They get one round of repair with incremental routing: only new cells move, and only
# their nets are routed again, around the wires of the rest.
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set slew_misses [regexp -all {\(VIOLATED\)} $report]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after swaps: hold %.1f ps, %d slew misses, %d nets over 300 ps" $hold_worst $slew_misses [llength $slow_nets]]
if {$hold_worst < 0 || $slew_misses > 0 || [llength $slow_nets] > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  set splits 0
  foreach net_name $slow_nets {
    incr splits [split_net $net_name $splits]
  }
  puts "slow nets: $splits split"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin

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
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # The router can stop with DRT-1231 on a pin far from every change, on a net that the
  # round did not touch (bank-route-10). Continuing in the same session from the stopped
  # router's wires tripled the faults, so the stage records such pins and is run again
  # from the routed database (the make rule allows three attempts). Their nets are then
  # connected again, which gives them new guides, and lose their wires with the others.
  set access_file $build/5_3_eco_access_pins.txt
  set access_pins {}
  if {[file exists $access_file]} {
    set stream [open $access_file]
    set access_pins [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
  }
  foreach pin $access_pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "repair: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set nets [$net getName] $net
    puts "access: [$net getName] routed again for $pin"
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "buffer round: [llength $changed] cells added or changed, [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt

  utl::teeFileBegin $build/5_3_eco_route.log
  set failed [catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set stream [open $build/5_3_eco_route.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set stream [open $access_file a]
    foreach {line pin} $pins {
      puts $stream $pin
    }
    close $stream
    error $message
  }

  # Detailed routing can take a net's wire away and count no fault for it (core_clk in
  # top-route-13), so a net left without its wire is routed once more on its guides.
  if {![design_is_routed -verbose]} {
    detailed_route -output_drc $build/5_3_eco_drc_unrouted.rpt -droute_end_iter 64 -verbose 1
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
}

if {![design_is_routed -verbose]} {
  error "repair: nets left unrouted"
}
write_db $build/5_3_eco.odb
