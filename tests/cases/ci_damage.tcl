# Deliberately bad partition for flow/scripts/ci_checks.tcl: a copy of the
# stitched database with its spares, with one macro pushed onto its
# neighbour and one cell cut off its supply.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
