# The partition is a black box here. Its instances drop the parameters that
# the SystemVerilog frontend copies onto them, which OpenSTA's netlist reader
# refuses.
set dump [tee -q -s result.string dump t:imsic_cluster]
set names {}
foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
  lappend names $name
}
set unset {}
foreach name [lsort -unique $names] {
  lappend unset -unset $name
}
if {[llength $unset]} {
  setparam {*}$unset t:imsic_cluster
}
