proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set bank_signoff [setting BANK_SIGNOFF build/signoff/rsi_bank]
set top_signoff [setting TOP_SIGNOFF build/signoff/rsi_index]
set work [setting FLAT_WORK build/own_checks/flat_timing]
set fault [setting FLAT_FAULT 0]
set revision_sdc [setting FLAT_REVISION_SDC ""]
set skew_limit 100.0
file mkdir $work

# one session per mode and corner
# With no mode given, the script runs itself once for each pair and collects the
# summary lines, so one command covers the whole matrix.
if {![info exists ::env(FLAT_MODE)]} {
  set failures 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set log $work/${mode}_$corner.log
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_splash -no_init -threads 1 -exit [info script] >& $log}]
      set summary "FAIL  flat $mode/$corner  session ended without a result, see $log"
      set source [open $log]
      foreach line [split [read $source] \n] {
        if {[regexp "^(PASS|FAIL)  flat $mode/$corner" $line]} {
          set summary $line
        }
      }
      close $source
      if {$status && [string match PASS* $summary]} {
        set summary "FAIL  flat $mode/$corner  session exited with an error, see $log"
      }
      puts $summary
      if {![string match PASS* $summary]} {
        incr failures
      }
    }
  }
  if {$failures} {
    puts "flat timing: $failures of 4 sessions failed"
    exit 1
  }
  puts "flat timing: all passed"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat $mode/$corner"
set pvt [dict get {slow SS fast FF} $corner]

proc fail {text} {
  global label
  puts "FAIL  $label  $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

if {[catch {
  set top_netlist [readable $top_signoff/layout/final.v]
  set bank_netlist [readable $bank_signoff/layout/final.v]
  set top_spef [readable $top_signoff/parasitics/$pvt.spef]
  set bank_spef [readable $bank_signoff/parasitics/$pvt.spef]
  set sdc [readable flow/sdc/rsi_index_$mode.sdc]

  # libraries
  # The kit's clock gate makes its falling CLK to GCLK arc conditional on
  # ENA + !ENA * SE. With SE held at 1 in shift mode, that condition also disables
  # the default arc, so no rising edge would pass a gate and most registers would
  # lose their clock. The condition is dropped in a private copy of each SEQ file.
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work/liberty
  foreach vt {LVT RVT SLVT} {
    read_liberty [readable $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz]
    read_liberty [readable $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz]
    read_liberty [readable $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz]
    read_liberty [readable $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz]

    set name asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    set source [open [readable $lib_dir/$name]]
    set text [read $source]
    close $source
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      fail "no conditional clock gate arc in $name"
    }
    set copy [open $work/liberty/${mode}_$name w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $work/liberty/${mode}_$name
  }
  read_liberty [readable $lib_dir/fakeram_256x64.lib]

  # netlists
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design rsi_index
  set banks [get_cells -quiet -filter "ref_name == rsi_bank" *]
  if {[llength $banks] != 8} {
    fail "[llength $banks] rsi_bank instances in the top netlist, 8 expected"
  }

  # parasitics
  # Each copy of the bank takes the bank's own SPEF under its instance path. The
  # fault run reads a copy of the bank SPEF cut after its first net for the last bank.
  set spefs {}
  foreach bank $banks {
    lappend spefs [get_full_name $bank] $bank_spef
  }
  if {$fault} {
    set source [open $bank_spef]
    set text [read $source]
    close $source
    set second_net [string first "\n*D_NET" $text [expr {[string first "\n*D_NET" $text] + 1}]]
    set cut [open $work/${pvt}_one_net.spef w]
    puts -nonewline $cut [string range $text 0 $second_net]
    close $cut
    lset spefs end $work/${pvt}_one_net.spef
    puts "fault: [lindex $spefs end-1] reads $work/${pvt}_one_net.spef"
  }
  proc read_parasitics {} {
    global top_spef spefs
    read_spef $top_spef
    foreach {path spef} $spefs {
      read_spef -path $path $spef
    }
  }
  read_parasitics

  # annotation
  # A driver without any load (an unused input port or output pin) has no net to
  # extract and is left out. Any other driver without parasitics fails the session.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
    fail "cannot read report_parasitic_annotation"
  }
  set unannotated {}
  set dangling 0
  foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    set loads 0
    if {$pin ne "NULL"} {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          $edges next
          incr loads
        }
        $edges finish
      }
    }
    if {$pin eq "NULL" || $loads} {
      lappend unannotated [string trim $name]
    } else {
      incr dangling
    }
  }
  if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] unannotated and $partial partially annotated drivers, for example [lrange $unannotated 0 2]"
  }
  puts "parasitics on every loaded driver, $dangling drivers without a load"

  # constraints
  # The SDC measures the mean clock arrival with the parasitics in place. A load that
  # it sets afterwards is only seen once the SPEF is read again.
  # The revision's link budgets apply in function mode only, as in its sign-off.
  set ::clock_tree_built 1
  source $sdc
  if {$revision_sdc ne "" && $mode eq "func"} {
    source [readable $revision_sdc]
  }
  read_parasitics

  # The top SDC names no SRAM. In the flat netlist the SRAMs of every bank are timed
  # here, so they get the doubled derate of the bank SDC, because fakeram_256x64 has
  # a typical view only.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

  # slack
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no constrained path (worst setup $setup, hold $hold)"
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $work/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $work/${mode}_${corner}_hold.rpt

  # clock skew across the hierarchy
  # Every flip-flop and SRAM clock pin on core_clk, in the top and in all banks. Each
  # arrival is the midpoint of the early and late arrival of the rising edge, so the
  # spread measures the tree and not the derates, which the slack already carries.
  set sinks [all_registers -clock_pins -clock core_clk]
  set earliest 1e30
  set latest -1e30
  set unclocked {}
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last [get_full_name $pin]
    }
  }
  if {![llength $sinks] || [llength $unclocked]} {
    fail "core_clk reaches [expr {[llength $sinks] - [llength $unclocked]}] of [llength $sinks] register and SRAM clock pins, not [lrange $unclocked 0 2]"
  }
  set skew [expr {$latest - $earliest}]
  puts [format "core_clk arrival from %.1f ps at %s to %.1f ps at %s" $earliest $first $latest $last]

  set passed [expr {$setup >= 0.0 && $hold >= 0.0 && $skew <= $skew_limit}]
  puts [format "%s  %s  setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, core_clk skew %.1f ps over %d clock pins (limit %.0f ps)" \
    [expr {$passed ? "PASS" : "FAIL"}] $label $setup $setup_tns $hold $hold_tns $skew [llength $sinks] $skew_limit]
  exit [expr {!$passed}]
} message]} {
  fail "cannot complete the session: [lindex [split $message \n] 0]"
}
