set build $::env(BANK_BUILD)
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 8
read_db $build/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
# VDD and VSS straps run side by side every 5.4 um on M5 and M6, and the M6 straps are
# the bank's supply pins for the top grid. With M5 every 10.8 um the detailed router
# met a tenth fewer M3 and M4 faults (run bank-route-8), but the drop beside the middle
# SRAM stack, where the cells are farthest from a core strap, reached 1.0% against the
# bank's 0.5% (run bank-signoff-1).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supplies are M4 bars across the whole macro. M5 straps over each SRAM
# land on them and join the M6 straps of the core grid. The grid's halo covers only the
# pin edges: with 2 um at the top and bottom edges too, the core straps stopped 2.5 um
# short of the macro, and the row below the middle stack, fed only along its rails
# from 27 um away, dropped 0.545% (bank-signoff-3).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 0 2 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply checks, before the cells are placed
check_supply_connections -floorplanning

write_db $build/2_pdn.odb
