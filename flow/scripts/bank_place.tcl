set build $::env(BANK_BUILD)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_thread_count 8
read_db $build/2_pdn.odb

# constraints
read_checked_sdc flow/sdc/rsi_bank_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]

# hold buffer room
# Each SRAM input needs about five hold buffers at the fast corner, so global placement
# keeps the 6 um in front of every pin edge half empty. The detailed placer takes any
# blockage as a hard one, so the bands are removed again before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x1 [expr {[$box xMax] + round(2.008 * $dbu)}]
    set x2 [expr {$x1 + 6 * $dbu}]
  } else {
    set x2 [expr {[$box xMin] - round(2.008 * $dbu)}]
    set x1 [expr {$x2 - 6 * $dbu}]
  }
  set band [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $band setMaxDensity 50
  lappend bands $band
}

# initial placement
global_placement -skip_io -density 0.60

# scan chains
# Four chains of equal length, one per quarter of the flip-flops from west to east.
# Each runs north through the west half of its strip and back south through the east
# half, so that both of its ends lie near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach flop [concat $north $south] {
    lappend order [lindex $flop 0]
  }
  scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order
}
puts "scan: [llength $flops] flip-flops in $chains chains"

# pins
# Every signal pin is on the south edge, which faces the spine, on M5.
set signal_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ne "core_clk"} {
    lappend signal_pins [$port getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $signal_pins
place_pins -hor_layers M4 -ver_layers M5

# timing-driven placement
# The first routed run detoured about a third of the nets around local congestion
# (row-image nets of 46 fF, leaf clock wires of 70 ps, run bank-route-1), so the
# placer spreads to a lower density and inflates cells where global routing overflows.
# At 0.52 the logic left the northern corners empty and filled M2 and M3 elsewhere
# (run bank-route-4); 0.42 spread it over the whole core. Detailed routing then still
# met most of its spacing and end-of-line faults on M2 and M3 beside the cell pins (run
# bank-route-5), so every cell keeps one free site on each side, and the density counts
# the padded cells (0.50 padded is 0.42 unpadded).
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.50 -pad_left 1 -pad_right 1

# clock gate cloning
# Each queue entry's row image is placed bit by bit beside the logic of its bit, so the
# 64 registers behind one way's clock gate spread over the whole bank, and the 64 gates
# stood side by side at the bank's centre. Their trees crossed the bank on top of each
# other: the congestion and the worst paths after global routing (run bank-route-3) were
# there. Each gate is copied for every group of its registers that spans over 40 um.
split_clock_gates 40 8

# electrical repair
# Global placement ran with scan_en held, so that its unbuffered net did not weigh on
# the timing-driven placement.
unset_case_analysis [get_ports scan_en]
# scan_en is static in function mode and switches only in shift mode, at the 100 MHz
# scan clock, where sign-off times it. The flow leaves it free, so that the shift paths
# into the scan inputs are timed and repaired, and bounds its own paths by one period of
# the scan clock instead of the function clock.
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement
foreach band $bands {
  odb::dbBlockage_destroy $band
}
detailed_placement
optimize_mirroring
check_placement -verbose

# supply, macro and constraint checks
global_connect
check_supply_connections
check_macros
check_constraints

write_db $build/3_place.odb
