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

# The flip-flops of one chain in shift order and the buffer input that feeds the scan
# output port. Repair may have put buffers between a flip-flop and the next scan input,
# on a branch of their own, so each step searches the buffer tree of the net.
proc scan_chain_walk {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set first_net ""
  set flops {}
  while 1 {
    set found ""
    set output_pin ""
    set search [list [list $net ""]]
    while {[llength $search] && $found eq "" && $output_pin eq ""} {
      lassign [lindex $search 0] branch feeding
      set search [lrange $search 1 end]
      if {$scan_out in [lmap term [$branch getBTerms] {$term getName}]} {
        set output_pin $feeding
        break
      }
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set found $inst
          set found_net $branch
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output_net [[$inst findITerm Y] getNet]
          if {$output_net ne "NULL"} {
            lappend search [list $output_net $iterm]
          }
        }
      }
    }
    if {$output_pin ne ""} break
    if {$found eq ""} {
      error "chain $scan_in stops at net [$net getName]"
    }
    if {$first_net eq ""} {
      set first_net $found_net
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }
  if {$output_pin eq ""} {
    error "$scan_out is not driven through a buffer"
  }
  return [list $first_net $flops $output_pin]
}

# Reorders a chain so that flip-flops on one clock leaf follow each other. After the
# tree is built, shift paths between leaves carry the skew between them, and ordering
# by leaf keeps most shift paths within one leaf, so that few need hold buffers.
proc scan_restitch_by_leaf {scan_in scan_out} {
  set block [ord::get_db_block]
  lassign [scan_chain_walk $scan_in $scan_out] first_net flops output_pin
  set leaf_rank [dict create]
  set keyed {}
  set position 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    lappend keyed [list $flop [dict get $leaf_rank $leaf] $position]
    incr position
  }
  # The chain keeps its last flip-flop, which placement put near the scan output pin,
  # so its leaf goes last and that flip-flop ends the chain.
  set tail [lindex $flops end]
  set tail_rank [lindex [lsearch -inline -index 0 $keyed $tail] 1]
  set keyed [lmap entry $keyed {
    expr {[lindex $entry 1] == $tail_rank ? [lreplace $entry 1 1 [dict size $leaf_rank]] : $entry}
  }]
  set groups [dict create]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    if {[lindex $entry 0] ne $tail} {
      dict lappend groups [lindex $entry 1] [lindex $entry 0]
    }
  }

  # within a leaf, nearest neighbour from the end of the chain so far
  set order {}
  set x [[[lindex $flops 0] getBBox] xMin]
  set y [[[lindex $flops 0] getBBox] yMin]
  dict for {rank members} $groups {
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $members {
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      set x [[$flop getBBox] xMin]
      set y [[$flop getBBox] yMin]
    }
  }
  lappend order $tail

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  $output_pin disconnect
  $output_pin connect $previous

  # buffers left without loads by the old order
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL"} continue
      if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        set removed 1
      }
    }
  }
  puts "scan: $scan_in reordered over [dict size $leaf_rank] clock leaves, [llength $flops] flip-flops"
}
