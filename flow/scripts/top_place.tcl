set build $::env(TOP_BUILD)
set views $::env(BANK_VIEWS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_thread_count 8

# bank timing views from the routed bank
read_liberty -corner slow $views/rsi_bank_slow.lib
read_liberty -corner fast $views/rsi_bank_fast.lib
read_db $build/2_pdn.odb

# The next revision takes 650 ps of the sketch link's period outside the block, so
# placement and repair work to that budget and the base keeps 50 ps of slack.
set ::sketch_link_budget 650

# constraints
read_checked_sdc flow/sdc/rsi_index_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]
set_routing_layers -signal M2-M7 -clock M2-M7

set sketch_inputs [get_ports {sk_valid sk_data[*]}]

# input buffers
# Address, control and write data meet decode logic in the configuration block about
# 80 um up the middle channel, so every AHB-Lite input gets a buffer of its own that
# placement puts near the pin. The resets and sk_valid fan out from the pin to logic
# as well, and get the same.
set block [ord::get_db_block]
proc buffer_port_loads {bterm master} {
  global block
  set net [$bterm getNet]
  set name [regsub -all {\W} [$bterm getName] _]_input
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set loads [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {![string match ahb_* [$bterm getName]] && [$bterm getName] ni {core_rst_n fab_rst_n sk_valid}} continue
  buffer_port_loads $bterm BUFx4_ASAP7_75t_R
  incr port_buffers
}
puts "$port_buffers input buffers"

# global placement
# Five timing-driven reweights instead of two, because the tracker sits between the
# intake at the west pins and the update unit at the centre on single-cycle paths.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 2 -pad_right 2 \
  -timing_driven_net_reweight_overflow {80 65 50 35 20}

# the registers placed at the pins may move again in repair and legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains
# The core_clk flip-flops form chains 32 to 35, one per quarter of the spine from west
# to east, and the fab_clk flip-flops chain 36. Each chain runs out along the south
# half of its strip and back along the north half, so that both ends lie on the side
# nearer the scan pins at the south centre. No chain ends on a synchronizer's first
# stage.
set die_centre [expr {[[$block getDieArea] xMax] / 2}]

proc chain_order {flops} {
  global die_centre
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set south [lrange $by_y 0 [expr {$half - 1}]]
  set north [lrange $by_y $half end]
  set mean_x [expr {([tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]]) / [llength $flops]}]
  if {$mean_x < $die_centre} {
    set order [concat [lsort -integer -decreasing -index 1 $south] [lsort -integer -increasing -index 1 $north]]
  } else {
    set order [concat [lsort -integer -increasing -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
  }
  set order [lmap flop $order {lindex $flop 0}]
  set last [expr {[llength $order] - 1}]
  while {[string match */first_stage* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  lappend order $tail
  return $order
}

foreach clock {core_clk fab_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set clock_flops $clock [lsort -integer -index 1 $flops]
}
set core_flops [dict get $clock_flops core_clk]
for {set strip 0} {$strip < 4} {incr strip} {
  set first [expr {$strip * [llength $core_flops] / 4}]
  set last [expr {($strip + 1) * [llength $core_flops] / 4 - 1}]
  set chain [expr {32 + $strip}]
  scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [chain_order [lrange $core_flops $first $last]]
}
scan_stitch_chain "scan_in\[36\]" "scan_out\[36\]" [chain_order [dict get $clock_flops fab_clk]]
puts "scan: [llength $core_flops] core_clk flip-flops in chains 32 to 35, [llength [dict get $clock_flops fab_clk]] fab_clk flip-flops in chain 36"

# clock gate cloning
# The intake's issue gate and the return crossbar's lane gates clock registers along
# 80 to 180 um of the spine, from one point, and the intake's head gate 128 registers.
# The tree builder then balanced the registers behind the gates against the others with
# a deep tree, and the gates were clocked 300 ps ahead of the registers that drive their
# enables (run top-cts-3). Each gate is copied for every group of its registers that
# spans over 60 um or counts over 20, so that a gate drives one cluster of its own.
split_clock_gates 60 8 20

# output buffers at far pins
# The scan outputs of the far banks run up to 700 um from the last repair buffer, near
# the bank, to their pin at the south centre, by way of the middle channel, and repair
# left them at up to 704.6 ps of transition against 320 (top-signoff-3). An output
# whose driver lies more than 100 um from its pin gets a buffer at the pin, so that the
# long wire becomes a net between two cells, which repair buffers as any other.
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > 100 * [$block getDbUnitsPerMicron]} {
      set far 1
    }
  }
  if {!$far} continue
  set name [regsub -all {\W} [$bterm getName] _]_output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  # The port keeps its net. Moving the port to a new net instead left the old net named
  # like the port, and the written netlist then looped the buffer onto its own input
  # (scan flush of top-route-9).
  set driver_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  incr output_buffers
}
puts "$output_buffers output buffers at far pins"

# repair and legalization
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
# Scan nets between the south pins and the far banks ran 260 um or more from one repair
# buffer to the next, and global routing read up to 478.8 ps of transition on them,
# which its repair left (top-route-8), so no wire is left longer than 200 um here.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 200
repair_timing -setup -repair_tns 100
read_sdc flow/sdc/rsi_index_func.sdc
# Repair can leave a buffer over a bank or in a blocked channel, up to a bank's height
# from the nearest free row.
detailed_placement -max_displacement {1000 500}

# Legalization moved repair buffers off the banks by up to 65 um, which left the scan
# outputs of the east banks 300 um from their pin buffers at 583 ps of transition. A
# second round repairs the legal placement.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 200
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose

# supply, macro and constraint checks
global_connect
check_supply_connections
check_macros
check_constraints

write_db $build/3_place.odb

# timing at the slow corner
# Setup is worst at the slow corner, so the worst slack and total negative slack over
# both corners are those of the slow corner.
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1

# sketch link against its base budget
report_checks -from $sketch_inputs -path_delay max -format full -digits 1
report_checks -to [get_ports sk_ready] -path_delay max -format full -digits 1
set worst 1e9
foreach port [get_ports {sk_valid sk_data[*]}] {
  set worst [expr {min($worst, [get_property $port slack_max])}]
}
puts [format "sketch inputs: worst slack %.1f ps, target 50 ps" $worst]
puts [format "sk_ready: worst slack %.1f ps, target 50 ps" [get_property [get_ports sk_ready] slack_max]]

# cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts banks
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
puts "instances: $counts"
report_design_area

# layout picture
save_image -width 5000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/top_place.png
