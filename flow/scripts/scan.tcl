# ASAP7 has no scan twin of DFFHQx4 and no scan flop with Q, so synthesis maps every
# register to DFFHQN and each one is swapped here for the SDFH of the same drive and Vt.
# Chains therefore invert at every stage.
proc scan_replace_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
  }

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] ($master) has no scan replacement"
    }
  }
  puts "scan: [llength $flops] flip-flops replaced"
}

# Connects one chain in the given order. The scan output port keeps the buffer that
# synthesis put behind its tie cell, and the tie cell goes once nothing uses it.
proc scan_stitch_chain {scan_in scan_out flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  set output_buffer ""
  foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "$scan_out is not driven by a buffer"
  }
  set input [$output_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous

  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
