set build $::env(TOP_BUILD)
source [file join [file dirname [info script]] top_straps.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8
read_db $build/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel rails and straps, the same as inside a bank
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 over the whole die, then the M8 and M9 mesh
# Default via arrays above M6 break the cut spacing rules, so V6 and V8 get their cut
# pitch.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# Each bank's M6 straps are its supply pins, and the M7 straps land on them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells rsi_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# M7 blockage over the north-east banks
# M7 over the north-east banks stays free of top signals, so that the result link can
# later reach the north edge's east half. pdngen stops at any obstruction on a layer
# it uses, so the blockage, which lets supply nets through, is added after the grid.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && 2 * [$box xMin] >= [$die xMax] && 2 * [$box yMin] >= [$die yMax]} {
    set blockage [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $blockage setExceptPGNetsObstruction
  }
}

# supply checks
check_supply_connections -floorplanning

write_db $build/2_pdn.odb
