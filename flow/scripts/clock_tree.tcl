# Leaf nets of the tree below root_net that reach register clock pins through
# buffers only, so nets behind a clock gate are left out.
proc clock_leaf_nets {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match SDFH* [$master getName]]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Joins a clock pin to the leaf net whose driver is nearest.
proc attach_to_nearest_leaf {pin root_net} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [clock_leaf_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root_net getName] for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "clock: %s joined to %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Clock nets of the tree below root_net, through buffers only.
proc clock_tree_nets {root_net} {
  set tree {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

# Drives a macro clock pin from a buffer of its own, fed from the tree net whose driver
# switches closest to the given arrival among the nets within reach of the pin.
proc attach_at_arrival {pin root_net arrival reach name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 0
  foreach net [clock_tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver_box [[$iterm getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
      if {$distance > $reach * $dbu} continue
      set error [expr {abs([get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise] - $arrival)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "no clock net within $reach um of [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$x - $dbu}] [expr {$y - $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $best
  puts [format "clock: %s driven by %s from %s, %.1f ps from the target" [[$pin getInst] getName] $name [$best getName] $best_error]
}

# Puts a strong buffer beside a clock input pin and moves every load behind it, so that
# the pin's outside driver sees a few microns of wire and the long run to the tree root
# is driven from inside.
proc clock_input_buffer {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${port_name}_input]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${port_name}_root]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

# The wrapper's ICGx1 is too weak for the run to its branch of the tree once routed, so
# every clock gate moves up to the three times stronger cell of the same family.
proc upsize_clock_gates {} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_$vt]
      incr count
    }
  }
  puts "clock: $count clock gates to ICGx3"
}

# Clock gate cloning
# A gate whose registers spread over the block roots a tree that spans the block, and
# dozens of such gates placed side by side at the centre crowd the routing there. Each
# gate is split by recursive bisection of its registers' locations, along the longer side
# of their bounding box at the median, until every group spans at most max_span um
# (half perimeter) and holds at most max_sinks registers (0 for no limit), or holds
# fewer than twice min_sinks registers. Every group gets a copy
# of the gate, with the same clock, enable and test enable nets, at its centroid; the
# original gate keeps the first group. The logic is unchanged: each register sees the
# same gating function of the same nets.
proc clock_gate_groups {sinks max_span min_sinks max_sinks} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set small [expr {$max_sinks == 0 || [llength $sinks] <= $max_sinks}]
  if {($dx + $dy <= $max_span && $small) || [llength $sinks] < 2 * $min_sinks} {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $max_span $min_sinks $max_sinks] \
    [clock_gate_groups [lrange $sorted $half end] $max_span $min_sinks $max_sinks]]
}

proc split_clock_gates {max_span_um min_sinks {max_sinks 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set split 0
  foreach gate $gates {
    set gclk [$gate findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set box [[$pin getInst] getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] == 0 || [llength [$net getBTerms]] > 0} continue
    set groups [clock_gate_groups $sinks $max_span $min_sinks $max_sinks]
    if {[llength $groups] < 2} continue
    incr split
    set number 0
    foreach group $groups {
      set x [expr {round([::tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / double([llength $group]))}]
      if {$number == 0} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      } else {
        set name "[$gate getName]_split$number"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach term {CLK ENA SE} {
          set source [[$gate findITerm $term] getNet]
          if {$source ne "NULL"} {
            [$clone findITerm $term] connect $source
          }
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_split$number"]
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
          set pin [lindex $sink 0]
          $pin disconnect
          $pin connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr number
    }
  }
  puts "clock: [llength $gates] clock gates, $split split into $clones more"
}
