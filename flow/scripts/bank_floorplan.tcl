set build $::env(BANK_BUILD)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_views.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8

# technology, cells and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design rsi_bank

# constraints
read_checked_sdc flow/sdc/rsi_bank_func.sdc

# synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}

# outline
# Utilization counts cells, taps and macros over the core. Cell area grows by up to 24%
# from synthesis to routing (scan alone adds 11% here). Sized for the specification's
# 52%, the queue's row images and their forwarding muxes needed more M2 and M3 tracks
# than the logic area holds, and global routing met that with detours of ten times a
# net's span (run bank-route-4). The core is therefore sized so that the grown cells
# and the SRAMs fill 46% of it, below the 52% limit. The die is 2:1 with four banks and
# three 10 um channels across, and two banks and a 51 um spine high, so a bank is 18 um
# wider than tall. Sizes are rounded up to 8 rows (2.16 um) and 8 sites (0.432 um).
set routed_area [expr {1.24 * $cell_area + $macro_area}]
set core_area [expr {$routed_area / 0.46}]
set core_height [expr {(sqrt(18.0 * 18.0 + 4.0 * $core_area) - 18.0) / 2.0}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil(($core_height + 18.0) / 0.432) * 0.432}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "synthesized cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM stacks
# Ways 0 and 1 stand at the west edge and ways 2 and 3 at the middle, both mirrored so
# that their pins face east into the logic. No stack touches the east edge, so stacks
# of neighbouring banks never meet across a channel. Origins are on a 2.16 um grid,
# which puts every SRAM pin on an M4 track.
set sram_height [expr {double([[[$block findInst [lindex $srams 0]] getMaster] getHeight]) / $dbu}]
set upper_y [expr {floor(($margin + $core_height - $sram_height) / 2.16) * 2.16}]
set lower_y [expr {$upper_y - 2.16 - $sram_height}]

# The SRAM is not a whole number of sites wide. A halo of 2.008 um and an x origin
# 2.008 um past a site boundary put both cut row ends on sites, since rows that start
# between sites fail the placement check.
set halo 2.008
set west_x [expr {$margin + $halo - 0.054 * floor($halo / 0.054)}]
set middle_x [expr {$margin + $halo + 0.054 * round(($core_width / 2.0 - $halo) / 0.054)}]
set stack_x [list $west_x $west_x $middle_x $middle_x]
set stack_y [list $upper_y $lower_y $upper_y $lower_y]
foreach sram [lsort -dictionary $srams] x $stack_x y $stack_y {
  place_macro -macro_name $sram -location [list $x $y] -orientation MY -exact
  [$block findInst $sram] setPlacementStatus FIRM
}
check_macros

# rows, halos and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# clock pin
# The clock enters at the middle of the spine edge, on an M5 track.
set clock_x [expr {round(($die_width / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary

# scan flip-flops
scan_replace_flops [$block findNet scan_en]

write_db $build/1_floorplan.odb
