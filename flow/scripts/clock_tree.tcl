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
