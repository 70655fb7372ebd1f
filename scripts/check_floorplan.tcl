set database [expr {[info exists ::env(BANK_DB)] ? $::env(BANK_DB) : "build/flow_bank/3_place.odb"}]
set place_script flow/scripts/bank_place.tcl
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc report {name pass detail} {
  global misses
  if {$pass} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# instances by kind
set srams {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [area $master]}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# utilization
# Counted as cells, taps and SRAMs over the core. After placement, the hold buffers at
# the SRAM inputs (five BUFx2 each) and a clock tree of one BUFx4 for every 16 flip-flops
# are still to come, and must fit under 52% as well.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set sram_inputs 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      incr sram_inputs
    }
  }
}
set flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set db [ord::get_db]
set still_to_come [expr {5 * $sram_inputs * [area [$db findMaster BUFx2_ASAP7_75t_L]] + $flops / 16.0 * [area [$db findMaster BUFx4_ASAP7_75t_L]]}]
set expected [expr {$placed + 100.0 * $still_to_come / $core_area}]
report utilization [expr {$expected <= 52.0}] [format "placed %.1f%%, with hold buffers and tree %.1f%%, margin %.1f points to 52%%" \
  $placed $expected [expr {52.0 - $expected}]]

# SRAM orientation and grid
# All four are mirrored about the y axis (pins east), on the manufacturing grid, fixed,
# with their M4 pins on M4 tracks.
set grid [$tech getManufacturingGrid]
set m4_pitch [[$tech findLayer M4] getPitch]
set faults {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] ne "MY"} {
    lappend faults "[$sram getName] is [$sram getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$sram getName] is off the manufacturing grid"
  }
  if {[$box yMin] % $m4_pitch} {
    lappend faults "[$sram getName] pins miss the M4 tracks"
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$sram getName] is [$sram getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$sram getName] leaves the core"
  }
}
report sram_placement [expr {[llength $srams] == 4 && ![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "4 SRAMs, MY, fixed, on grid and on M4 tracks"}]

# stacks
# Two stacks of two, one flush with the west core edge and one near the middle, each
# with its pin edge facing at least 30 um of logic, and none against the east edge.
set columns {}
foreach sram $srams {
  dict lappend columns [[$sram getBBox] xMin] $sram
}
set faults {}
if {[dict size $columns] != 2} {
  lappend faults "[dict size $columns] columns"
}
dict for {x stack} $columns {
  if {[llength $stack] != 2} {
    lappend faults "[llength $stack] SRAMs at x [microns $x]"
    continue
  }
  lassign $stack first second
  set gap [expr {abs([[$first getBBox] yMin] - [[$second getBBox] yMin]) - [[$first getBBox] getDY]}]
  if {$gap < 0 || $gap > 3 * $dbu} {
    lappend faults "stack at x [microns $x] has a gap of [microns $gap] um"
  }
  set logic [expr {[$core xMax] - [[$first getBBox] xMax]}]
  foreach other [dict keys $columns] {
    if {$other > $x} {
      set logic [expr {min($logic, $other - [[$first getBBox] xMax])}]
    }
  }
  if {$logic < 30 * $dbu} {
    lappend faults "stack at x [microns $x] faces [microns $logic] um of logic"
  }
  if {[$core xMax] - [[$first getBBox] xMax] < 10 * $dbu} {
    lappend faults "stack at x [microns $x] stands at the east edge"
  }
}
if {[dict size $columns] == 2 && [lindex [lsort -integer [dict keys $columns]] 0] - [$core xMin] > $dbu / 10} {
  lappend faults "no stack at the west core edge"
}
report sram_stacks [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "two stacks of two, west edge and middle, pins facing logic"}]

# keep-out
# No row and no cell within 2 um of an SRAM.
set faults 0
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - 2 * $dbu}]
  set y1 [expr {[$box yMin] - 2 * $dbu}]
  set x2 [expr {[$box xMax] + 2 * $dbu}]
  set y2 [expr {[$box yMax] + 2 * $dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr faults
    }
  }
  foreach inst [concat $cells $srams] {
    if {$inst eq $sram} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      incr faults
    }
  }
}
report sram_halo [expr {$faults == 0}] "$faults rows or cells within 2 um of an SRAM"

# signal pins
# Every signal pin on the south edge on M5, the clock within 1 um of the middle.
set faults {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} {
        lappend faults [$port getName]
      }
    }
  }
  if {![llength [$port getBPins]]} {
    lappend faults "[$port getName] unplaced"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
if {$clock_offset > $dbu} {
  lappend faults "core_clk [microns $clock_offset] um from the middle"
}
report signal_pins [expr {![llength $faults]}] [expr {[llength $faults] ? "off the south edge or M5: [lrange $faults 0 9]" : "all on the south edge on M5, core_clk at the middle"}]

# supply pins
set faults {}
foreach net {VDD VSS} {
  set layers {}
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    lappend faults "$net has no pin"
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne "M6"} {
    lappend faults "$net pins on [dict keys $layers]"
  }
}
report supply_pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "VDD and VSS exposed as M6 straps"}]

# routing layers
# The flow routes on M2 to M6, and no pin or supply shape lies above M6.
set source [open $place_script]
set settings [read $source]
close $source
set faults {}
if {![regexp -line {^set_routing_layers -signal M2-M6 -clock M[2-6]-M6$} $settings]} {
  lappend faults "$place_script does not route on M2 to M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
report routing_layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lsort -unique $faults] ", "] : "M2 to M6"}]

# scan flip-flops
set plain {}
foreach inst $cells {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr {$flops > 0 && ![llength $plain]}] "$flops scan flip-flops, [llength $plain] without scan [lrange $plain 0 4]"

# scan chains
# Each chain is traced from scan_in through buffers, SI and QN to scan_out.
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$name eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $name eq "A"} {
      set stage [next_stage [[$inst findITerm Y] getNet]]
      if {$stage ne ""} {
        return $stage
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      return [list port $port]
    }
  }
  return ""
}
set lengths {}
set faults {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set stage [next_stage $net]
    if {$stage eq ""} break
    lassign $stage kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    if {$length > $flops} break
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$end' after $length"
  }
  lappend lengths $length
  incr chained $length
}
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
report scan_chains [expr {![llength $faults] && $chained == $flops && $balanced}] \
  "lengths [join $lengths { }], $chained of $flops flip-flops chained [join $faults {, }]"

if {$misses} {
  puts "floorplan check: $misses failed"
  exit 1
}
puts "floorplan check: all passed"
