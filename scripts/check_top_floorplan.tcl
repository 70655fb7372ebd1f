read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set failures 0

proc report {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# signal wire segments of a net: layer and box
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
proc segments {net} {
  global walker path piece
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia]} {
        lappend result [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $result
}

# die
set aspect [expr {$die_width / $die_height}]
report [expr {abs($aspect - 2.0) <= 0.01}] [format "die aspect %.3f (%.3f x %.3f um), target 2:1" $aspect $die_width $die_height]

# banks
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {2 * [$box yMin] >= [$die yMax]} {
      lappend north [list [$box xMin] $inst]
    } else {
      lappend south [list [$box xMin] $inst]
    }
  }
}
set north [lmap pair [lsort -integer -index 0 $north] {lindex $pair 1}]
set south [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
report [expr {[llength $north] == 4 && [llength $south] == 4}] "banks: [llength $north] north and [llength $south] south of the spine"

set wrong {}
foreach inst $north {
  if {[$inst getOrient] ne "R0"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
foreach inst $south {
  if {[$inst getOrient] ne "MX"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report [expr {[llength $wrong] == 0}] "bank orientations, north R0 and south MX: [expr {[llength $wrong] ? $wrong : {all}}]"

# Every signal pin of a bank must lie on the edge that faces the spine.
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set reach [expr {round(1.0 * $dbu)}]
set away 0
foreach inst [concat $north $south] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      if {[$box yMin] > $spine_top + $reach || [$box yMax] < $spine_bottom - $reach} {
        incr away
      }
    }
  }
}
report [expr {$away == 0}] "bank signal pins more than 1 um from the spine: $away"
report [expr {$spine_top > $spine_bottom}] [format "spine %.2f um high" [microns [expr {$spine_top - $spine_bottom}]]]

set widest 0.0
set overlaps 0
foreach row [list $north $south] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0} {
      incr overlaps
    }
  }
}
report [expr {$widest <= 12.0 && $overlaps == 0}] [format "channels at most %.3f um, limit 12 um" $widest]

set off_grid {}
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  if {[$box xMin] % round(0.432 * $dbu) != 0 || [$box yMin] % round(0.27 * $dbu) != 0} {
    lappend off_grid [$inst getName]
  }
}
report [expr {[llength $off_grid] == 0}] "banks on the site grid and M5 tracks (x on 0.432 um, y on rows): [expr {[llength $off_grid] ? $off_grid : {all}}]"

# SRAM stacks
# Neighbouring banks' SRAMs must not share a 50 um bump cell, so the SRAMs of any two
# banks must be more than 50 um apart. The bank database gives each SRAM's place in
# the bank's own frame.
if {[info exists ::env(BANK_DB)] && [file exists $::env(BANK_DB)]} {
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $::env(BANK_DB)
  set bank_block [[$bank_db getChip] getBlock]
  set bank_height [[$bank_block getDieArea] yMax]
  set srams {}
  foreach sram [$bank_block getInsts] {
    if {[[$sram getMaster] isBlock]} {
      set box [$sram getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed {}
  foreach inst [concat $north $south] {
    set box [$inst getBBox]
    foreach sram $srams {
      lassign $sram x0 y0 x1 y1
      if {[$inst getOrient] eq "MX"} {
        set y0_top [expr {[$box yMin] + $bank_height - $y1}]
        set y1_top [expr {[$box yMin] + $bank_height - $y0}]
      } else {
        set y0_top [expr {[$box yMin] + $y0}]
        set y1_top [expr {[$box yMin] + $y1}]
      }
      lappend placed [list [$inst getName] [expr {[$box xMin] + $x0}] $y0_top [expr {[$box xMin] + $x1}] $y1_top]
    }
  }
  set closest 1e12
  set pair ""
  foreach a $placed {
    foreach b $placed {
      lassign $a bank_a ax0 ay0 ax1 ay1
      lassign $b bank_b bx0 by0 bx1 by1
      if {$bank_a ne $bank_b} {
        set dx [expr {max(0, max($ax0 - $bx1, $bx0 - $ax1))}]
        set dy [expr {max(0, max($ay0 - $by1, $by0 - $ay1))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $closest} {
          set closest $distance
          set pair "$bank_a and $bank_b"
        }
      }
    }
  }
  report [expr {[microns $closest] > 50.0}] [format "SRAMs of different banks at least %.1f um apart (%s), limit 50 um" [microns $closest] $pair]
  set sides {}
  foreach inst [list [lindex $north 0] [lindex $south 0]] {
    set box [$inst getBBox]
    set centre_y 0.0
    foreach sram $srams {
      lassign $sram x0 y0 x1 y1
      set centre_y [expr {$centre_y + ($y0 + $y1) / 2.0 / [llength $srams]}]
    }
    set north_half [expr {$centre_y > $bank_height / 2.0}]
    if {[$inst getOrient] eq "MX"} {
      set north_half [expr {!$north_half}]
    }
    lappend sides "the [expr {$north_half ? {north} : {south}}] half of the [$inst getOrient] banks"
  }
  puts "note: the SRAM stacks lie in [lindex $sides 0] and [lindex $sides 1]"
} else {
  report 0 "SRAM stacks: no bank database (BANK_DB)"
}

# pins
proc pin_box {bterm} {
  set box [$bterm getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc pin_edge {bterm} {
  global die_width die_height
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {$x0 <= 0.0} {
    return west
  } elseif {$x1 >= $die_width} {
    return east
  } elseif {$y0 <= 0.0} {
    return south
  } elseif {$y1 >= $die_height} {
    return north
  }
  return inside
}

set spine_low [microns $spine_bottom]
set spine_high [microns $spine_top]
set centre_window [expr {$die_width / 8.0}]
set misplaced {}
set north_east 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edge [pin_edge $bterm]
  set at_spine [expr {$y >= $spine_low && $y <= $spine_high}]
  set south_centre [expr {$edge eq "south" && abs($x - $die_width / 2.0) <= $centre_window}]
  if {$edge eq "north" && $x > $die_width / 2.0} {
    incr north_east
  }
  if {[string match sk_* $name]} {
    set good [expr {$edge eq "west" && $at_spine}]
  } elseif {[string match res_* $name]} {
    set good [expr {$edge eq "east" && $at_spine}]
  } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
    set good [expr {$south_centre || ($edge eq "north" && $x < $die_width / 2.0)}]
  } else {
    set good $south_centre
  }
  if {!$good} {
    lappend misplaced "$name $edge"
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides (sk_ west and res_ east at the spine, the rest south centre, scan also north west): [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {all}}]"
report [expr {$north_east == 0}] "pins on the north edge's east half: $north_east"

# M7 pins must have their track free of supply straps down to the spine.
set m7 [$tech findLayer M7]
set blocked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach strap [$swire getWires] {
            if {![$strap isVia] && [$strap getTechLayer] eq $m7 \
                && [$strap xMin] < [$box xMax] + 100 && [$strap xMax] > [$box xMin] - 100} {
              lappend blocked [$bterm getName]
            }
          }
        }
      }
    }
  }
}
report [expr {[llength $blocked] == 0}] "M7 pins on tracks clear of supply straps: [expr {[llength $blocked] ? [lsort -unique $blocked] : {all}}]"

# M3 pins beside the supply straps
# Supply shapes on M3 to M5 are kept as x-intervals per half of the die. Vias count
# with their own layer boxes, because the strap via stacks leave pads on M3 and M4.
set strap_layers [lmap name {M3 M4 M5} {$tech findLayer $name}]
set via_boxes {}
set columns {south {} north {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {![dict exists $via_boxes $via]} {
          set boxes {}
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] in $strap_layers} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_boxes $via $boxes
        }
        lassign [$shape getViaXY] x y
        set boxes [lmap box [dict get $via_boxes $via] {
          lassign $box x0 y0 x1 y1
          list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }]
      } elseif {[$shape getTechLayer] in $strap_layers} {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < $spine_bottom} {
          dict set columns south "$x0 $x1" 1
        }
        if {$y1 > $spine_top} {
          dict set columns north "$x0 $x1" 1
        }
      }
    }
  }
}

set m3 [$tech findLayer M3]
set clearance [expr {round(0.1 * $dbu)}]
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set near {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m3} {
        continue
      }
      set side [expr {[$box yMin] + [$box yMax] < [$die yMax] ? "south" : "north"}]
      foreach column [dict keys [dict get $columns $side]] {
        lassign $column x0 x1
        if {$x0 < [$box xMax] + $clearance && $x1 > [$box xMin] - $clearance} {
          set near [list [$box xMin] [$bterm getName]]
        }
      }
    }
  }
  if {[llength $near]} {
    lappend crowded $near
  }
}
set crowded [lmap pair [lsort -integer -index 0 $crowded] {lindex $pair 1}]
report [expr {[llength $crowded] == 0}] \
  "M3 pins at least 0.1 um in x from supply shapes on M3 to M5 in their half: [expr {[llength $crowded] ? "[llength $crowded] too close, [join [lrange $crowded 0 9]]" : {all}}]"

# M7 over the north-east banks
set north_east_banks [lrange $north 2 end]
set covered 0
foreach inst $north_east_banks {
  set bank_box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$obstruction isExceptPGNetsObstruction] \
        && [$box xMin] <= [$bank_box xMin] && [$box yMin] <= [$bank_box yMin] \
        && [$box xMax] >= [$bank_box xMax] && [$box yMax] >= [$bank_box yMax]} {
      incr covered
      break
    }
  }
}
set m7_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach segment [segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ne $m7} {
      continue
    }
    foreach inst $north_east_banks {
      set bank_box [$inst getBBox]
      if {$x1 > [$bank_box xMin] && $x0 < [$bank_box xMax] && $y1 > [$bank_box yMin] && $y0 < [$bank_box yMax]} {
        incr m7_wires
      }
    }
  }
}
report [expr {$covered == [llength $north_east_banks] && $m7_wires == 0}] \
  "M7 over the north-east banks: $covered of [llength $north_east_banks] banks under a signal blockage, $m7_wires signal wires"

# registers at the pins
proc registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set results [registers {^u_result/(res_data\\\[[0-9]+\\\]|res_valid)\$}]
set outside 0
foreach inst $results {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [microns [$box xMin]] < $die_width - 15.0 || [microns [$box yMax]] > $spine_high \
      || [microns [$box yMin]] < $spine_high - 10.0} {
    incr outside
  }
}
report [expr {[llength $results] == 65 && $outside == 0}] \
  "result output registers in the spine's north-east corner (15 x 10 um): [llength $results] found, $outside outside"

# 256 entry bits, two valid bits, sk_ready, ev_sketch and two entry gates, with any
# copies of the gates that placement made
set sketch [registers {^u_intake/(g_entry\\\[[01]\\\]\.(stored\\\[[0-9]+\\\]\$|u_entry_gate/)|entry_valid\\\[[01]\\\]\$|sk_ready\$|ev_sketch\$)}]
set far 0
foreach inst $sketch {
  if {![$inst isPlaced] || [microns [[$inst getBBox] xMax]] > 10.0} {
    incr far
  }
}
report [expr {[llength $sketch] >= 262 && $far == 0}] \
  "sketch-link input registers, their clock gates, sk_ready and ev_sketch within 10 um of the west edge: [llength $sketch] found, $far further"

# dead-end channels
# Only the south middle channel (south pins) and the north west channel (north scan
# pins) lead anywhere, so the other four must hold nothing but tap, filler and decap
# cells.
set dead_ends {}
set stray {}
foreach row {south north} banks [list $south $north] {
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] place {west middle east} {
    if {"$row $place" in {{south middle} {north west}}} {
      continue
    }
    if {$row eq "south"} {
      set y0 [$die yMin]
      set y1 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    } else {
      set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
      set y1 [$die yMax]
    }
    dict set dead_ends "$row $place" [list [[$west getBBox] xMax] $y0 [[$east getBBox] xMin] $y1]
    dict set stray "$row $place" {}
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name channel} $dead_ends {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict lappend stray $name [$inst getName]
    }
  }
}
set total 0
set counts {}
dict for {name insts} $stray {
  incr total [llength $insts]
  if {[llength $insts]} {
    lappend counts "$name [llength $insts] ([join [lrange $insts 0 2]])"
  } else {
    lappend counts "$name 0"
  }
}
report [expr {$total == 0}] "cells other than taps, fillers and decaps in the dead-end channels: [join $counts {, }]"

# routing layers
set low [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set out_of_range 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach segment [segments $net] {
    set level [[lindex $segment 0] getRoutingLevel]
    if {$level < [$low getRoutingLevel] || $level > [$high getRoutingLevel]} {
      incr out_of_range
    }
  }
}
set supply_only 1
foreach name {M8 M9} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $name} {
            set supply_only 0
          }
        }
      }
    }
  }
}
report [expr {[$low getName] eq "M2" && [$high getName] eq "M7" && $out_of_range == 0 && $supply_only}] \
  "routing layers [$low getName] to [$high getName], $out_of_range signal wires outside them, M8 and M9 supply only"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
