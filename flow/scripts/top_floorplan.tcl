set build $::env(TOP_BUILD)
set views $::env(BANK_VIEWS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_straps.tcl]
set_thread_count 8

# technology, cells, bank views and netlist
# The bank views come from the placed bank and are estimates until the bank is routed.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/rsi_bank.lef
read_liberty -corner slow $views/rsi_bank_slow.lib
read_liberty -corner fast $views/rsi_bank_fast.lib
read_verilog $::env(TOP_NETLIST)
link_design rsi_index

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# banks
set named_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named_banks [list [$inst getName] $inst]
  }
}
if {[llength $named_banks] != 8} {
  error "expected eight banks, found [llength $named_banks]"
}
set banks [lmap pair [lsort -dictionary -index 0 $named_banks] {lindex $pair 1}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# spine wires
# The widest cut across the spine is the middle channel. It carries the three response
# lanes of one half on their way to the collector, the lookup and update lanes of the
# request crossbar with their shared fields, the credit and status returns of one half,
# and about 90 descriptor, release, configuration and event wires.
set port_width [dict create]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    dict incr port_width [regsub {\[.*} [$mterm getName] ""]
  }
}
proc width {port} {
  global port_width
  dict get $port_width $port
}
set lanes 3
set bank_select 3
set response_lane [expr {1 + [width rsp_hit] + [width rsp_base] + [width rsp_epoch] + [width rsp_weight] + [width rsp_entry]}]
set lookup_lane [expr {1 + $bank_select + [width lkp_bucket] + [width lkp_tag]}]
set update_lane [expr {1 + $bank_select + [width upd_entry] + [width upd_op]}]
set shared [expr {[width rsp_slot] + [width lkp_epoch] + [width lkp_slot] + [width upd_base] + [width upd_epoch] + [width scr_epoch] + [width clr_req]}]
set status [expr {4 * ([width crd_count] + [width clr_busy] + [width scr_pass_epoch])}]
set spine_wires [expr {$lanes * ($response_lane + $lookup_lane + $update_lane) + $shared + $status + 90}]

# M2 goes to the cell pins and rails. M4 and M6 carry the horizontal wires, less the
# M6 supply straps (two of 0.288 um with 0.096 um spacing every 5.4 um), and the spine
# logic keeps half of those tracks for its own nets.
set m4_per_um [expr {$dbu / double([[$tech findLayer M4] getPitch])}]
set m6_per_um [expr {$dbu / double([[$tech findLayer M6] getPitch]) * (1.0 - 2 * (0.288 + 0.096) / 5.4)}]
set spine_needed [expr {$spine_wires / (0.5 * ($m4_per_um + $m6_per_um))}]

# outline
# Four banks and three channels across, two banks and the spine high, in a 2:1 die.
# Channels are a multiple of 0.432 um (8 sites, 9 M5 tracks), so that every bank sits
# on the site grid and its M5 pins on the top's M5 tracks, and they widen from 10 um
# only if the spine would be too low for its wires.
set row_height 0.27
set grid 0.432
set channel [expr {ceil(10.0 / $grid) * $grid}]
while {1} {
  set die_width [expr {4 * $bank_width + 3 * $channel}]
  set spine [expr {round(($die_width / 2.0 - 2 * $bank_height) / $row_height) * $row_height}]
  if {$spine >= $spine_needed} {
    break
  }
  set channel [expr {$channel + $grid}]
  if {$channel > 12.0} {
    error [format "spine of %.2f um is below the %.2f um that its wires need" $spine $spine_needed]
  }
}
set die_height [expr {2 * $bank_height + $spine}]
set spine_bottom $bank_height
set spine_top [expr {$bank_height + $spine}]
puts [format "bank %.3f x %.3f um, channel %.3f um, spine %.2f um (%d wires need %.2f um), die %.3f x %.3f um" \
  $bank_width $bank_height $channel $spine $spine_wires $spine_needed $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Channel rows stop 1.08 um short of the north and south edges, because a rail on the
# die edge loses its vias.
set edge_margin [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $edge_margin || [$box yMax] > [[$block getDieArea] yMax] - $edge_margin} {
    odb::dbRow_destroy $row
  }
}

# bank array
# Bank b stands in column b/2, north of the spine for even b and south for odd b, so
# banks 0 to 3 fill the west half as the request crossbar and reset tree expect. The
# south row is mirrored so that every pin edge faces the spine.
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set x [expr {($index / 2) * ($bank_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$bank getName] -location [list $x 0] -orientation MX
  }
  $bank setPlacementStatus FIRM
}

# dead-end channels
# Only the middle south channel and the north-west channel carry pins. The others end
# at the die edge, so a cell placed in one hangs its nets on a detour back to the spine:
# repair put buffers of 17 south scan nets in the outer south channels, and the route of
# scan_out[28] ran about 665 um against 399 um (top-route-6). Their rows and taps are
# removed below, so that nothing can be placed there.
set spine_bottom_dbu [expr {round($spine_bottom * $dbu)}]
set spine_top_dbu [expr {round($spine_top * $dbu)}]
set dead_ends {}
foreach row {north south} first {0 1} {
  foreach column {0 1 2} {
    if {($row eq "north" && $column == 0) || ($row eq "south" && $column == 1)} {
      continue
    }
    set west [[lindex $banks [expr {2 * $column + $first}]] getBBox]
    set east [[lindex $banks [expr {2 * $column + 2 + $first}]] getBBox]
    if {$row eq "north"} {
      lappend dead_ends [list [$west xMax] $spine_top_dbu [$east xMin] [[$block getDieArea] yMax]]
    } else {
      lappend dead_ends [list [$west xMax] 0 [$east xMin] $spine_bottom_dbu]
    }
  }
}

# rows, halos and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# no rows or taps in the dead-end channels
proc inside_dead_end {box} {
  global dead_ends
  foreach channel $dead_ends {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_dead_end [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[inside_dead_end [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "$removed_rows rows removed from the dead-end channels"

# pin tracks
proc tracks {layer direction low high step} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set coordinates [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set result {}
  set count 0
  foreach coordinate $coordinates {
    set position [expr {$coordinate / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      if {$count % $step == 0} {
        lappend result $position
      }
      incr count
    }
  }
  return $result
}

# M7 tracks that keep 0.2 um from every supply strap
# pdngen takes the offset to the centre of the first strap of each pair.
proc free_m7_tracks {low high} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset
  set pair_start [expr {$m7_strap_offset - $m7_strap_width / 2.0 - 0.2}]
  set result {}
  foreach x [tracks M7 x $low $high 2] {
    set phase [expr {fmod($x - $pair_start + $m7_strap_pitch, $m7_strap_pitch)}]
    if {$phase > 2 * $m7_strap_width + $m7_strap_spacing + 0.4} {
      lappend result $x
    }
  }
  return $result
}

# M3 tracks that keep 0.1 um from the M5 strap pairs, whose M2 to M5 via stacks land
# on M3 under each strap
proc free_m3_tracks {low high} {
  global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set pair_start [expr {$m5_strap_offset - $m5_strap_width / 2.0}]
  set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set result {}
  foreach x [tracks M3 x $low $high 1] {
    set phase [expr {fmod($x - $pair_start + $m5_strap_pitch, $m5_strap_pitch)}]
    if {$phase >= $pair_width + 0.1 + 0.009 && $phase <= $m5_strap_pitch - 0.1 - 0.009} {
      lappend result $x
    }
  }
  return $result
}

proc place_edge_pins {pins layer edge coordinates} {
  global die_width die_height
  if {[llength $coordinates] < [llength $pins]} {
    error "[llength $pins] pins on the $edge edge, [llength $coordinates] tracks"
  }
  foreach pin $pins coordinate [lrange $coordinates 0 [llength $pins]-1] {
    switch $edge {
      west  {set location [list 0.16 $coordinate]; set size {0.32 0.024}}
      east  {set location [list [expr {$die_width - 0.16}] $coordinate]; set size {0.32 0.024}}
      south {set location [list $coordinate 0.16]; set size [list [expr {$layer eq "M3" ? 0.018 : 0.032}] 0.32]}
      north {set location [list $coordinate [expr {$die_height - 0.16}]]; set size {0.032 0.32}}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# sketch link, west edge of the spine
# The bank and bucket bits of the three features (bits 10:0 of each 32-bit feature)
# feed the tracker's compare against every feature in flight. They and the valid and
# ready pins take the middle of the edge, so that the tracker gathers around their
# registers, and the other data bits fill the edge below and above in bit order.
set tracker_pins {}
foreach feature {0 1 2} {
  for {set bit 0} {$bit < 11} {incr bit} {
    lappend tracker_pins "sk_data\[[expr {32 * $feature + $bit}]\]"
  }
}
lappend tracker_pins sk_valid sk_ready
set other_pins {}
foreach pin [port_names {^sk_data}] {
  if {$pin ni $tracker_pins} {
    lappend other_pins $pin
  }
}
set half [expr {[llength $other_pins] / 2}]
set sketch_pins [concat [lrange $other_pins 0 [expr {$half - 1}]] $tracker_pins [lrange $other_pins $half end]]
set low [expr {$spine_bottom + 2.16}]
set high [expr {$spine_top - 2.16}]
set step [expr {[llength [tracks M4 y $low $high 1]] / [llength $sketch_pins]}]
place_edge_pins $sketch_pins M4 west [tracks M4 y $low $high $step]

# result link, east edge of the spine, north half
set result_pins [port_names {^res_}]
set low [expr {($spine_bottom + $spine_top) / 2.0}]
set step [expr {[llength [tracks M4 y $low $high 1]] / [llength $result_pins]}]
place_edge_pins $result_pins M4 east [tracks M4 y $low $high $step]

# scan chains of the north-west banks, north edge at the channel between them
# The pins sit over the channel rather than over a bank, so that a repair buffer
# near a pin still finds a row.
set north_scan {}
foreach index {0 2} {
  foreach chain {0 1 2 3} {
    lappend north_scan "scan_in\[[expr {4 * $index + $chain}]\]" "scan_out\[[expr {4 * $index + $chain}]\]"
  }
}
set centre [expr {$bank_width + $channel / 2.0}]
place_edge_pins $north_scan M7 north [free_m7_tracks [expr {$centre - $channel / 2.0 + 0.5}] [expr {$centre + $channel / 2.0 - 0.5}]]

# south centre
# The pins stand on M3 in the middle channel, the clocks nearest the die centre and the
# other pins fanning out to both sides in name order, and their nets climb the channel
# to the spine. Over the banks, whose abstract blocks M1 to M6, global routing could not
# take them away from their pins on M7 (runs top-route-3 and top-route-4).
set south_pins [list core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode]
lappend south_pins {*}[port_names {^ahb_}]
foreach pin [port_names {^scan_(in|out)\[}] {
  if {$pin ni $north_scan} {
    lappend south_pins $pin
  }
}
set centre [expr {$die_width / 2.0}]
set west_tracks [lsort -real -decreasing [free_m3_tracks [expr {$centre - $channel / 2.0 + 0.5}] $centre]]
set east_tracks [free_m3_tracks $centre [expr {$centre + $channel / 2.0 - 0.5}]]
set south_tracks {}
foreach west $west_tracks east $east_tracks {
  if {$east ne ""} {
    lappend south_tracks $east
  }
  if {$west ne ""} {
    lappend south_tracks $west
  }
}
place_edge_pins $south_pins M3 south $south_tracks

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# scan flip-flops
scan_replace_flops [$block findNet scan_en]

# registers at the pins
# The first flip-flops of the sketch link, their clock gates, the sk_ready flip-flop
# and the accept counter's event flip-flop (which global placement put far from its pin,
# run top-place-7) are placed by script at the west end of the spine, each in the row
# nearest its pin, and the result output registers in the north-east corner of the
# spine, where both the east pins and the north edge's east half are within reach.
# They stay fixed through global placement, so that the logic around them is drawn
# to the pins.
proc pin_y {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

proc place_at_pins {cells x_low x_high y_low y_high} {
  global block dbu
  set x_low [expr {round($x_low * $dbu)}]
  set x_high [expr {round($x_high * $dbu)}]
  set y_low [expr {round($y_low * $dbu)}]
  set y_high [expr {round($y_high * $dbu)}]

  # free space in each row of the window
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      dict set rows [$box yMin] [list $row $x_low {}]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [dict exists $rows [$box yMin]] && [$box xMax] > $x_low && [$box xMin] < $x_high} {
      lassign [dict get $rows [$box yMin]] row cursor obstacles
      dict set rows [$box yMin] [list $row $cursor [lappend obstacles [list [$box xMin] [$box xMax]]]]
    }
  }

  foreach cell [lsort -real -index 1 $cells] {
    lassign $cell inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y entry} $rows {
      lassign $entry row cursor obstacles
      set x $cursor
      foreach obstacle [lsort -integer -index 0 $obstacles] {
        if {$x < [lindex $obstacle 1] && $x + $width > [lindex $obstacle 0]} {
          set x [lindex $obstacle 1]
        }
      }
      set distance [expr {abs($y / double($dbu) + 0.135 - $target)}]
      if {$x + $width <= $x_high && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $y $x $row]
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName]"
    }
    lassign $best distance y x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set rows $y [list $row [expr {$x + $width}] [lindex [dict get $rows $y] 2]]
  }
}

proc bus_cells {pattern bus} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      lappend cells [list $inst [pin_y "$bus\[$bit\]"]]
    }
  }
  return $cells
}

proc single_cells {pattern pin} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells [list $inst [pin_y $pin]]
    }
  }
  return $cells
}

set sketch_cells [concat \
  [bus_cells {^u_intake/g_entry\\\[[01]\\\]\.stored\\\[([0-9]+)\\\]\$} sk_data] \
  [single_cells {^u_intake/entry_valid\\\[[01]\\\]\$} sk_valid] \
  [single_cells {^u_intake/sk_ready\$} sk_ready] \
  [single_cells {^u_intake/ev_sketch\$} sk_valid] \
  [single_cells {^u_intake/g_entry\\\[[01]\\\]\.u_entry_gate/} sk_valid]]
place_at_pins $sketch_cells 0 5.4 $spine_bottom $spine_top
puts "[llength $sketch_cells] sketch-link cells at the west pins"

set result_cells [concat \
  [bus_cells {^u_result/res_data\\\[([0-9]+)\\\]\$} res_data] \
  [single_cells {^u_result/res_valid\$} res_valid]]
place_at_pins $result_cells [expr {$die_width - 10.8}] $die_width [expr {$spine_top - 6.48}] $spine_top
puts "[llength $result_cells] result registers in the north-east corner"

# routing layers
# The top routes signals on M2 to M7.
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

write_db $build/1_floorplan.odb
