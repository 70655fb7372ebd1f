set base $::env(BASE_BUILD)
set build $::env(ECO_BUILD)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] top_straps.tcl]
set_thread_count 8

read_liberty -corner slow $::env(BANK_VIEWS)/rsi_bank_slow.lib
read_liberty -corner fast $::env(BANK_VIEWS)/rsi_bank_fast.lib
read_db $base/6_final.odb

# constraints of the revision
set ::clock_tree_built 1
set ::sketch_link_budget 650
read_checked_sdc flow/sdc/rsi_index_func.sdc
read_checked_sdc eco/result_link.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-M7 -clock M4-M7
# bank arcs counted fast for hold, as in the base's clock tree and repair stages
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */rsi_bank]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# cells of the base
set before [dict create]
set base_cells 0
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr base_cells
  }
}

# hold buffers of res_ready
# The base's hold buffers on res_ready go. The pin's new wire from the north edge delays
# it more than they did, and they cost the enable path about 30 ps at SS. The hold repair
# below puts back what hold still needs.
set ready_net [[$block findBTerm res_ready] getNet]
set hold_buffers 0
while {1} {
  set loads [lmap iterm [$ready_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set buffer [[lindex $loads 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $ready_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr hold_buffers
}
puts "revision: $hold_buffers buffers removed from res_ready"

# result pins
# The pins move to the eastmost free M7 tracks on the north edge, on every eighth of them
# and at least 0.8 um from the supply straps, so that a gcell column of 9 M7 tracks takes
# about one and none shares its column with a strap. On every fourth track some columns
# took three pins, and the global router, reporting congestion, jogged one net of each
# such column through M6 over the bank, where the detailed router left shorts with the
# bank's obstruction (eco-7). M7 over the north-east banks carries no top signal in the
# base, so each pin's wire runs straight down over the bank to the result registers in
# the north-east corner of the spine.
set m7 [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set pair_start [expr {$m7_strap_offset - $m7_strap_width / 2.0 - 0.2}]
set free {}
set count 0
foreach coordinate [lsort -integer -decreasing [$grid getGridX]] {
  set x [expr {$coordinate / double($dbu)}]
  if {$x < $die_width / 2.0 || $x > $die_width - 2.0} continue
  set phase [expr {fmod($x - $pair_start + $m7_strap_pitch, $m7_strap_pitch)}]
  if {$phase > 2 * $m7_strap_width + $m7_strap_spacing + 1.0 && $phase < $m7_strap_pitch - 0.6 && [incr count] % 8 == 0} {
    lappend free $x
  }
}
set result_pins {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lappend result_pins [$bterm getName]
  }
}
set result_pins [lsort -dictionary $result_pins]
if {[llength $free] < [llength $result_pins]} {
  error "[llength $result_pins] result pins, [llength $free] free M7 tracks on the north edge's east half"
}
foreach pin $result_pins {
  set net [[$block findBTerm $pin] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# M7 over the banks
# The result nets lose their wires above, before the global router starts. The
# incremental router reads every routed net from its wires, and a wire that no longer
# reached its pin stopped the repair with GRT-0703, whether it was removed after the
# router had started (eco-1, eco-2) or kept (eco-4).
# The base keeps M7 over the north-east banks free of its own signals by a blockage, and
# the moved nets run there. Besides, the global router blocks every layer over a block's
# outline, M7 included, although the bank's abstract obstructs only M1 to M6 (all 9 M7
# tracks of every gcell over a bank read as used). With both in place it took the moved
# nets west along the north edge on M2 to M6 over the banks, into 18,292 faults after the
# first pass of detailed routing (eco-4). So the blockages go, and the bank counts as a
# core cell while the global router builds its grid, so that the abstract's obstructions
# alone apply. It is a block again for the rest.
set blockages 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr blockages
  }
}
puts "revision: $blockages M7 blockages removed"
set bank_master [[ord::get_db] findMaster rsi_bank]
remove_fillers
$bank_master setType CORE
global_route -start_incremental
$bank_master setType BLOCK

# The incremental router starts from the routes that the database keeps for every net,
# and routes again only the nets that change after it has started. Pins moved before the
# start kept their base routes to the east edge, and detailed routing, finding no route
# to the new pins, ran their wires over the bank on M2 to M6 (eco-5). So the pins move
# now. A pin that moves alone does not mark its net for the router, so each pin is
# connected again after its move. The net of res_valid, which no repair touches, kept its
# route to the east edge otherwise, and detailed routing found its own way to the pin
# through M6 over the bank (eco-7).
foreach pin $result_pins x [lreverse [lrange $free 0 [llength $result_pins]-1]] {
  place_pin -pin_name $pin -layer M7 -location [list $x [expr {$die_height - 0.16}]] -pin_size {0.032 0.32} \
    -force_to_die_boundary
  set bterm [$block findBTerm $pin]
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}

# intake entry gate enables
# Each intake entry's clock gates take accept & (write_pointer == k) on a column of
# gates 40 um tall at the west edge. One driver per entry gives their enable pins a
# slow slew, and the gate's setup time grows to about 70 ps. Timed flat, with the
# banks' registers in the mean clock arrival, the sketch link's reference lies 15 ps
# later than in the top's own timing, and sk_valid missed the gates by up to 11.7 ps at
# 650 ps (eco-7). So each half column of gates gets an AND3 of its own, next to it,
# from sk_valid's input buffer, sk_ready and the pointer. The old drivers are removed
# once they drive nothing. A net never takes the name of an instance, because SPEF
# names a net's inner nodes as NET:INDEX, which a reader then takes for an instance's
# pin (eco-9).
set and3 [[ord::get_db] findMaster AND3x4_ASAP7_75t_SL]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
set valid_net [[lindex [lmap iterm [[[$block findBTerm sk_valid] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set valid_net [[$valid_net findITerm Y] getNet]
set ready_net [[$block findBTerm sk_ready] getNet]
set pointer [$block findInst {u_intake/write_pointer$_SDFF_PN0_}]
set pointer_low [[$pointer findITerm QN] getNet]
set pointer_high [odb::dbNet_create $block intake_pointer_high]
set pointer_inverter [odb::dbInst_create $block $inverter intake_pointer_inverter]
[$pointer_inverter findITerm A] connect $pointer_low
[$pointer_inverter findITerm Y] connect $pointer_high
$pointer_inverter setLocation {*}[$pointer getLocation]
$pointer_inverter setPlacementStatus PLACED
set old_drivers {}
foreach entry {0 1} select [list $pointer_low $pointer_high] {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "u_intake/g_entry\\\[$entry\\\].u_entry_gate/u_icg*" [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $gates]
  if {[llength $gates] < 2} {
    error "[llength $gates] clock gates found for intake entry $entry"
  }
  set half [expr {[llength $gates] / 2}]
  foreach part [list [lrange $gates 0 $half-1] [lrange $gates $half end]] index {0 1} {
    set net [odb::dbNet_create $block intake_enable_${entry}_$index]
    set driver [odb::dbInst_create $block $and3 intake_enable_gate_${entry}_$index]
    [$driver findITerm A] connect $valid_net
    [$driver findITerm B] connect $ready_net
    [$driver findITerm C] connect $select
    [$driver findITerm Y] connect $net
    set y 0
    foreach gate $part {
      set enable [$gate findITerm ENA]
      set old [$enable getNet]
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
        }
      }
      if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
      }
      $enable disconnect
      $enable connect $net
      incr y [lindex [$gate getLocation] 1]
    }
    $driver setLocation [expr {[lindex [[lindex $part 0] getLocation] 0] + 2 * [[[lindex $part 0] getMaster] getWidth]}] \
      [expr {$y / [llength $part]}]
    $driver setPlacementStatus PLACED
  }
}
set removed 0
while {[llength $old_drivers]} {
  set inst [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  if {[lsearch -exact [$block getInsts] $inst] < 0} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      foreach other [$input getITerms] {
        if {[$other isOutputSignal]} {
          lappend old_drivers [$other getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "revision: 5 intake enable cells added, $removed old drivers removed"

# result gate enables
# The result output gates stand at the east end of the spine, about 60 um east of the
# cells that drive their enable, and res_ready reaches those cells from the north edge.
# Setup repair left these paths 22.7 ps short (eco-12). So each half of the gates gets
# its own copy, next to it, of the cells between res_ready and the enable. Their other
# inputs come from the old cells, which keep driving their other loads.
proc follows_ready {net depth} {
  global result_ready
  if {$net eq $result_ready} {
    return 1
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {$depth == 0 || [llength $drivers] != 1} {
    return 0
  }
  set inst [[lindex $drivers 0] getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [follows_ready [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
proc copy_ready_cone {net name x y} {
  global block result_ready copies
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set old [$driver getInst]
  set number [incr copies]
  set copy [odb::dbInst_create $block [$old getMaster] ${name}_$number]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$old getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL"} continue
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {$input ne $result_ready && [follows_ready $input 5]} {
      $pin connect [copy_ready_cone $input $name $x $y]
    } else {
      $pin connect $input
    }
  }
  set output [odb::dbNet_create $block ${name}_net_$number]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  return $output
}
set result_ready [[$block findBTerm res_ready] getNet]
set copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match "u_result/u_out_gate/u_icg*" [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]
set enable [[[lindex $gates 0] findITerm ENA] getNet]
if {[llength $gates] < 2 || ![follows_ready $enable 6]} {
  error "[llength $gates] result output gates found, enable [$enable getName] not fed by res_ready"
}
if {[$enable getWire] ne "NULL"} {
  odb::dbWire_destroy [$enable getWire]
}
set half [expr {[llength $gates] / 2}]
foreach part [list [lrange $gates 0 $half-1] [lrange $gates $half end]] index {0 1} {
  set x 0
  set y 0
  foreach gate $part {
    incr x [lindex [$gate getLocation] 0]
    incr y [lindex [$gate getLocation] 1]
  }
  set net [copy_ready_cone $enable result_enable_$index [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
  foreach gate $part {
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $net
    $gate setDoNotTouch $kept
  }
}
puts "revision: $copies result enable cells added"

# repair of the moved paths
# Placement parasitics follow the pins to their new places.
estimate_parasitics -placement
report_checks -path_delay max -through [get_ports res_*] -format full_clock_expanded -digits 1

# The base keeps its clock cells out of repair. The result output gates leave that set so
# that repair can buffer their enable from the moved res_ready pin. Clock gates are not in
# the repair's cell list, so the gates keep their size and their place.
unset_dont_touch [get_cells u_result/u_out_gate/u_icg*]

# Repair times the sketch link's inputs against 15 ps more than their budget, the
# distance between the mean clock arrivals of the flat hierarchy and of the top alone.
# With sk_valid alone, eight data inputs missed by up to 3.1 ps flat (eco-10).
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$::sketch_link_budget + 15}] [get_ports {sk_valid sk_data[*]}]
repair_design -slew_margin 10 -cap_margin 10
# Removing a buffer joins two nets under one old wire that misses the joined pins, which
# the incremental global router stops on with GRT-0703, so setup repair keeps the
# buffers.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 4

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
set moved 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 0 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "revision: %d of %d cells added or changed, %d of them moved (limit 3%%: %d)" \
  [llength $changed] $base_cells $moved [expr {int(0.03 * $base_cells)}]]
if {[llength $changed] > 0.03 * $base_cells} {
  error "the revision adds or changes more than 3% of the top's cells"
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
foreach pin $result_pins {
  set net [[$block findBTerm $pin] getNet]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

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
