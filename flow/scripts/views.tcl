set design $::env(VIEW_DESIGN)
set views $::env(VIEW_DIR)
set view $::env(VIEW)
set sdc [dict get {rsi_bank flow/sdc/rsi_bank_func.sdc rsi_index flow/sdc/rsi_index_func.sdc} $design]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set_thread_count 8
read_db $::env(VIEW_DB)

# abstract
# Only the layers that a level uses are blocked, so M7 and above stay free over a bank.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set lef [open $views/$design.lef]
  set text [read $lef]
  close $lef

  # Each obstruction covers the whole outline. The bounding box of the shapes grows
  # from the clock tree database to the routed one, and the top is laid out on the
  # first and signed off with the second, so both must block the same area.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set obstructions [regexp -inline {\n  OBS\n.*?\n  END\n} $text]
  if {[llength $obstructions] != 1} {
    error "$design.lef has [llength $obstructions] obstruction blocks"
  }
  set whole [regsub -all {RECT[^;]*;} [lindex $obstructions 0] $outline]
  set text [string map [list [lindex $obstructions 0] $whole] $text]
  set lef [open $views/$design.lef w]
  puts -nonewline $lef $text
  close $lef
  if {$design eq "rsi_bank" && [regexp {LAYER (M7|M8|M9|V6|V7|V8|Pad) } $text -> layer]} {
    error "rsi_bank.lef uses $layer"
  }
  exit
}

# one corner per session
# With several corners loaded, every view would get the slow corner's clock-to-output.
set pvt [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$design eq "rsi_index"} {
  read_liberty $::env(BANK_VIEWS)/rsi_bank_$view.lib
}

# constraints without the input driver, with the built clock tree
# write_timing_model counts a driving cell into every arc, the clock port's too, and
# the level above times its own drivers into these pins, so set_driving_cell is skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# extracted parasitics of the routed level, or placement estimates for early views
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
