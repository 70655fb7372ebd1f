set build $::env(BANK_BUILD)

# an SRAM turned so that its pins face west
read_db $build/3_place.odb
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram [lindex [lsort -dictionary $srams] 2]
set inst [$block findInst $sram]
$inst setPlacementStatus PLACED
set box [$inst getBBox]
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
write_db $build/fault_macro.odb

# the SRAM back in place, and a lookup pin moved to the north edge
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
set north [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name lkp_valid -layer M5 -location [list 20.172 [expr {$north - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary
write_db $build/fault_pin.odb
