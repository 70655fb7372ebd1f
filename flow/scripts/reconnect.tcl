source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count 8
read_db $::env(RECONNECT_DB)

# open nets
# In the round of the repair stage, detailed routing cut the wire of ahb_hrdata[1] off its
# pin while it mended its neighbours, and reported no fault (top-route-12). Each net that
# the extraction found open loses its wire and is routed again on its stored guides.
set list [open $::env(OPEN_LIST)]
set names [split [string trim [read $list]] \n]
close $list
set block [ord::get_db_block]
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "open net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reconnect: $name"
}
if {[llength [lsearch -all -inline -not -exact $names ""]] > 0} {
  detailed_route -output_drc $::env(RECONNECT_OUT).drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed -verbose]} {
  error "reconnect: nets left unrouted"
}
write_db $::env(RECONNECT_OUT)
