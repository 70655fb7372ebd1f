# The black-box bank cells carry the bank's local parameters, which netlist readers
# reject, so every parameter is taken off them.
set cells [tee -q -s result.string dump t:rsi_bank]
set names {}
foreach line [split $cells "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend names $name
  }
}
set unset {}
foreach name [lsort -unique $names] {
  lappend unset -unset $name
}
if {[llength $unset]} {
  setparam {*}$unset t:rsi_bank
}
