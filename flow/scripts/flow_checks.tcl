# read_sdc only warns about a name that matches nothing, so any warning stops the flow
proc read_checked_sdc {file} {
  tee -quiet -variable ::sdc_messages [list read_sdc $file]
  if {[string match "*WARNING*" $::sdc_messages]} {
    puts $::sdc_messages
    error "$file names objects that do not exist"
  }
}

proc check_constraints {} {
  tee -quiet -variable ::setup_messages {check_setup -verbose}
  if {[string trim $::setup_messages] ne ""} {
    puts $::setup_messages
    error "constraints leave paths unchecked"
  }
}

proc check_supply_connections {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

# Macros stay inside the core, unrotated, fixed and apart, on the manufacturing grid.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned to [$macro getOrient]"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Port delays read before the tree count from the ideal clock, and a second reading of
# the SDC after the tree adds delays against the mean clock arrival beside them instead
# of replacing them. The first ones are removed before the SDC is read again.
proc clear_port_delays {clocks} {
  foreach clock $clocks {
    unset_input_delay -clock [get_clocks $clock] [all_inputs]
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
  }
}
