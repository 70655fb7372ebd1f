# Routing demand map of a global-routed database.
#
# Reads DEMAND_DB (a database written after global_route, which keeps the route guides)
# and writes DEMAND_OUT: one line "layer,column,row,um" for each 2 um square and routing
# layer, with the length of guide that runs along the layer's direction in the square,
# and DEMAND_OUT.macros with the macro outlines. scripts/route_demand.py draws the map.
# Guides overlap where a net changes layer, so the lengths read a little high. The map
# is for finding where demand gathers and for comparing runs; the global router's own
# congestion report decides overflow.
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set horizontal {}
set vertical {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  } else {
    lappend vertical [$layer getName]
  }
}
array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {$layer in $horizontal} {
      set lo [$box xMin]
      set hi [$box xMax]
      set across [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    } else {
      set lo [$box yMin]
      set hi [$box yMax]
      set across [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    }
    for {set along [expr {$lo / $bin}]} {$along * $bin < $hi} {incr along} {
      set length [expr {min($hi, ($along + 1) * $bin) - max($lo, $along * $bin)}]
      if {$layer in $horizontal} {
        set key "$layer,$along,$across"
      } else {
        set key "$layer,$across,$along"
      }
      if {[info exists demand($key)]} {
        set demand($key) [expr {$demand($key) + $length}]
      } else {
        set demand($key) $length
      }
    }
  }
}
if {$guides == 0} {
  error "$::env(DEMAND_DB) holds no route guides"
}
set out [open $::env(DEMAND_OUT) w]
foreach key [lsort [array names demand]] {
  puts $out "$key,[expr {$demand($key) / double($dbu)}]"
}
close $out
set out [open $::env(DEMAND_OUT).macros w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [join [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}] ,]
  }
}
close $out
puts "route demand: $guides guides"
