proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set bank_path [setting BANK_DB build/flow_bank/6_final.odb]
set top_path [setting TOP_DB build/rsi_index/6_final.odb]
set work [setting LAYOUT_WORK build/own_checks/layout_targets]
set fault [setting LAYOUT_FAULT 0]
set slvt_limit 35.0
set utilization_limit 52.0
set channel_limit 12.0
set failures 0

proc report {passed text} {
  global failures
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc load {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    puts "FAIL  no design in $path"
    exit 1
  }
  return [[$db getChip] getBlock]
}

set bank [load $bank_path]
set top [load $top_path]

# fault copy
# The second bank from the west in the lower row is moved east until its channel to
# the first is 20 um wide, and the copy is checked in place of the top.
if {$fault} {
  set lower {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$bank getName] && [[$inst getBBox] yMin] < [[$top getDieArea] yCenter]} {
      lappend lower [list [[$inst getBBox] xMin] $inst]
    }
  }
  lassign [lmap pair [lsort -integer -index 0 $lower] {lindex $pair 1}] west moved
  set shift [expr {20 * [$top getDbUnitsPerMicron] - ([[$moved getBBox] xMin] - [[$west getBBox] xMax])}]
  lassign [$moved getLocation] x y
  set status [$moved getPlacementStatus]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + $shift}] $y
  $moved setPlacementStatus $status
  file mkdir $work
  set top_path $work/top_channel.odb
  odb::write_db [$top getDb] $top_path
  puts "fault: [string map {\\ {}} [$moved getName]] moved [format %.3f [expr {double($shift) / [$top getDbUnitsPerMicron]}]] um east in $top_path"
  set top [load $top_path]
}

# cell census
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) are no logic
# and are left out of the cell counts. Taps still count as area for utilization.
proc census {block} {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set excluded {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      dict incr excluded [$master getName]
    } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
      dict incr excluded [$master getName]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  dict create cells $cells slvt $slvt cell_area $cell_area tap_area $tap_area macro_area $macro_area excluded $excluded
}

set bank_counts [census $bank]
set top_counts [census $top]

# bank instances in the top
set instances {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$bank getName]} {
    lappend instances $inst
  }
}
report [expr {[llength $instances] == 8}] "[llength $instances] [$bank getName] instances in [$top getName], 8 expected"

# slvt share
foreach {level counts} [list [$bank getName] $bank_counts [$top getName] $top_counts] {
  set excluded [dict get $counts excluded]
  puts [format "note  %s: %d of %d standard cells are SLVT (%.1f%%), not counted: %s" $level \
    [dict get $counts slvt] [dict get $counts cells] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
    [expr {[dict size $excluded] ? [join [lmap {name count} $excluded {string cat $name " " $count}] ", "] : "none"}]]
}
set copies [llength $instances]
set slvt [expr {$copies * [dict get $bank_counts slvt] + [dict get $top_counts slvt]}]
set cells [expr {$copies * [dict get $bank_counts cells] + [dict get $top_counts cells]}]
set share [expr {100.0 * $slvt / max(1, $cells)}]
report [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of the whole design (%d of %d cells, %d banks and the top), limit %.0f%%" \
    $share $slvt $cells $copies $slvt_limit]

# partition utilization
# Standard cells, taps and SRAMs over the core area.
set dbu [$bank getDbUnitsPerMicron]
set core [$bank getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $bank_counts cell_area] + [dict get $bank_counts tap_area] + [dict get $bank_counts macro_area]}]
set utilization [expr {100.0 * $used / $core_area}]
report [expr {$utilization <= $utilization_limit}] \
  [format "%s utilization %.2f%% (cells %.1f, taps %.1f, SRAMs %.1f of %.1f um2 core), limit %.0f%%" [$bank getName] \
    $utilization [dict get $bank_counts cell_area] [dict get $bank_counts tap_area] [dict get $bank_counts macro_area] \
    $core_area $utilization_limit]

# channels
# Banks whose vertical extents overlap stand in one row, and the gap between each
# bank and its next neighbour to the east is a channel. The spine between the rows
# holds the top logic and is not a channel, nor is the space at the die edge.
set top_dbu [$top getDbUnitsPerMicron]
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $instances] {
  set box [$inst getBBox]
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set first [[lindex $rows $index 0] getBBox]
    if {[$box yMin] < [$first yMax] && [$box yMax] > [$first yMin]} {
      lset rows $index end+1 $inst
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $inst]
  }
}
set widest 0.0
set narrowest 1e9
set worst ""
set channels 0
foreach row $rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $top_dbu}]
    incr channels
    set narrowest [expr {min($narrowest, $gap)}]
    if {$gap > $widest} {
      set widest $gap
      set worst "[$west getName] to [$east getName]"
    }
  }
}
report [expr {$channels > 0 && $widest <= $channel_limit && $narrowest > 0.0}] \
  [format "channels between banks %.2f to %.2f um over %d channels in %d rows (widest %s), limit %.0f um" \
    [expr {$channels ? $narrowest : 0.0}] $widest $channels [llength $rows] [expr {$worst eq "" ? "none" : [string map {\\ {}} $worst]}] $channel_limit]

if {$failures} {
  puts "layout targets: $failures failed"
  exit 1
}
puts "layout targets: all passed"
