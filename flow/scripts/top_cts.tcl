set build $::env(TOP_BUILD)
set views $::env(BANK_VIEWS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count 8

# the sketch link closes to the next revision's budget, so the base keeps 50 ps
set ::sketch_link_budget 650
read_liberty -corner slow $views/rsi_bank_slow.lib
read_liberty -corner fast $views/rsi_bank_fast.lib
read_db $build/3_place.odb

# constraints
read_checked_sdc flow/sdc/rsi_index_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clk [$block findNet core_clk]

# register trees
# The tree builder would put the banks on a macro tree of their own, balanced without
# their insertion delay. Their clock pins get a trunk of their own instead, built below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    [$inst findITerm core_clk] disconnect
  }
}
set banks [lmap pair [lsort -dictionary -index 0 [lmap bank $banks {list [$bank getName] $bank}]] {lindex $pair 1}]

upsize_clock_gates
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels

# result output gate
# After the revision res_ready comes from the north edge with 550 ps of input delay,
# and with a tree below the gate its clock pin switched 194 ps ahead of the registers
# that the budget counts from, leaving too little for the enable (eco-3). The gate's
# registers therefore hang straight on its output, eight to a copy of the gate, so that
# the balance steps below clock the gate itself nearly as late as its registers.
set result_gates {}
foreach inst [$block getInsts] {
  if {[string match u_result/u_out_gate/u_icg* [$inst getName]]} {
    lappend result_gates $inst
  }
}
set result_sinks {}
set result_buffers {}
foreach gate $result_gates {
  foreach net [clock_tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend result_buffers $inst
      } else {
        set box [$inst getBBox]
        lappend result_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach buffer $result_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set result_groups [clock_gate_groups $result_sinks [expr {1000 * $dbu}] 1 8]
set first_gate [lindex $result_gates 0]
set index 0
foreach group $result_groups {
  set gate [lindex $result_gates $index]
  if {$gate eq ""} {
    set gate [odb::dbInst_create $block [$first_gate getMaster] u_result/u_out_gate/u_icg_split$index]
    foreach term {CLK ENA SE} {
      [$gate findITerm $term] connect [[$first_gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block u_result/out_clk_split$index]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    lappend result_gates $gate
  }
  set net [[$gate findITerm GCLK] getNet]
  set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  incr index
}
if {[llength $result_gates] != [llength $result_groups]} {
  error "[llength $result_gates] result output gates for [llength $result_groups] register groups"
}
puts "clock: [llength $result_sinks] result output registers on [llength $result_gates] gates, [llength $result_buffers] buffers removed"

clock_input_buffer fab_clk
set core_clk [clock_input_buffer core_clk]

# inputs of the register tree, where a delay line goes in later
set register_roots {}
foreach iterm [$core_clk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}

# bank trunk
# An H-tree along the spine: one buffer at the die centre, one at the middle of each
# half, one at each bank column, and one beside every bank clock pin. The columns stand
# symmetric about the die centre, so every bank pin sees the same buffers and wires.
# With one net from the centre to both halves and one from each half to both its
# columns, the routed pins stood 236 to 273 ps at SS, the west half later, while the
# placement estimate had them within 17 ps (top-signoff-3). Every branch now has a
# driver of its own, the long spans a repeater halfway, and the trunk's wires twice
# the spacing, so that no net is longer than about 80 um and the routed branches
# differ less.
proc clock_buffer {name x y input} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set die [$block getDieArea]
set centre_x [expr {([$die xMax] - [$die xMin]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMax] - [$die yMin]) / 2.0 / $dbu}]
set spine_net [clock_buffer bank_clock_spine $centre_x $centre_y $core_clk]
foreach half {0 1} {
  set half_banks [lrange $banks [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x 0.0
  foreach bank $half_banks {
    set half_x [expr {$half_x + ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2.0 / $dbu / 4}]
  }
  set feed_net [clock_buffer bank_clock_feed_$half $centre_x $centre_y $spine_net]
  set repeater_net [clock_buffer bank_clock_repeater_$half [expr {($centre_x + $half_x) / 2}] $centre_y $feed_net]
  set half_net [clock_buffer bank_clock_half_$half $half_x $centre_y $repeater_net]
  foreach column {0 1} {
    set index [expr {2 * $half + $column}]
    set pair [lrange $half_banks [expr {2 * $column}] [expr {2 * $column + 1}]]
    set column_box [[lindex $pair 0] getBBox]
    set column_x [expr {([$column_box xMin] + [$column_box xMax]) / 2.0 / $dbu}]
    set column_feed [clock_buffer bank_clock_column_feed_$index $half_x $centre_y $half_net]
    set column_net [clock_buffer bank_clock_column_$index $column_x $centre_y $column_feed]
    foreach bank $pair {
      set pin [$bank findITerm core_clk]
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set offset [expr {$pin_y > $centre_y ? -2.0 : 2.0}]
      set name bank_clock_pin_[regsub -all {\D} [$bank getName] ""]
      $pin connect [clock_buffer $name $pin_x [expr {$pin_y + $offset}] $column_net]
    }
  }
}

# trunk wires at double spacing
# Double width as well left 36 faults on the trunk that detailed routing could not mend,
# because ASAP7 allows only plain rectangles for wires wider than the minimum, and the
# pins and bends of the trunk need more (top-route-8).
create_ndr -name bank_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule bank_trunk]
foreach net [$block getNets] {
  if {[string match bank_clock_*_clock [$net getName]] && ![string match bank_clock_pin_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
  }
}
detailed_placement

# insertion delay of the banks
# Each bank view carries its own tree as the clock pin's clock-tree paths. Its sinks
# span 220.7 to 289.5 ps at SS in the routed bank, so the banks are
# centred on the top's registers by the middle of that span rather than by its end.
proc bank_insertion {library} {
  set file [open $library]
  set text [read $file]
  close $file
  foreach bound {min max} {
    set pattern [format {pin\("core_clk"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $bound]
    if {![regexp $pattern $text -> value]} {
      error "$library has no $bound clock-tree path on core_clk"
    }
    set $bound $value
  }
  return [expr {($min + $max) / 2.0}]
}
set insertion [bank_insertion $views/rsi_bank_slow.lib]

# delay line
# The top's registers are clocked as late as the banks' registers, so a delay line goes
# in ahead of the register tree. Its length follows from the arrivals at the slow corner
# and is corrected once after the first try.
set_propagated_clock [all_clocks]
proc register_median {} {
  set arrivals {}
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
proc bank_pin_mean {} {
  global banks
  set sum 0.0
  foreach bank $banks {
    set sum [expr {$sum + [get_property [get_pins [$bank getName]/core_clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $banks]}]
}

estimate_parasitics -placement

set root_box [[[lindex $register_roots 0] getInst] getBBox]
set line_nets [list $core_clk]
set spine_box [[$block findInst bank_clock_spine] getBBox]
set bank_line [list $core_clk]

# the register tree and the gates' own buffers move from the old end of the line to the new
proc line_end {old new} {
  foreach iterm [$old getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match clock_delay_* $name] && ![string match bank_clock_* $name]} {
      $iterm disconnect
      $iterm connect $new
    }
  }
}

proc line_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc lengthen_register_line {count} {
  global line_nets root_box dbu
  if {$count <= 0} return
  set old_end [lindex $line_nets end]
  for {set index 0} {$index < $count} {incr index} {
    lappend line_nets [clock_buffer clock_delay_[expr {[llength $line_nets] - 1}] \
      [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu) - 1.0}] [lindex $line_nets end]]
  }
  line_end $old_end [lindex $line_nets end]
}

proc shorten_register_line {count} {
  global line_nets
  if {$count <= 0} return
  line_end [lindex $line_nets end] [lindex $line_nets end-$count]
  foreach net [lrange $line_nets end-[expr {$count - 1}] end] {
    odb::dbInst_destroy [line_driver $net]
    odb::dbNet_destroy $net
  }
  set line_nets [lrange $line_nets 0 end-$count]
}

proc lengthen_bank_line {count} {
  global bank_line spine_box dbu block
  if {$count <= 0} return
  for {set index 0} {$index < $count} {incr index} {
    lappend bank_line [clock_buffer bank_clock_delay_[expr {[llength $bank_line] - 1}] \
      [expr {[$spine_box xMin] / double($dbu)}] [expr {[$spine_box yMin] / double($dbu) - 1.0}] [lindex $bank_line end]]
  }
  set spine_input [[$block findInst bank_clock_spine] findITerm A]
  $spine_input disconnect
  $spine_input connect [lindex $bank_line end]
}

proc shorten_bank_line {count} {
  global bank_line block
  if {$count <= 0} return
  set spine_input [[$block findInst bank_clock_spine] findITerm A]
  $spine_input disconnect
  $spine_input connect [lindex $bank_line end-$count]
  foreach net [lrange $bank_line end-[expr {$count - 1}] end] {
    odb::dbInst_destroy [line_driver $net]
    odb::dbNet_destroy $net
  }
  set bank_line [lrange $bank_line 0 end-$count]
}

# Late banks give back bank line buffers first and then lengthen the register line;
# early banks shorten the register line down to one buffer and then lengthen the bank
# line. The register line keeps its first buffer, since without it the register tree
# hung on the clock input buffer beside the trunk and came 100 ps later, not earlier
# (top-route-7).
proc balance_delay_line {} {
  global line_nets bank_line insertion
  set step 20.0
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set lateness [expr {[bank_pin_mean] + $insertion - [register_median]}]
    puts [format "clock: banks' registers %.1f ps after the top's, register line of %d buffers, bank line of %d" \
      $lateness [expr {[llength $line_nets] - 1}] [expr {[llength $bank_line] - 1}]]
    set change [expr {int(round($lateness / $step))}]
    if {$change == 0} break
    if {$change > 0} {
      set cut [expr {min($change, [llength $bank_line] - 1)}]
      shorten_bank_line $cut
      lengthen_register_line [expr {$change - $cut}]
    } else {
      set cut [expr {max(0, min(-$change, [llength $line_nets] - 2))}]
      shorten_register_line $cut
      lengthen_bank_line [expr {-$change - $cut}]
    }
    detailed_placement
    estimate_parasitics -placement
    set before $lateness
    set lateness [expr {[bank_pin_mean] + $insertion - [register_median]}]
    set step [expr {max(5.0, abs(($before - $lateness) / $change))}]
  }
  return $lateness
}
lengthen_register_line 1
detailed_placement
estimate_parasitics -placement
set lateness [balance_delay_line]
set line_length [expr {[llength $line_nets] - 1}]
puts [format "clock: banks' registers %.1f ps after the top's with %d delay buffers, bank insertion %.1f ps" \
  $lateness $line_length $insertion]

# clock gates
# The tree builder clocked the gates about 300 ps ahead of the median register, and
# balanced the registers behind them against the others only roughly: enables missed
# setup at the gates by 113 ps, and shift paths from gated registers into ungated ones
# missed hold by 94 ps at the fast corner (run top-cts-3). Each gate whose registers
# arrive more than 10 ps ahead of the median is driven instead by buffers of its own
# from the tree below the delay line, so that its registers arrive at the median and the
# gate as late as that.
proc gated_registers_mean {gate} {
  set sum 0.0
  set count 0
  foreach net [clock_tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}
set median [register_median]
set moved 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# Near the west edge no tree net within reach switches late enough, so the gate gets a
# chain of buffers from the latest net in reach that is not too late, one buffer for
# every 19 ps still missing at the slow corner.
proc attach_with_delay {pin root_net arrival reach name} {
  global block dbu
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_arrival 0.0
  foreach net [clock_tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [string match bank_clock_* [[$iterm getInst] getName]]} continue
      set driver_box [[$iterm getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
      if {$distance > $reach * $dbu} continue
      set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise]
      if {$driver_arrival > $arrival} continue
      if {$best eq "" || $driver_arrival > $best_arrival} {
        set best $net
        set best_arrival $driver_arrival
      }
    }
  }
  if {$best eq ""} {
    error "no clock net within $reach um of [[$pin getInst] getName] early enough"
  }
  set count [expr {max(1, int(round(($arrival - $best_arrival) / 19.0)))}]
  set input $best
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_$index]
    $buffer setLocation [expr {$x - $dbu}] [expr {$y - $dbu}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set input $net
  }
  $pin disconnect
  $pin connect $input
  puts [format "clock: %s driven by %d buffers from %s, %.1f ps short of the target before them" \
    [[$pin getInst] getName] $count [$best getName] [expr {$arrival - $best_arrival}]]
}

foreach gate $gates {
  set mean [gated_registers_mean $gate]
  if {$mean eq "" || $mean > $median - 10.0} continue
  set clock [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  attach_with_delay [$gate findITerm CLK] [lindex $line_nets end] [expr {$clock + $median - $mean}] 60 gate_clock_delay_$moved
  incr moved
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: %d clock gates clocked later, median register %.1f ps before and %.1f ps after" \
  $moved $median [register_median]]

# Moving the gates clocks the median register later, so the line is corrected again.
# Everything below the line, the gates' own buffers too, moves with it.
set lateness [balance_delay_line]
puts [format "clock: banks' registers %.1f ps after the top's with %d delay buffers" $lateness [expr {[llength $line_nets] - 1}]]


# link registers
# The west and east link registers on plain leaves sit at the ends of the register tree,
# and their leaves clocked them about 50 ps after the mean arrival that the link budgets
# count from (top-cts-6). Input hold then failed by 90 ps, and sign-off allows port
# registers 30 ps from the mean. Every such register more than 15 ps late moves, with the
# others on its leaf, to a buffer of its own fed from the plain tree net that switches
# nearest the mean less that buffer's delay. Registers behind a clock gate stay on their
# gate, which the gate moves above already clock at the median.
proc link_registers {} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -from [get_ports {sk_* res_*}] -group_path_count 5000 -endpoint_path_count 1] {
    lappend insts [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
  }
  foreach path_end [find_timing_paths -path_delay max -to [get_ports {sk_* res_*}] -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        break
      }
    }
  }
  return [lsort -unique $insts]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set sum [expr {$sum + [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc move_late_registers {insts target reach} {
  global block dbu
  set plain [dict create]
  foreach net [clock_tree_nets [$block findNet core_clk_root]] {
    dict set plain [$net getName] $net
  }
  set groups [dict create]
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {![dict exists $plain [[$clock_pin getNet] getName]]} continue
    if {[clock_arrival $inst] < $target + 15.0} continue
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  set count 0
  dict for {leaf pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set best ""
    set best_error 0
    dict for {net_name net} $plain {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [string match bank_clock_* [[$iterm getInst] getName]]} continue
        set driver_box [[$iterm getInst] getBBox]
        if {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) > $reach * $dbu} continue
        set error [expr {abs([get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise] + 25.0 - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      error "no clock net within $reach um of the link registers on $leaf"
    }
    set name link_clock_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    puts [format "clock: %d link registers on %s moved to %s from %s, %.1f ps from the target" \
      [llength $pins] $leaf $name [$best getName] $best_error]
    incr count
  }
}

set target [register_mean]
set links [link_registers]
move_late_registers $links $target 100
detailed_placement
estimate_parasitics -placement
set late 0
foreach inst $links {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_arrival $inst] > $target + 30.0} {
    incr late
  }
}
puts [format "clock: %d link registers, %d more than 30 ps after the mean of %.1f ps, mean now %.1f ps" [llength $links] $late $target [register_mean]]

# leaf balance
# The tree builder leaves its leaves up to 90 ps apart at the slow corner, and the gate
# moves above correct in steps of a whole buffer: gated registers arrived 83 ps before
# the mean and some plain leaves 60 ps after it, which set the top's skew, the port
# register spread and the hold misses at the result link (top-signoff-2). The arrivals
# estimated here followed the routed ones within 9 ps (one standard deviation). So each
# clock gate, then each leaf driver, whose registers arrive more than a tolerance off
# the target is corrected: an early one gets buffers ahead of its clock input (one
# for every 19 ps), and a late one is fed from an earlier net of the plain tree within
# 60 um that drives no register itself. A plain leaf never moves to another gate's
# branch, and a gate's own chain buffers go when nothing loads them.
proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

proc registers_below {net} {
  set registers {}
  foreach tree_net [clock_tree_nets $net] {
    lappend registers {*}[registers_on $tree_net]
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_arrival $inst]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set balance_count 0
proc delay_ahead {iterm count} {
  global block dbu balance_count
  set box [[$iterm getInst] getBBox]
  set input [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_balance_$balance_count
    incr balance_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation [expr {[$box xMin] - $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set input $net
  }
  $iterm disconnect
  $iterm connect $input
}

proc feed_earlier {iterm target reach} {
  global block dbu line_nets
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_error 0
  foreach net [clock_tree_nets [lindex $line_nets end]] {
    if {$net eq [$iterm getNet] || [llength [registers_on $net]] > 0} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || [regexp {^(bank_clock|clock_balance)_} [[$driver getInst] getName]]} continue
      set driver_box [[$driver getInst] getBBox]
      if {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin]) > $reach * $dbu} continue
      set error [expr {abs([pin_arrival $driver] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best eq "" || $best_error >= abs([pin_arrival $iterm] - $target)} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  return 1
}

# buffers left without a load after a gate moves to an earlier net
proc remove_idle_buffers {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc balance_leaves {target tolerance} {
  global block
  set delayed 0
  set fed 0

  # clock gates
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} continue
    set offset [expr {[mean_arrival $registers] - $target}]
    set clock_pin [$inst findITerm CLK]
    if {$offset < -$tolerance} {
      delay_ahead $clock_pin [expr {max(1, int(round(-$offset / 19.0)))}]
      incr delayed
    } elseif {$offset > $tolerance} {
      incr fed [feed_earlier $clock_pin [expr {[pin_arrival $clock_pin] - $offset}] 60]
    }
  }
  remove_idle_buffers
  detailed_placement
  estimate_parasitics -placement

  # leaf drivers
  set plain [dict create]
  foreach net [clock_tree_nets [lindex $::line_nets end]] {
    dict set plain [$net getName] 1
  }
  set leaves [dict create]
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  dict for {leaf registers} $leaves {
    set net [$block findNet $leaf]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    set offset [expr {[mean_arrival $registers] - $target}]
    if {$offset < -$tolerance} {
      delay_ahead $input [expr {max(1, int(round(-$offset / 19.0)))}]
      incr delayed
    } elseif {$offset > $tolerance} {
      # a leaf below a clock gate stays on the gate's branch
      if {[dict exists $plain [[$input getNet] getName]]} {
        incr fed [feed_earlier $input [expr {[pin_arrival $input] - $offset}] 60]
      }
    }
  }
  set removed [remove_idle_buffers]
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: %d branches delayed, %d fed earlier, %d idle buffers removed, target %.1f ps" \
    $delayed $fed $removed $target]
}

proc register_arrivals {} {
  set arrivals {}
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc report_leaf_spread {} {
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  puts [format "clock: register arrivals %.1f to %.1f ps, 1%% %.1f, 99%% %.1f, mean %.1f ps" \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 100}]] \
    [lindex $arrivals [expr {$count * 99 / 100}]] [register_mean]]
}

# A second pass with a tighter tolerance catches what the first one moved too little or
# too far. Aiming both passes at a later target, so that more leaves were delayed and
# fewer pulled in, left the spread wider: the added delay buffers loaded the nets above
# them and made their siblings later.
report_leaf_spread
balance_leaves [register_mean] 15.0
report_leaf_spread
balance_leaves [register_mean] 10.0
report_leaf_spread

# bank pins
# A pin more than 10 ps ahead of the latest gets BUFx12f stages ahead of its buffer.
proc bank_pin_arrivals {} {
  global banks
  return [lmap bank $banks {get_property [get_pins [$bank getName]/core_clk] arrival_max_rise}]
}
puts "clock: bank pins [lmap arrival [bank_pin_arrivals] {format %.1f $arrival}] ps"
set pin_arrivals [bank_pin_arrivals]
set latest [tcl::mathfunc::max {*}$pin_arrivals]
foreach bank $banks arrival $pin_arrivals {
  set count [expr {int(round(($latest - $arrival) / 19.0))}]
  if {$latest - $arrival > 10.0 && $count > 0} {
    delay_ahead [[$block findInst bank_clock_pin_[regsub -all {\D} [$bank getName] ""]] findITerm A] $count
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock: bank pins [lmap arrival [bank_pin_arrivals] {format %.1f $arrival}] ps"

set lateness [balance_delay_line]
puts [format "clock: banks' registers %.1f ps after the top's with %d delay buffers" $lateness [expr {[llength $line_nets] - 1}]]
report_leaf_spread

# clock slew
# The balance steps feed gates and leaves from nets that the tree builder sized for
# fewer loads. On placement estimates, clock pins in the return crossbar then reached
# 98 ps of transition at SS (about 79 ps at TT, where the limit is 60), and a routed
# leaf 74.7 ps at TT (top-signoff-3). Every clock net whose worst register or gate
# clock pin exceeds 55 ps at SS is split in two by x, the second half driven by a copy
# of its buffer placed at their centre and fed from the same net.
set split_count 0
proc split_slow_clock_nets {limit} {
  global block split_count
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} continue
    set worst 0.0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    set by_x [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1]}]]
    set moved [lrange $by_x [expr {[llength $by_x] / 2}] end]
    set x 0
    set y 0
    foreach load $moved {
      incr x [expr {[lindex $load 1] / [llength $moved]}]
      incr y [expr {[lindex $load 2] / [llength $moved]}]
    }
    set name clock_split_$split_count
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "clock: %s split, %d of %d loads to %s, worst pin %.1f ps" [$net getName] [llength $moved] [llength $loads] $name $worst]
    incr split
  }
  return $split
}
for {set round 0} {$round < 2} {incr round} {
  if {[split_slow_clock_nets 55.0] == 0} break
  detailed_placement
  estimate_parasitics -placement
}
report_leaf_spread

# port budgets count from the balanced tree
set ::clock_tree_built 1
clear_port_delays {core_clk fab_clk}
read_checked_sdc flow/sdc/rsi_index_func.sdc

# scan chains by clock leaf
for {set chain 32} {$chain < 37} {incr chain} {
  scan_restitch_by_leaf "scan_in\[$chain\]" "scan_out\[$chain\]"
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# setup and hold repair
# Repair leaves the balanced tree alone. Left free, it swapped trunk and branch buffers
# to SLVT to mend setup and spread the leaves again by 110 ps. The supply pins of the
# added clock buffers are joined first, because global_connect skips untouchable cells.
global_connect
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_cells [$inst getName]
      }
    }
  }
}
set_dont_touch [get_cells $clock_cells]
puts "clock: [llength $clock_cells] clock tree cells kept out of repair"
unset_case_analysis [get_ports scan_en]
# scan_en is static in function mode and switches only in shift mode, at the 100 MHz
# scan clock, where sign-off times it. The flow leaves it free, so that the shift paths
# into the scan inputs are timed and repaired, and bounds its own paths by one period of
# the scan clock instead of the function clock.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
# Shift-mode sign-off also times scan_en against fab_clk at the AHB slave's chain, so hold
# repair sees those paths too.
set_input_delay {*}[at_mean_arrival fab_clk] 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay min -format full_clock_expanded -digits 1
repair_timing -setup -setup_margin 10 -repair_tns 100

# Each output of a bank's timing view has one clock-to-output arc, and flat timing of the
# hierarchy read the response paths into the return crossbar up to 8 ps earlier at the
# fast corner than that arc (top-signoff-6). Hold repair counts the banks' arcs 10% fast
# instead of 5%, which is about 11 ps on a 217 ps arc.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */rsi_bank]
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_connections
check_constraints
write_db $build/4_cts.odb

# clock and slack report
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
foreach bank $banks {
  puts [format "clock: %s pin %.1f ps" [$bank getName] [get_property [get_pins [$bank getName]/core_clk] arrival_max_rise]]
}
puts [format "clock: top register median %.1f ps" [register_median]]
