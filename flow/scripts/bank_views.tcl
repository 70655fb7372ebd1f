set views $::env(BANK_VIEWS)
set view $::env(BANK_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set_thread_count 8
read_db $::env(BANK_DB)

# abstract
# Only the layers that the bank uses are blocked, so M7 and above stay free for the top.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/rsi_bank.lef
  set lef [open $views/rsi_bank.lef]
  set text [read $lef]
  close $lef
  if {[regexp {LAYER (M7|M8|M9|V6|V7|V8|Pad) } $text -> layer]} {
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

# constraints without the input driver, with the built clock tree
# write_timing_model counts a driving cell into every arc, the clock port's too, and
# the top times its own drivers into the bank pins, so set_driving_cell is skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/sdc/rsi_bank_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# extracted parasitics of the routed bank
read_spef $::env(BANK_SPEF)

write_timing_model -library_name rsi_bank_$view -cell_name rsi_bank $views/rsi_bank_$view.lib
